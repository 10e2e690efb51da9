# Latur-SC floorplan and scan check

# Databases, named by CHECK_FLOORPLAN and CHECK_PLACED
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "build/latur_sc/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "build/latur_sc/3_place.odb"}]
set failures 0

proc pass {what} {
    puts "check $what: ok"
}

proc fail {what detail} {
    global failures
    puts "check $what: FAIL, $detail"
    incr failures
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_tap {master} {
    return [string match TAPCELL* [$master getName]]
}

# Agreed south pin list, west to east
proc south_pins {} {
    set names {}
    for {set i 0} {$i < 128} {incr i} { lappend names "s_axis_tdata\[$i\]" }
    lappend names s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast
    lappend names m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
    for {set i 0} {$i < 4} {incr i} { lappend names "m_axis_tkeep\[$i\]" }
    for {set i 0} {$i < 32} {incr i} { lappend names "m_axis_tdata\[$i\]" }
    return $names
}

# West pins, in any order
proc west_pins {} {
    set names {clk rst_n scan_en}
    for {set i 0} {$i < 8} {incr i} { lappend names "scan_in\[$i\]" "scan_out\[$i\]" }
    return $names
}

# Floorplan database: outline and utilization
puts "reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.4) <= 0.01} {
    pass [format "outline %.2f x %.2f um, aspect %.3f, long edge south" $die_width $die_height $aspect]
} else {
    fail outline [format "aspect %.3f, not 1.4 with the long edge south" $aspect]
}

set used 0.0
foreach inst [$block getInsts] {
    if {![is_tap [$inst getMaster]]} {
        set used [expr {$used + [area_of [$inst getMaster]]}]
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 46.0) <= 0.5} {
    pass [format "utilization at the floorplan %.2f%% (cells and macros over the core)" $utilization]
} else {
    fail utilization [format "%.2f%% at the floorplan, not 46%%" $utilization]
}

# Placed database
puts "reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
}
puts [format "placed utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]

# Macros: eight, upright, in face-to-face pairs across 14 um channels, two pairs south and two north of the centre band
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        lappend macros [list [lindex $numbers end] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} {
    fail macros "found [llength $macros] macros, not 8"
} else {
    set problems {}
    foreach {west east} $macros {
        set west_inst [lindex $west 1]
        set east_inst [lindex $east 1]
        set west_box [$west_inst getBBox]
        set east_box [$east_inst getBBox]
        if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
            lappend problems "banks [lindex $west 0] and [lindex $east 0] are [$west_inst getOrient] and [$east_inst getOrient], not MY and R0"
        }
        set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {abs($channel - 14.0) > 0.5 || [$west_box yMin] != [$east_box yMin]} {
            lappend problems [format "banks %d and %d face each other across %.2f um" [lindex $west 0] [lindex $east 0] $channel]
        }
        if {![$west_inst isFixed] || ![$east_inst isFixed]} {
            lappend problems "banks [lindex $west 0] and [lindex $east 0] are not fixed"
        }
    }
    set south_top [microns [[[lindex $macros 0 1] getBBox] yMax]]
    set north_bottom [microns [[[lindex $macros 4 1] getBBox] yMin]]
    set band [expr {$north_bottom - $south_top}]
    if {$band < 18.0 || $band > 24.0} {
        lappend problems [format "the centre band is %.2f um" $band]
    }
    set block_box [odb::Rect]
    foreach entry $macros {
        set box [[lindex $entry 1] getBBox]
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
                lappend problems "bank [lindex $entry 0] reaches outside the core"
                break
            }
        }
    }
    set left [microns [[[lindex $macros 0 1] getBBox] xMin]]
    set right [microns [[[lindex $macros 3 1] getBBox] xMax]]
    set offset [expr {($left + $right) / 2.0 - [microns [expr {([$core xMin] + [$core xMax]) / 2}]]}]
    if {abs($offset) > 2.0} {
        lappend problems [format "the macro block is %.2f um off the core's centre" $offset]
    }
    if {[llength $problems]} {
        fail macros [join $problems {; }]
    } else {
        pass [format "macros upright in four face-to-face pairs, centre band %.2f um" $band]
    }
}

