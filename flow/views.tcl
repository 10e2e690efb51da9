# Latur-SC hand-off views

# One session writes one view: VIEW is lef, or a Liberty corner (SS or FF). The Liberty views are written one corner
# a session, since with both corners loaded the fast view takes the slow corner's clock-to-output and hides hold
# misses at the chip (on this design, m_axis_tlast's rising clock-to-output at the smallest load read 423 ps in place of
# 255 ps in a fast view written so).

source flow/setup.tcl
source flow/timing_view.tcl
set view $::env(VIEW)
set views $out/views
file mkdir $views

read_db $out/final.odb

if {$view eq "lef"} {
    # Abstract: outline, pins and supply straps, with every layer that the block uses blocked over its area
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    utl::info FLW 95 "Abstract written to $views/$design.lef."
} elseif {$view in {SS FF}} {
    read_corner_libraries $view
    read_spef $out/final.spef
    read_constraints constraints/latur_sc_views.sdc
    set name ${design}_[string tolower $view]
    write_block_timing_view $design $name $views/$name.lib
} else {
    utl::error FLW 97 "VIEW is $view; it must be lef, SS or FF."
}
