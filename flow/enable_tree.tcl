# Enable trees

# Split {x y item} points by the median of their wider extent until each group holds at most size points
proc split_points {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_points [lrange $sorted $half end] $size]]
}

# Build a balanced buffer tree below a net, in place of the buffers that repair left there, and return its top buffer.
# Repair left to itself chains slew buffers along a net of this fanout, which costs over a nanosecond.
proc build_buffer_tree {root label} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find every sink behind the buffers below the net
    set sinks {}
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
    }

    # Drop the old buffers and hang every sink on the root net
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
            }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Build the levels, up to 24 sinks a leaf buffer and up to 12 buffers a branch buffer, until one buffer meets the port
    set level 0
    set points $sinks
    set total 0
    while {$level == 0 || [llength $points] > 1} {
        set size [expr {$level == 0 ? 24 : 12}]
        set master [$db findMaster [expr {$level == 0 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
        set groups [split_points $points $size]
        set next {}
        set index 0
        foreach group $groups {
            set xs [lmap point $group {lindex $point 0}]
            set ys [lmap point $group {lindex $point 1}]
            set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $group]))}]
            set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $group]))}]
            set name "${label}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm Y] connect $branch
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $root
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr total
        }
        set points $next
        incr level
    }

    utl::info FLW 35 "$label: [llength $sinks] sinks under $total buffers in $level levels, [llength $buffers] old buffers removed."
    return [[lindex $points 0 2] getInst]
}

# Give the scan enable its tree, with the top buffer beside the port so that the port drives a short wire
proc build_enable_tree {port_name} {
    set block [ord::get_db_block]
    set top [build_buffer_tree [[$block findBTerm $port_name] getNet] "scan_enable"]
    set pin_box [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $top setLocation [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}] [$pin_box yMin]
}

# Give the output of one register its tree, with the top buffer beside the register
proc build_register_tree {pattern label} {
    set block [ord::get_db_block]
    set registers [get_cells $pattern]
    if {[llength $registers] != 1} {
        utl::error FLW 36 "Expected one register for $pattern, found [llength $registers]."
    }
    set register [$block findInst [get_full_name [lindex $registers 0]]]
    set output {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq {}} {
        utl::error FLW 37 "Register $pattern drives no net."
    }
    set top [build_buffer_tree $output $label]
    lassign [$register getLocation] x y
    $top setLocation $x $y
}
