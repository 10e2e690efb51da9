# Latur-SC hold stage after the ECO reroute
#
# The ECO stage routes every net again after padding, which moves hold by up to about 3 ps, so some endpoints leave it
# under the hold margin. This stage reads hold on the rerouted and extracted design and slows those paths by swapping
# cells on them to RVT, which has the same footprint and pins, so no wire changes and the other paths keep their
# timing. New buffers were tried first: the detailed router could not route them among the kept wires (see the run
# record of the hold margin).

source flow/setup.tcl
source flow/vt_share.tcl
source flow/eco_common.tcl

# Load the design after the ECO at both corners, with its extraction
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
report_stage 5_4_hold_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Worst setup slack in ps over every pin of a cell
proc cell_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap to RVT the cell nearest the endpoint on its hold path that is not RVT yet and whose pins all keep setup slack
# above the floor. Returns the swapped cell, or nothing.
proc slow_hold_path {endpoint setup_floor} {
    set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
    set cells {}
    foreach point [get_property [lindex $ends 0] points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {[lsearch -exact $cells [get_full_name $cell]] < 0} {
            lappend cells [get_full_name $cell]
        }
    }
    foreach name [lreverse $cells] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
            continue
        }
        set setup [cell_setup_slack $cell]
        if {$setup < $setup_floor} {
            continue
        }
        replace_cell $cell ${stem}R
        utl::info FLW 131 [format "Endpoint %s: %s from %s to %sR, setup slack %.1f ps before." \
            $endpoint $name $master $stem $setup]
        return $name
    }
    return {}
}

# Swap cells on every path under the margin, and read hold again after each round
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    utl::info FLW 120 "Round $round: [llength $endpoints] endpoints with hold slack under $hold_margin ps."
    set changed 0
    foreach item $endpoints {
        lassign $item endpoint slack
        set cell [slow_hold_path $endpoint $hold_setup_floor]
        if {$cell eq ""} {
            utl::warn FLW 132 [format "Endpoint %s: hold slack %.1f ps, no cell on its path to swap." $endpoint $slack]
        } else {
            lappend swapped $cell
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}

# Check slew and timing after the swaps
set left [slew_violators]
if {[llength $left]} {
    utl::error FLW 123 "[llength $left] pins come within $slew_margin ps of the slew limit after the hold stage: $left"
}
report_stage 5_4_hold_after
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
utl::info FLW 124 [format "Setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells swapped to RVT." \
    $setup_before $setup_after $hold_before $hold_after [llength $swapped]]
if {$setup_after < 0 && $setup_after < $setup_before} {
    utl::error FLW 125 "The hold stage leaves a setup miss of $setup_after ps."
}
if {$hold_after < 0 && $hold_after < $hold_before} {
    utl::error FLW 126 "The hold stage leaves a hold miss of $hold_after ps."
}

# List what stays under the margin, which sign-off then reads as the block's margin
foreach item [hold_endpoints $hold_margin] {
    utl::warn FLW 127 [format "Endpoint %s stays at %.1f ps of hold, under the %.1f ps margin." \
        [lindex $item 0] [lindex $item 1] $hold_margin]
}
report_check_types -max_slew -max_capacitance -violators -digits 4 > $out/reports/5_4_hold_checks.rpt
report_vt_share

# Save the design. A swap between flavours keeps every pin and wire, so the ECO stage's extraction still holds.
write_db $out/5_4_hold.odb
file copy -force $out/5_3_eco.spef $out/5_4_hold.spef
utl::info FLW 93 "Hold stage design written to $out/5_4_hold.odb."