# Keep-outs: no standard cell within the halo around a macro
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $macros {
        set macro [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x &&
            [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
if {[llength $intruders]} {
    fail keep-outs "[llength $intruders] cells inside a macro halo, among them [lrange $intruders 0 2]"
} else {
    pass "keep-outs (1.08 um beside and 0.54 um above and below each macro)"
}

# Pins: sides, layers and the agreed order
set problems {}
set south {}
foreach name [south_pins] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        lappend problems "no port $name"
        continue
    }
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[$box yMin] != 0 || [[$box getTechLayer] getName] ne "M5"} {
        lappend problems "$name is not on the south edge on M5"
    }
    lappend south [$box xMin]
}
if {$south ne [lsort -integer $south]} {
    lappend problems "the south pins are out of the agreed order"
}
foreach name [west_pins] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        lappend problems "no port $name"
        continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[$box xMin] != 0 || [[$box getTechLayer] getName] ne "M4"} {
        lappend problems "$name is not on the west edge on M4"
    }
}
set expected [expr {[llength [south_pins]] + [llength [west_pins]]}]
set signals 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    lappend problems "supply pin [$port getName] on [[$box getTechLayer] getName], not M7"
                }
            }
        }
    } else {
        incr signals
    }
}
if {$signals != $expected} {
    lappend problems "$signals signal ports, not $expected"
}
if {[llength $problems]} {
    fail pins [join [lrange $problems 0 5] {; }]
} else {
    pass "pins ([llength $south] south in the agreed order, [llength [west_pins]] west, supply pins on M7)"
}

# Routing layers: pins and supply wires on M1 to M7, and the flow's routing setting
set allowed {M1 M2 M3 M4 M5 M6 M7}
set problems {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getName] ni $allowed} {
                lappend problems "[$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend problems "[$net getName] is routed before the routing stage"
    }
}
set setup [open flow/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text]} {
    lappend problems "flow/setup.tcl does not keep signals and clocks on M2 to M7"
}
if {[llength $problems]} {
    fail "routing layers" [join [lrange [lsort -unique $problems] 0 5] {; }]
} else {
    pass "routing layers (supply on M1 to M7, signals set to M2 to M7)"
}

# Trace a chain net forward through buffers and inverters to the scan inputs and scan outputs it reaches
proc follow {net} {
    set reached {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend reached [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend reached $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $reached
}

# Scan chains: eight, balanced, covering every scan flop, SE on scan_en
set problems {}
set flops {}
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
foreach name [dict keys $flops] {
    set inst [$block findInst $name]
    set se_net [[$inst findITerm SE] getNet]
    set reaches_enable 0
    if {$se_net ne "NULL"} {
        # Walk back through the enable's buffer tree
        set net $se_net
        for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
            if {$net eq $enable || [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
                set reaches_enable 1
                break
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    if {!$reaches_enable} {
        lappend problems "$name has SE off scan_en"
    }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set reached [follow $net]
        if {[llength $reached] != 1} {
            lappend problems "chain $chain branches or stops after $length flops"
            break
        }
        set next [lindex $reached 0]
        if {$next eq "scan_out\[$chain\]"} {
            set end $next
            break
        }
        if {[string match scan_out* $next] || ![dict exists $flops [$next getName]]} {
            lappend problems "chain $chain runs into $next"
            break
        }
        if {[dict get $flops [$next getName]]} {
            lappend problems "[$next getName] is on two chains"
            break
        }
        dict set flops [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$end eq ""} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set missing 0
dict for {name seen} $flops {
    if {!$seen} {
        incr missing
    }
}
if {$missing} {
    lappend problems "$missing scan flops are on no chain"
}
if {[dict size $flops] == 0} {
    lappend problems "the design has no scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chains are unbalanced ($lengths)"
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    lappend problems "$plain flops have no scan input"
}
if {[llength $problems]} {
    fail "scan chains" [join [lrange $problems 0 5] {; }]
} else {
    pass "scan chains (8 chains of $lengths flops, SE on scan_en)"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
