# Background ECO on the release layout

source flow/setup.tcl
source flow/eco_common.tcl
source eco/background/wires.tcl
package require json

# Load the release's routed design, before fill, at both corners
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(BASE_OUT)/5_4_hold.odb
bar_cells
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the edit list that cones.py wrote
set handle [open $out/edits.json]
set plan [json::json2dict [read $handle]]
close $handle
utl::info FLW 300 "Edit list: [dict get $plan summary]."

# Detailed routing. BG_ROUTE selects the way: hold (the default) moves new cells off the wires of other nets and
# routes the touched nets in scratch sessions that hold every other wire; in_place routes them among the kept wires in
# this session, as the release 1.1 database cut from the release run of 0be5276 was built (runs/background_eco.rst,
# attempts 6 to 8).
set route_mode [expr {[info exists ::env(BG_ROUTE)] ? $::env(BG_ROUTE) : "hold"}]
if {$route_mode ni {in_place hold}} {
    utl::error FLW 339 "BG_ROUTE is $route_mode: in_place or hold."
}

# Guide every net as the route stage did, then open an incremental round for the edits
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
global_route -start_incremental

# Create the new nets
foreach name [dict get $plan nets] {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 301 "Net $name exists already."
    }
    odb::dbNet_create $block $name
}

# Find a net of the edit list, new or kept
proc plan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 302 "The edit list names net $name, which the design lacks."
    }
    return $net
}

# Create the new cells at their planned places
set added {}
foreach item [dict get $plan instances] {
    set name [dict get $item name]
    set master [$db findMaster [dict get $item master]]
    if {$master eq "NULL"} {
        utl::error FLW 303 "No cell [dict get $item master] for $name."
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 304 "Instance $name exists already."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dict get $item x] [dict get $item y]
    $inst setPlacementStatus PLACED
    dict for {pin net} [dict get $item pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 305 "Cell [dict get $item master] has no pin $pin."
        }
        $iterm connect [plan_net $net]
    }
    lappend added $name
}

# Move the changed register inputs and the scan inputs of the chain successors
set moved_nets {}
foreach edit [dict get $plan edits] {
    set inst [$block findInst [dict get $edit instance]]
    if {$inst eq "NULL"} {
        utl::error FLW 306 "The edit list names instance [dict get $edit instance], which the design lacks."
    }
    set iterm [$inst findITerm [dict get $edit pin]]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend moved_nets [$old_net getName]
    }
    $iterm disconnect
    $iterm connect [plan_net [dict get $edit net]]
}
global_connect
utl::info FLW 307 "Added [llength $added] cells and moved [llength [dict get $plan edits]] pins."

# Remove cells that the edits left without a load, until none is left
set removed {}
while 1 {
    set dead {}
    foreach name [lsort -unique $moved_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
                lappend dead $inst
            }
        }
    }
    if {![llength $dead]} {
        break
    }
    set moved_nets {}
    foreach inst [lsort -unique $dead] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend moved_nets [$net getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
utl::info FLW 308 "Removed [llength $removed] cells without a load: $removed."

# Legalise the new cells alone: every other cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Holding every other wire, move each new cell whose shapes on M1, V1 or M2 come within 40 nm of another net's wire
# to the nearest site within 10 um where the fewest such nets do, and route those nets too: the router sees no
# conflict between a held wire and a cell's pins or obstructions. 40 nm covers M2's spacing (18 nm), end-of-line
# spacing (25 nm) and end-to-end rule (31 nm).
set own_nets [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set own_nets [$net getName] 1
        }
    }
}
foreach edit [dict get $plan edits] {
    dict set own_nets [dict get $edit net] 1
}
if {$route_mode eq "hold"} {
    lassign [move_off_wires $block $added $own_nets 40 10000] moved near_nets
    utl::info FLW 341 "Moved [llength $moved] new cells off the wires of other nets: $moved."
    utl::info FLW 342 "[llength $near_nets] nets have wires within 40 nm of a new cell's shapes: $near_nets."
    check_placement -verbose
}

# Report how far the legaliser moved each new cell from its planned place
set worst 0
foreach item [dict get $plan instances] {
    lassign [[$block findInst [dict get $item name]] getLocation] x y
    set distance [expr {(abs($x - [dict get $item x]) + abs($y - [dict get $item y])) / 1000.0}]
    if {$distance > $worst} {
        set worst $distance
    }
}
utl::info FLW 309 [format "New cells lie at most %.1f um from their planned places." $worst]

