# Background ECO: slew after the ECO route
#
# A held net can gain coupling from the new wires beside it. Where a pin comes within the margin of the slew limit,
# the driver of its net goes to SLVT, which has the same footprint and pins, so no wire changes. This is a session of
# its own on the routed database and its extraction: the extractor re-encodes every wire in the session that runs it,
# and a database written from that session streams to a GDS that lacks some M2 wires.

source flow/setup.tcl
source flow/eco_common.tcl
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $out/5_3_eco.odb
bar_cells
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $out/5_3_eco.spef
read_spef -corner fast $out/5_3_eco.spef
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]

set swapped {}
foreach item [slew_violators] {
    lassign $item pin slew
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        replace_cell $cell ${stem}SL
        lappend swapped [get_full_name $cell]
        utl::info FLW 343 [format "Pin %s at %.1f ps: %s from %s to %sSL." $pin $slew [get_full_name $cell] $master $stem]
    }
}
set left [slew_violators]
if {[llength $left]} {
    utl::error FLW 344 "[llength $left] pins come within $slew_margin ps of the slew limit after the ECO: $left"
}
if {[llength $swapped]} {
    write_db $out/5_3_eco.odb
}
utl::info FLW 345 [format "Slew after the ECO: %d drivers to SLVT; setup %.1f ps, hold %.1f ps." [llength $swapped] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
