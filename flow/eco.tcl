# Latur-SC ECO on the routed design
#
# Extracts the routed wires and finds the pins whose transition comes within a margin of the slew limit at the slow
# or the fast corner, and the endpoints whose hold slack is under the hold margin. Each such net is split by a buffer
# that takes over its farther loads, and each such endpoint gets a buffer in front of it. The buffers alone are
# legalised, the changed nets get new guides, every net is routed in detail again in its guides, and the design is
# extracted and timed again. A pin still within the slew margin stops the stage, as does a setup or hold miss that
# the ECO causes. A Vt swap of the slew net's driver was tried first and gained about 1 ps: the slew is set by the
# net's wire, 114 um of it on M2 and M3.

source flow/setup.tcl
source flow/vt_share.tcl
source flow/eco_common.tcl

# Load the routed design, before fill, at both corners, with the port budgets of the built tree
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $out/5_2_route.odb
bar_cells
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Extract the routed wires with the platform's rules. The cut resistances in ohms are those of the platform's
# setRC.tcl, which the technology LEF leaves out.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.new.spef
read_spef -corner slow $out/5_3_eco.new.spef
read_spef -corner fast $out/5_3_eco.new.spef
report_stage 5_3_eco_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Split each net that has a pin within the margin: a buffer at the centroid of the farther half of its loads, by
# distance from the driver, takes those loads over. Returns the new buffers' names.
proc split_nets {violators} {
    set nets {}
    foreach item $violators {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $item 0]]]]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set block [ord::get_db_block]
    set buffers {}
    set index 0
    foreach name $nets {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            utl::error FLW 103 "Net $name has no single driving cell pin."
        }
        lassign [[$block findITerm [get_full_name $driver]] getAvgXY] ok dx dy
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[$block findITerm [get_full_name $pin]] getAvgXY] ok x y
            lappend loads [list [get_full_name $pin] [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        set loads [lsort -real -decreasing -index 1 $loads]
        set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        if {[llength $far] < 2} {
            utl::error FLW 104 "Net $name has too few loads to split."
        }
        set sx 0
        set sy 0
        set pins {}
        foreach load $far {
            lassign $load pin distance x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [get_pins $pin]
        }
        set dbu [$block getDbUnitsPerMicron]
        set cx [expr {double($sx) / [llength $far] / $dbu}]
        set cy [expr {double($sy) / [llength $far] / $dbu}]
        set buffer eco_split_$index
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pins -location [list $cx $cy] \
            -buffer_name $buffer -net_name eco_split_net_$index
        # The command appends a number to the names that it is given: read the buffer's name back from a load
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
        utl::info FLW 105 [format "Net %s: %s at (%.1f, %.1f) um takes %d of its %d loads." \
            $name $buffer $cx $cy [llength $far] [llength $loads]]
        lappend buffers $buffer
        incr index
    }
    return $buffers
}

# Put a buffer in front of each endpoint under the hold margin, at the endpoint's pin. Returns the new buffers' names.
proc pad_hold_endpoints {endpoints setup_floor} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers {}
    set index 0
    foreach item $endpoints {
        lassign $item name slack
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_floor} {
            utl::warn FLW 115 [format "Endpoint %s: hold slack %.1f ps, left unpadded, since its setup slack is %.1f ps." \
                $name $slack $setup]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        # The command appends a number to the names that it is given: read the buffer's name back from the endpoint
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
            -filter "direction == output"]]]
        utl::info FLW 116 [format "Endpoint %s: hold slack %.1f ps, setup slack %.1f ps, padded by %s." \
            $name $slack $setup $buffer]
        lappend buffers $buffer
        incr index
    }
    return $buffers
}

set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set violators [slew_violators]
utl::info FLW 102 "[llength $violators] pins within $slew_margin ps of the $slew_limit ps slew limit."
set buffers {}
if {[llength $violators]} {
    set buffers [split_nets $violators]
}
set endpoints [hold_endpoints $hold_margin]
utl::info FLW 117 "[llength $endpoints] endpoints with hold slack under $hold_margin ps."
set buffers [concat $buffers [pad_hold_endpoints $endpoints $hold_setup_floor]]
if {![llength $buffers]} {
    utl::info FLW 110 "Nothing to repair: the routed design is saved unchanged."
    file copy -force $out/5_2_route.odb $out/5_3_eco.new.odb
} else {

    # Legalise the new buffers alone: every other cell is locked where it stands
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off every net whose pins changed and route those nets globally: the global router keeps the
    # guides of the nets that are routed and guides only the rest.
    set touched {}
    foreach buffer $buffers {
        foreach iterm [[$block findInst $buffer] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
                lappend touched [$net getName]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    utl::info FLW 111 "Wires taken off [llength $touched] nets: $touched."
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -verbose

    # A new session's detailed router routes every net that has guides, over any wires that it finds, so take the
    # wires off every other signal net too and route them again in the guides of the route stage.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 112 "Wires taken off $cleared more nets, to be routed again in their guides."
    detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -save_guide_updates -verbose 1
    set report [open $out/reports/5_3_eco_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    if {$markers} {
        utl::error FLW 113 "The detailed router left $markers violations ($out/reports/5_3_eco_drc.rpt)."
    }

    # Save the routed wires as the router wrote them. Extraction puts each net's wire in tree order, in which some
    # paths end in a stub of a few nanometres with no extension, and the GDS streamer then joins those paths and loses
    # the stub (the sign-off wire check found 14 such losses when the design was saved after extraction).
    global_connect
    write_db $out/5_3_eco.new.odb

    # Extract again and check the result
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/5_3_eco.new.spef
    read_spef -corner slow $out/5_3_eco.new.spef
    read_spef -corner fast $out/5_3_eco.new.spef
}
set left [slew_violators]
if {[llength $left]} {
    utl::error FLW 106 "[llength $left] pins stay within $slew_margin ps of the slew limit after the ECO: $left"
}

# Timing after the ECO: no new setup or hold miss at either corner
report_stage 5_3_eco_after
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
utl::info FLW 107 [format "Setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d buffers added." \
    $setup_before $setup_after $hold_before $hold_after [llength $buffers]]
if {$setup_after < 0 && $setup_after < $setup_before} {
    utl::error FLW 108 "The ECO leaves a setup miss of $setup_after ps."
}
if {$hold_after < 0 && $hold_after < $hold_before} {
    utl::error FLW 109 "The ECO leaves a hold miss of $hold_after ps."
}
report_check_types -max_slew -max_capacitance -violators -digits 4 > $out/reports/5_3_eco_checks.rpt
report_vt_share

# Keep the saved design and its extraction for fill, now that every check has passed
file rename -force $out/5_3_eco.new.odb $out/5_3_eco.odb
file rename -force $out/5_3_eco.new.spef $out/5_3_eco.spef
utl::info FLW 92 "ECO design written to $out/5_3_eco.odb."
