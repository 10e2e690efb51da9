# Fast timing view written with both corners loaded

# Writes the FF view over the built one in a session that holds both corners, as a flow that writes every corner in
# one session would. The view check must find the slow corner's delays in it.
source flow/setup.tcl
source flow/timing_view.tcl
read_db $out/final.odb
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
read_constraints constraints/latur_sc_views.sdc
rename write_timing_model write_timing_model_one_scene
proc write_timing_model {args} {
    write_timing_model_one_scene -scene fast {*}$args
}
write_block_timing_view $design ${design}_ff $out/views/${design}_ff.lib
