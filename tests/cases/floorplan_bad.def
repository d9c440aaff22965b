# Bad floorplan for scripts/check_floorplan.py, which must reject it:
# parity bank 6 stands in R0, so its pins face away from bank 2 across the channel,
# wb_tvalid sits on the east edge, and a cell lies inside the keep-out of bank 0.
# It holds no other logic and only three pins, so utilization and the east order fail too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phrae_plp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282960 142560 ) ;
COMPONENTS 13 ;
    - u_parity.g_pair\[0\].u_bank_high.u_macro fakeram_256x128 + FIXED ( 17280 2160 ) FN ;
    - u_parity.g_pair\[0\].u_bank_low.u_macro fakeram_256x128 + FIXED ( 47088 2160 ) N ;
    - u_parity.g_pair\[1\].u_bank_high.u_macro fakeram_256x128 + FIXED ( 63936 2160 ) FN ;
    - u_parity.g_pair\[1\].u_bank_low.u_macro fakeram_256x128 + FIXED ( 93744 2160 ) N ;
    - u_parity.g_pair\[2\].u_bank_high.u_macro fakeram_256x128 + FIXED ( 110592 2160 ) N ;
    - u_parity.g_pair\[2\].u_bank_low.u_macro fakeram_256x128 + FIXED ( 140400 2160 ) N ;
    - u_parity.g_pair\[3\].u_bank_high.u_macro fakeram_256x128 + FIXED ( 157248 2160 ) FN ;
    - u_parity.g_pair\[3\].u_bank_low.u_macro fakeram_256x128 + FIXED ( 187056 2160 ) N ;
    - u_delta_log.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 203904 2160 ) FN ;
    - u_delta_log.g_bank\[2\].u_bank.u_macro fakeram_256x64 + FIXED ( 203904 45360 ) FN ;
    - u_delta_log.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 233712 2160 ) N ;
    - u_delta_log.g_bank\[3\].u_bank.u_macro fakeram_256x64 + FIXED ( 233712 45360 ) N ;
    - u_ingress.valid_q_reg SDFHx1_ASAP7_75t_L + FIXED ( 46588 40500 ) N ;
END COMPONENTS
PINS 3 ;
    - wb_tvalid + NET wb_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -300 ) ( 12 300 )
        + FIXED ( 282660 100012 ) N ;
    - eg0_data[0] + NET eg0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -300 ) ( 12 300 )
        + FIXED ( 282660 6012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 141468 142260 ) N ;
END PINS
END DESIGN
