# Phrae-PLP layout settings, by stage of the flow

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {L SL} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
set site asap7sc7p5t
set rc_script $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis of a grid that uses them. Values are the extraction rules'.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Cells that repair must not add: DFFHQx4 has no scan twin, and the
# fractional-drive cells crowd pin access
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDF*}

# Floorplan
# Die 292.464 x 149.04 um around a core 288.144 x 144.72 um, about 2:1
set die_width 292.464
set die_height 149.04
set core_margin 2.16

# Macro origins sit on 0.432 um in x (site and M5 track) and 2.16 um in y
# (row and M4 track), so every macro pin lands on an M4 track.
set macro_grid_x 0.432
set macro_grid_y 2.16

set west_column 15.12
set east_column_min 20.0
set channel_width 12.96
set macro_halo 1.08

# Parity pair i holds bank i as u_bank_low and bank 4+i as u_bank_high.
# A log bank's number is the last one in its name.
set parity_master fakeram_256x128
set log_master fakeram_256x64
set parity_bank_pattern {(\d+)\D*u_bank_(low|high)}
set log_bank_pattern {(\d+)\D*$}

# Pins
set west_pin_layers {M4 M6}
set west_pin_pitch 0.384
set west_pin_top 143.0
set east_pin_layers {M4 M6}
set east_pin_pitch 0.192
set east_pin_bottom 9.72
set north_pin_layers {M5}
set north_pin_pitch 0.864
set pin_depth 0.6

# Tap cells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30

# Spare cells
# One cluster of 21 cells about every 20 um over the standard-cell area, for
# fixes in metal alone. Each entry is master, count and the kind in the
# cells' names (spare_<cluster>_<kind><index>). The kit has no NOR2xp5, so
# the cluster takes NOR2xp33, of the same width.
set spare_pitch 20.0
set spare_kinds {
  SDFHx1_ASAP7_75t_L   2 dff
  INVx2_ASAP7_75t_L    2 inv
  INVx4_ASAP7_75t_L    1 invh
  BUFx2_ASAP7_75t_L    2 buf
  NAND2xp5_ASAP7_75t_L 2 nand
  NOR2xp33_ASAP7_75t_L 2 nor
  AND2x2_ASAP7_75t_L   1 and
  OR2x2_ASAP7_75t_L    1 or
  AOI21xp5_ASAP7_75t_L 1 aoi
  OAI21xp5_ASAP7_75t_L 1 oai
  AO22x1_ASAP7_75t_L   1 ao
  XOR2xp5_ASAP7_75t_L  2 xor
  XNOR2xp5_ASAP7_75t_L 1 xnor
  TIELOx1_ASAP7_75t_L  1 tielo
  TIEHIx1_ASAP7_75t_L  1 tiehi
}

# A cluster in a channel is spread over up to three rows, so that it takes
# at most this share of any row
set spare_row_share 0.35

# Clusters whose centre lies in this box (x0 y0 x1 y1, um) hold a pclk flop
# in place of their second clk flop. It is the box of the middle 90% of the
# pclk registers in release 1.0's placement (run s04), grown by half a pitch.
set spare_pclk_box {72.4 96.4 113.9 146.9}
set spare_pin_clearance 2.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 10.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# No M6 strap may straddle a macro edge (0, 0.96 or 1.92 um above the core
# edge, modulo 2.16 um), or its vias to the macro's M5 straps do not fit
set m6_offset 1.44

# Bumps on the chip's 50 um grid, VDD where column plus row is even
set bump_pitch 50.0
set bump_origin {21.232 20.0}
set bump_columns 6
set bump_rows 3
set pad_size 16.0

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62

# Checks
# The specification's 54% is an upper bound on the routed layout, compared
# at full precision; the lower bound keeps an outline from growing unseen.
set utilization_max 0.54
set utilization_min 0.50
set slvt_share_max 0.32
set scan_chains 16
set chain_imbalance_max 0.05
set channel_min 12.0

# The loops that the specification names, by the pins that end them: the
# scheduler's die pick (candidates, per-port and port pick, commit), the
# parity fold's read and XOR into the write register, and the parity bank
# select at the SRAMs' address and enable pins
set named_loops {
  scheduler_pick {u_scheduler/candidates*/D u_scheduler/port_found*/D u_scheduler/port_member*/D
                  u_scheduler/chosen_*/D u_scheduler/pick_*/D u_scheduler/last_port*/D}
  parity_fold {u_parity/g_pair*write_data*/D}
  parity_bank_select {u_parity/*u_bank_*/u_macro/addr_in* u_parity/*u_bank_*/u_macro/ce_in
                      u_parity/*u_bank_*/u_macro/we_in}
}

# Largest distance (um) from a placed cell to the centre of a full spare
# cluster. The largest grid cells (20.6 x 21.6 um) and the rows just above
# the parity banks, below the north band's points, reach 14.7 um, and one
# missing cluster leaves over 20 um.
set spare_reach_max 15.0

# Corners
# Setup is repaired at SS and hold at FF, with both loaded in one session.
# The macros have a typical view only, so the same Liberty serves both.
set fast_libs {}
foreach vt {L SL} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

# TT serves only the hand-off timing model
set typical_libs {}
foreach vt {L SL} {
  lappend typical_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
lappend typical_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

# Clock tree
# The tree is built of LVT buffers and timed on M5, where it is routed. The
# platform's clock wire value (51 ohm/um) is for M2 and M3.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set clock_sink_cluster 24

# Clock gates move to their flops' centre before the tree is built, and a
# gate whose flops reach farther than this from it is cloned (about a
# third of the core's height, where a tree branch costs 15 to 20 ps)
set gate_clone_radius 60
set gate_clone_min_sinks 32

# SRAM clock pins hang on the register tree this far ahead of the mean
# register arrival at SS, which leaves at least 40 ps at FF for their hold.
set sram_clock_lead 75
set sram_clock_tolerance 15
set sram_tap_buffer BUFx12f_ASAP7_75t_L

# The core reset synchroniser's second stage hangs on the tree net that
# arrives nearest this lead ahead of the mean register arrival at SS on the
# global routes, for the ready and valid outputs that its level gates, and
# never more than the largest lead, since sign-off holds every port
# register within 5% of the period of the mean, 50 ps at 1,000 ps. Release
# 3.0 aimed at 35 ps and allowed 45 ps under a 58.8 ps bar and read 38.9 ps
# of port skew; the same shares of the 50 ps bar give 30 and 38 ps.
set sync_clock_lead 30
set sync_clock_lead_max 38

# Hold repair may use the delay cells, which the placement's don't-use list
# bars with the other fractional-drive cells. One of them replaces a chain
# of two to four buffers on a scan path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair margins after the tree (ps)
# A repair acts only on paths under its margin, and one margin serves all
# four scenes. Setup aims 15.6 ps above the highest floor (shift's 24.3 ps
# in flow/floors.tcl), the headroom that release 3.0 kept over its own
# floor, since the flow's timing read within 4 ps of sign-off on the
# routed layout. The ports' repair works against budgets raised by release
# 1.0's slack and aims just past them.
set setup_margin 40
set port_setup_margin 10
set hold_margin 15

# Routing
# The platform's adjustment of a quarter on every layer; read the
# congestion map before moving it.
set route_adjustment 0.25
set antenna_margin 10
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database, timed on extracted wires. Sign-off extracts
# afresh and read hold a few ps worse than the flow did, so hold keeps more.
set eco_setup_margin 40
set eco_hold_margin 8

# Extraction
set rcx_rules $platform_dir/rcx_patterns.rules

# GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
