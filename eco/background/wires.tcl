# Background ECO: the router's markers, and wires copied between two databases of the design
#
# background.tcl routes the changed nets in a scratch session and copies their wires back into the ECO database with
# these procedures; test_wires.tcl runs each check on a good and on a bad input.

# Markers of a detailed router's report, as a list of dicts {type nets layer}. Every line must parse.
proc route_markers {file} {
    if {![file exists $file]} {
        utl::error FLW 327 "The detailed router wrote no report $file."
    }
    set handle [open $file]
    set markers {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
            lappend markers [dict create type $type nets {} layer {}]
        } elseif {[llength $markers] && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
            set marker [lindex $markers end]
            foreach source [split [string trim $sources]] {
                if {$source eq ""} {
                    continue
                }
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict lappend marker nets $name
                } elseif {![regexp {^(inst|iterm|bterm|obs|blockage|pin):} $source]} {
                    utl::error FLW 328 "Unparsed source in $file: $source"
                }
            }
            lset markers end $marker
        } elseif {[llength $markers] && [regexp {^\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$} $line -> layer]} {
            lset markers end [dict replace [lindex $markers end] layer $layer]
        } else {
            close $handle
            utl::error FLW 329 "Unparsed line in $file: $line"
        }
    }
    close $handle
    return $markers
}

# A wire as text by names and coordinates, so that wires of two databases compare; a junction is given by the point
# it starts from
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set text {}
    while 1 {
        set op [$decoder next]
        switch $op {
            0 { lappend text path [[$decoder getLayer] getName] [$decoder getWireType] }
            1 { lappend text junction [dict get $points [$decoder getJunctionValue]] \
                    [$decoder getWireType] }
            2 { lappend text short [dict get $points [$decoder getJunctionValue]] [[$decoder getLayer] getName] }
            3 { lappend text virtual [dict get $points [$decoder getJunctionValue]] [[$decoder getLayer] getName] }
            4 { set point [$decoder getPoint]; dict set points [$decoder getJunctionId] $point; lappend text point $point }
            5 { set point [$decoder getPoint_ext]; dict set points [$decoder getJunctionId] [lrange $point 0 1]
                lappend text point_ext $point }
            6 { dict set points [$decoder getJunctionId] via; lappend text via [[$decoder getVia] getName] }
            7 { dict set points [$decoder getJunctionId] via; lappend text tech_via [[$decoder getTechVia] getName] }
            8 { # getRect returns through reference arguments, which Tcl cannot take: read the four offsets
                set at [$decoder getJunctionId]
                lappend text rect [lmap n {0 1 2 3} {$wire getData [expr {$at + $n}]}] }
            9 { set iterm [$decoder getITerm]; lappend text iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
            10 { lappend text bterm [[$decoder getBTerm] getName] }
            11 { set rule [$decoder getRule]; lappend text rule [[$rule getNonDefaultRule] getName] }
            12 { break }
            default { utl::error FLW 330 "Unknown wire opcode $op on net [$net getName]." }
        }
    }
    return $text
}

# The wiring of the named nets in a DEF file, from each net's first routing statement on
proc def_wiring {file names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set handle [open $file]
    set found [dict create]
    set in_nets 0
    set name ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS \d+ ;$} $line]
            continue
        }
        if {$line eq "END NETS"} {
            break
        }
        if {[regexp {^    - (\S+)} $line -> start]} {
            set name [expr {[dict exists $wanted $start] ? $start : ""}]
            if {$name ne ""} {
                dict set found $name ""
            }
        }
        if {$name ne ""} {
            dict append found $name "$line\n"
        }
    }
    close $handle
    set wiring [dict create]
    dict for {name text} $found {
        set at [regexp -inline -indices {\+ (ROUTED|FIXED|COVER) } $text]
        dict set wiring $name [expr {[llength $at] ? [string range $text [lindex $at 0 0] end] : ""}]
    }
    if {[dict size $wiring] != [dict size $wanted]} {
        utl::error FLW 334 "$file holds [dict size $wiring] of the [dict size $wanted] nets sought."
    }
    return $wiring
}