# Route the changed nets globally, and take the wires off every net whose pins changed
global_route -end_incremental -verbose
set touched {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
foreach edit [dict get $plan edits] {
    lappend touched [dict get $edit net]
}
set touched [lsort -unique $touched]
utl::info FLW 310 "[llength $touched] nets touched by the edits."
estimate_parasitics -global_routing
report_stage 6_1_background_global_route
write_db $out/6_1_background_global_route.odb

if {$route_mode eq "in_place"} {
    # Take the wires off the touched nets, and keep those of every other net
    set cleared 0
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 313 "Wires taken off $cleared touched nets."

    # Route the net of this scan enable pin again too. When the router rips up that net to clear violations next to the
    # new cells, it finds no access point for the pin among the kept wires and stops with DRT-1231, even with access
    # points computed for every instance first; routed from the start, the net finds one.
    foreach {instance pin} [list {u_address_stage.last_valid\[4\]$_SDFF_PP0_} SE] {
        set net [[[$block findInst $instance] findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 314 "Wires taken off [$net getName] for $instance/$pin."
    }

    # Route the touched nets in detail among the kept wires
    detailed_route -output_drc $out/reports/6_2_background_drc.rpt -save_guide_updates -verbose 1
    set report [open $out/reports/6_2_background_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    if {$markers} {
        utl::error FLW 311 "The detailed router left $markers violations ($out/reports/6_2_background_drc.rpt)."
    }
} elseif {$route_mode eq "hold"} {
    # Take the wires off the touched nets
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Route the touched nets in detail while every other wire is held. In place, the router rips up and reroutes
    # neighbours of the new cells to clear its markers (about 130 nets in the earlier runs), and one scan enable net then
    # found no access point (DRT-1231). Here each round is a scratch session (hold_route.tcl) that sees every wire but
    # those of the nets it routes as fixed special wires. Where a marker stays between a routed net and a held one, the
    # held net is released and routed in the next round as well. The routed nets' wires are then copied into this
    # database, so every other net keeps the very wires of the release.
    write_def $out/6_1_background.def
    write_guides $out/6_1_background.guide
    set released $near_nets
    set route [concat $touched $released]
    set rounds 8
    for {set round 1} {1} {incr round} {
        set handle [open $out/6_2_route_$round.txt w]
        puts $handle [join $route "\n"]
        close $handle
        set env_list [list ROUTE_DEF=$out/6_1_background.def ROUTE_GUIDES=$out/6_1_background.guide \
            ROUTE_NETS=$out/6_2_route_$round.txt ROUTE_DB=$out/6_2_route_$round.odb \
            ROUTE_DRC=$out/reports/6_2_background_drc_$round.rpt]
        utl::info FLW 323 "Round $round: routing [llength $route] nets, [llength $released] of them released held nets."
        exec env {*}$env_list openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
            eco/background/hold_route.tcl >@ stdout 2>@ stderr
        set markers [route_markers $out/reports/6_2_background_drc_$round.rpt]
        set where "the router's markers"
        if {![llength $markers]} {
            # Copy the routed nets' wires from the round's database, and check each copy against its source
            set scratch [odb::dbDatabase_create]
            odb::read_db $scratch $out/6_2_route_$round.odb
            set scratch_block [[$scratch getChip] getBlock]
            foreach name $route {
                copy_wire [$scratch_block findNet $name] [$block findNet $name]
            }
            compare_wires $scratch_block $block $route
            compare_def_wiring $scratch_block $block $route $out/6_2_route_$round.def $out/6_2_copied.def
            odb::dbDatabase_destroy $scratch
            utl::info FLW 326 "Round $round: copied the wires of [llength $route] nets ([llength $released] released\
                held nets)."

            # The router's checker on the copied design, every net routed as it is. Only its markers between a routed
            # and a held net count: the release's own wiring gives this checker hundreds of markers, which the router
            # left in the route stage and sign-off does not count, and a marker among routed nets alone would have
            # stopped the round.
            exec env CHECK_DEF=$out/6_2_copied.def CHECK_DRC=$out/reports/6_2_background_check_$round.rpt \
                openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) eco/background/check_route.tcl \
                >@ stdout 2>@ stderr
            set markers {}
            set alone 0
            foreach marker [route_markers $out/reports/6_2_background_check_$round.rpt] {
                set ours [lmap name [dict get $marker nets] {expr {$name in $route ? $name : [continue]}}]
                set theirs [lmap name [dict get $marker nets] {expr {$name in $route ? [continue] : $name}}]
                if {[llength $ours] && [llength $theirs]} {
                    lappend markers $marker
                } elseif {[llength $ours]} {
                    incr alone
                }
            }
            utl::info FLW 346 "Round $round: the checker gives [llength $markers] markers between routed and held nets,\
                and $alone on routed nets alone."
            if {![llength $markers]} {
                break
            }
            set where "the checker's markers"
        }
        # Release the held nets that the markers name
        set more {}
        foreach marker $markers {
            foreach name [dict get $marker nets] {
                if {$name ni $route && [$block findNet $name] ne "NULL"} {
                    lappend more $name
                }
            }
        }
        set more [lsort -unique $more]
        utl::info FLW 324 "Round $round left [llength $markers] of $where; releasing [llength $more] held nets: $more."
        if {$round == $rounds || ![llength $more]} {
            utl::error FLW 311 "[llength $markers] of $where are left after round $round ($out/reports)."
        }
        lappend released {*}$more
        lappend route {*}$more
    }
}
global_connect
write_db $out/5_3_eco.odb

# Extract the routed wires with the platform's rules, as the release's ECO stage does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.spef
read_spef -corner slow $out/5_3_eco.spef
read_spef -corner fast $out/5_3_eco.spef

report_stage 6_2_background_routed
utl::info FLW 312 [format "Background ECO: setup %.1f ps, hold %.1f ps." [sta::worst_slack -max] [sta::worst_slack -min]]
