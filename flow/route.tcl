# Latur-SC routing

source flow/setup.tcl

# Load the clock tree at both corners
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $out/4_cts.odb
bar_cells
set ::clock_tree_built 1
read_flow_constraints
set_wire_models
set_propagated_clock [all_clocks]

# Route globally, leaving a quarter of each layer's tracks to the detailed router.
# Timing is repaired at the clock tree and not again here: detailed placement inside an incremental global route
# crashed this OpenROAD in the router's net callback.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Route in detail on the layers set up above, M2 to M7
detailed_route -output_drc $out/reports/5_3_route_drc.rpt -save_guide_updates -verbose 1

# Save the routed design before fill, so that fill starts again from here
write_db $out/5_2_route.odb
utl::info FLW 90 "Routed design written to $out/5_2_route.odb."
