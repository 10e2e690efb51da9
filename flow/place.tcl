# Latur-SC placement

source flow/setup.tcl
source flow/scan_stitch.tcl
source flow/enable_tree.tcl
source flow/vt_share.tcl

# Load the floorplan
read_corner_libraries SS
read_db $out/2_floorplan.odb
bar_cells
read_flow_constraints
set_wire_models

# Place globally without the synthesis buffers
remove_buffers
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
report_stage 3_1_global_place

# Stitch the scan chains
stitch_scan_chains 8 $out/reports/scan_chains.txt

# Buffer the ports, give the scan enable and the registered stall their trees, and repair slew, capacitance and fanout
# The registered stall holds every mapper stage, about 2,600 enables a lane, one cycle after the stall decision.
buffer_ports
build_enable_tree scan_en
build_register_tree "u_address_stage.stall_q*" "stall"
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
report_stage 3_2_repair_design

# Repair setup timing
estimate_parasitics -placement
# Keep 25 ps of margin, since the route stage repairs nothing after global routing, where wires cost up to 50 ps.
repair_timing -setup -repair_tns 100 -setup_margin 25
detailed_placement
optimize_mirroring

# Hold the SLVT share to the specification's limit, and recover without Vt swaps if cells had to go back to LVT
estimate_parasitics -placement
if {[limit_vt_share SL 0.25]} {
    repair_timing -setup -repair_tns 100 -setup_margin 25 -skip_vt_swap -skip_crit_vt_swap
    detailed_placement
}
estimate_parasitics -placement
report_stage 3_3_place
report_vt_share

# Check the result
global_connect
check_stage
write_db $out/3_place.odb
utl::info FLW 40 "Placement written to $out/3_place.odb."