# Copy a net's wire from another database of the same design, by names
proc copy_wire {source net} {
    set block [$net getBlock]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire_in [$source getWire]
    if {$wire_in eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire_in
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    while 1 {
        set op [$decoder next]
        # A path's non-default rule follows the path's opcode
        set rule ""
        if {$op in {0 1} && [$decoder peek] == 11} {
            set type [$decoder getWireType]
            set layer_name [[$decoder getLayer] getName]
            set value [expr {$op == 1 ? [$decoder getJunctionValue] : ""}]
            $decoder next
            set rule_in [$decoder getRule]
            set ndr_name [[$rule_in getNonDefaultRule] getName]
            set ndr [$block findNonDefaultRule $ndr_name]
            if {$ndr eq "NULL"} {
                set ndr [$tech findNonDefaultRule $ndr_name]
            }
            if {$ndr eq "NULL"} {
                utl::error FLW 333 "No non-default rule $ndr_name in the design for net [$net getName]."
            }
            set rule [$ndr getLayerRule [$tech findLayer [[$rule_in getLayer] getName]]]
            if {$op == 0} {
                $encoder newPath [$tech findLayer $layer_name] $type $rule
            } else {
                $encoder newPath [dict get $junctions $value] $type $rule
            }
            continue
        }
        switch $op {
            0 { $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] }
            1 { $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType] }
            2 { $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] }
            3 { $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] }
            4 { lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y] }
            5 { lassign [$decoder getPoint_ext] x y ext
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext] }
            6 { set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    utl::error FLW 331 "No via [[$decoder getVia] getName] in the design for net [$net getName]."
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via] }
            7 { dict set junctions [$decoder getJunctionId] \
                    [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]] }
            8 { set at [$decoder getJunctionId]
                $encoder addRect {*}[lmap n {0 1 2 3} {$wire_in getData [expr {$at + $n}]}] }
            9 { set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]] }
            10 { $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]] }
            12 { break }
            default { utl::error FLW 332 "Unexpected wire opcode $op on net [$net getName]." }
        }
    }
    $encoder end
}

# Stop unless each named net has the same wire in both designs, opcode by opcode
proc compare_wires {source_block block names} {
    foreach name $names {
        if {[wire_text [$source_block findNet $name]] ne [wire_text [$block findNet $name]]} {
            utl::error FLW 325 "The copied wire of net $name differs from the routed one."
        }
    }
}

# Stop unless each named net has the same wiring in the DEF files that the writer gives of both designs
proc compare_def_wiring {source_block block names source_def def} {
    odb::write_def $source_block $source_def
    odb::write_def $block $def
    set source_wiring [def_wiring $source_def $names]
    set wiring [def_wiring $def $names]
    foreach name $names {
        if {[dict get $source_wiring $name] ne [dict get $wiring $name]} {
            utl::error FLW 335 "The DEF wiring of net $name differs between the routed and the copied design."
        }
    }
}

# The patch rectangles of a wire, as a list of {layer x1 y1 x2 y2}. The wire path iterator leaves them out. Each
# follows a path's start point, and its four offsets are read from the wire's data, since getRect returns through
# reference arguments, which Tcl cannot take.
proc wire_rects {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rects {}
    set layer ""
    set point {}
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 { set layer [[$decoder getLayer] getName]; set point {} }
            1 - 2 - 3 { set layer ""; set point {} }
            4 { set point [$decoder getPoint] }
            5 { set point [lrange [$decoder getPoint_ext] 0 1] }
            6 - 7 { set point {} }
            8 {
                if {$layer eq "" || [llength $point] != 2} {
                    utl::error FLW 338 "A patch rectangle of net [[$wire getNet] getName] follows no path start point."
                }
                set at [$decoder getJunctionId]
                lassign [lmap n {0 1 2 3} {$wire getData [expr {$at + $n}]}] a b c d
                lassign $point x y
                lappend rects [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
            }
        }
    }
    return $rects
}

# The shapes of a cell on the given layers at a location and orientation, as a list of {layer x1 y1 x2 y2}
proc cell_shapes {master orient x y layers} {
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 336 "Cell [$master getName] has orientation $orient."
    }
    set sx [expr {$orient in {MY R180} ? -1 : 1}]
    set sy [expr {$orient in {MX R180} ? -1 : 1}]
    set ox [expr {$sx < 0 ? $x + [$master getWidth] : $x}]
    set oy [expr {$sy < 0 ? $y + [$master getHeight] : $y}]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set xs [lsort -integer [list [expr {$ox + $sx * [$box xMin]}] [expr {$ox + $sx * [$box xMax]}]]]
        set ys [lsort -integer [list [expr {$oy + $sy * [$box yMin]}] [expr {$oy + $sy * [$box yMax]}]]]
        lappend shapes [list $layer [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
    }
    return $shapes
}

# Add boxes {key x1 y1 x2 y2 ...} to a dict of buckets of the given step
proc bucket_add {buckets_name item x1 y1 x2 y2 step} {
    upvar 1 $buckets_name buckets
    for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step} {incr i} {
        for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step} {incr j} {
            dict lappend buckets $i,$j $item
        }
    }
}

