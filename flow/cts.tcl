# Latur-SC clock tree

source flow/setup.tcl
source flow/clock_sram.tcl
source flow/vt_share.tcl

# Load the placed design at both corners
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $out/3_place.odb
bar_cells
read_flow_constraints
set_wire_models

# Estimate clock wires on M5, where the tree is routed, and not at the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, since the tree builder would give them a macro tree of their own
set sram_clocks [detach_sram_clocks]

# Build the tree from the west-edge clock pin
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM on the register tree about 40 ps early
estimate_parasitics -placement
attach_sram_clocks $sram_clocks
report_sram_clock_offsets

# Count port budgets from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage 4_1_tree

# Repair setup, then hold at both corners
# Keep 25 ps of margin, since the route stage repairs nothing after global routing, where wires cost up to 50 ps.
repair_timing -setup -repair_tns 100 -setup_margin 25
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring

# Hold the SLVT share
estimate_parasitics -placement
if {[limit_vt_share SL 0.25]} {
    repair_timing -setup -repair_tns 100 -setup_margin 25 -skip_vt_swap -skip_crit_vt_swap
    detailed_placement
}
estimate_parasitics -placement
report_stage 4_2_cts
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $out/reports/4_2_cts_hold.rpt
report_clock_skew -digits 1 > $out/reports/4_2_cts_skew.rpt
report_vt_share

# Check and save
global_connect
check_stage
write_db $out/4_cts.odb
utl::info FLW 80 "Clock tree written to $out/4_cts.odb."
