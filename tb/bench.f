+incdir+tb
tb/plp_tb_pkg.sv
tb/phrae_plp_tb.sv