# Move each named cell whose shapes on M1, V1 or M2 come within margin (database units) of a wire of a net not named
# in skip to the nearest free site in its neighbourhood (radius in database units) where the fewest nets not yet
# released do so, and release those nets. The sites are those of the rows; no other cell, placement blockage or macro
# halo may be overlapped. Returns the moved cells as {cell distance} and the released nets. The detailed router checks
# no fixed shape against another, so a held wire across or beside a new cell's pins or obstructions would pass it
# unseen: such a net must be routed too.
proc move_off_wires {block cells skip margin radius} {
    set layers {M1 V1 M2}
    set step 2000
    # The neighbourhood of the cells
    set first [[$block findInst [lindex $cells 0]] getBBox]
    lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] rx1 ry1 rx2 ry2
    foreach name $cells {
        set box [[$block findInst $name] getBBox]
        set rx1 [expr {min($rx1, [$box xMin])}]
        set ry1 [expr {min($ry1, [$box yMin])}]
        set rx2 [expr {max($rx2, [$box xMax])}]
        set ry2 [expr {max($ry2, [$box yMax])}]
    }
    set pad [expr {$radius + 5000}]
    lassign [list [expr {$rx1 - $pad}] [expr {$ry1 - $pad}] [expr {$rx2 + $pad}] [expr {$ry2 + $pad}]] rx1 ry1 rx2 ry2

    # Wire shapes of the other nets there
    set wires [dict create]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        set shapes [wire_rects [$net getWire]]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax]]
                }
            }
        }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            if {$layer in $layers && $x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
                bucket_add wires [list {*}$shape [$net getName]] $x1 $y1 $x2 $y2 $step
            }
        }
    }

    # Cells, blockages and macro halos there
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x1 [expr {$x1 - [$halo xMin]}]
            set y1 [expr {$y1 - [$halo yMin]}]
            set x2 [expr {$x2 + [$halo xMax]}]
            set y2 [expr {$y2 + [$halo yMax]}]
        }
        if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
            bucket_add taken [list [$inst getName] $x1 $y1 $x2 $y2] $x1 $y1 $x2 $y2 $step
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
            bucket_add taken [list "" $x1 $y1 $x2 $y2] $x1 $y1 $x2 $y2 $step
        }
    }

    # Rows by their lower edge, each a list of the row segments there (the macros split rows)
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }

    # The nets whose wires come within the margin of a cell at a place, or -1 where it overlaps another cell or a
    # blockage
    proc place_conflicts {name master orient x y} {
        upvar 1 wires wires taken taken step step layers layers margin margin
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        for {set i [expr {$x / $step}]} {$i <= $x2 / $step} {incr i} {
            for {set j [expr {$y / $step}]} {$j <= $y2 / $step} {incr j} {
                if {![dict exists $taken $i,$j]} {
                    continue
                }
                foreach item [dict get $taken $i,$j] {
                    lassign $item other a b c d
                    if {$other ne $name && $x < $c && $a < $x2 && $y < $d && $b < $y2} {
                        return -1
                    }
                }
            }
        }
        set nets [dict create]
        foreach shape [cell_shapes $master $orient $x $y $layers] {
            lassign $shape layer a b c d
            set a [expr {$a - $margin}]
            set b [expr {$b - $margin}]
            set c [expr {$c + $margin}]
            set d [expr {$d + $margin}]
            for {set i [expr {$a / $step}]} {$i <= $c / $step} {incr i} {
                for {set j [expr {$b / $step}]} {$j <= $d / $step} {incr j} {
                    if {![dict exists $wires $i,$j]} {
                        continue
                    }
                    foreach wire [dict get $wires $i,$j] {
                        lassign $wire wire_layer e f g h net
                        if {$wire_layer eq $layer && $a < $g && $e < $c && $b < $h && $f < $d} {
                            dict set nets $net 1
                        }
                    }
                }
            }
        }
        return [dict keys $nets]
    }

    set moved {}
    set released [dict create]
    foreach name $cells {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign [$inst getLocation] x0 y0
        set here [place_conflicts $name $master [$inst getOrient] $x0 $y0]
        set new_here [lmap net $here {expr {[dict exists $released $net] ? [continue] : $net}}]
        if {![llength $new_here]} {
            continue
        }
        # Candidate sites by distance; the first with the fewest nets not yet released wins
        set candidates {}
        dict for {y segments} $rows {
            if {abs($y - $y0) > $radius} {
                continue
            }
            foreach segment $segments {
                lassign $segment orient row_x1 row_x2 site
                set first [expr {$row_x1 + max(0, ($x0 - $radius - $row_x1) / $site) * $site}]
                for {set x $first} {$x <= $x0 + $radius && $x + [$master getWidth] <= $row_x2} {incr x $site} {
                    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
                }
            }
        }
        set best [list [llength $new_here] 0 $x0 $y0 [$inst getOrient] $here]
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y orient
            set nets [place_conflicts $name $master $orient $x $y]
            if {$nets eq "-1"} {
                continue
            }
            set new [lmap net $nets {expr {[dict exists $released $net] ? [continue] : $net}}]
            if {[llength $new] < [lindex $best 0]} {
                set best [list [llength $new] $distance $x $y $orient $nets]
                if {![llength $new]} {
                    break
                }
            }
        }
        lassign $best count distance x y orient nets
        foreach net $nets {
            dict set released $net 1
        }
        if {$distance} {
            $inst setOrient $orient
            $inst setLocation $x $y
            bucket_add taken [list $name $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] \
                $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}] $step
            lappend moved [list $name [expr {$distance / 1000.0}]]
        }
    }
    # Cells not moved can still come near a wire of a net released for a moved one
    foreach name $cells {
        set inst [$block findInst $name]
        foreach net [place_conflicts $name [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]] {
            dict set released $net 1
        }
    }
    return [list $moved [lsort [dict keys $released]]]
}
