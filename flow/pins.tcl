# Latur-SC pin placement

# South edge, west to east, in the volume-interface block's order
proc south_pin_order {} {
    set names {}
    for {set i 0} {$i < 128} {incr i} {
        lappend names "s_axis_tdata\[$i\]"
    }
    lappend names s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast
    lappend names m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
    for {set i 0} {$i < 4} {incr i} {
        lappend names "m_axis_tkeep\[$i\]"
    }
    for {set i 0} {$i < 32} {incr i} {
        lappend names "m_axis_tdata\[$i\]"
    }
    return $names
}

# West edge from south to north, with the reset at the south-west corner, each scan chain's input and output in a strip
# of its own, and the clock and scan enable in the middle
proc west_pin_order {} {
    set names {rst_n}
    for {set i 0} {$i < 8} {incr i} {
        lappend names "scan_in\[$i\]" "scan_out\[$i\]"
        if {$i == 3} {
            lappend names scan_en clk
        }
    }
    return $names
}

# Snap a coordinate to a routing track of the layer
proc track_of {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Place the south pins on M5 tracks from the west end of the core, about a micron apart.
# The pitch keeps s_axis_tready and m_axis_tvalid near the reset pin, because rst_n reaches both within the two port budgets.
proc place_south_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set right [ord::dbu_to_microns [$core xMax]]
    set names [south_pin_order]
    set step [expr {min(1.056, ($right - $left - 2.0) / ([llength $names] - 1))}]
    set index 0
    foreach name $names {
        set x [track_of [expr {$left + 1.0 + $index * $step}] 0.012 0.048]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
        incr index
    }
    utl::info FLW 20 [format "Placed %d south pins at a pitch of %.3f um, up to x = %.1f um." $index $step $x]
}

# Place the west pins on M4 tracks, the reset a micron above the core's corner, the scan pins at the quarter points of
# eight strips, and the clock and scan enable in the middle
proc place_west_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bottom [ord::dbu_to_microns [$core yMin]]
    set height [expr {[ord::dbu_to_microns [$core yMax]] - $bottom}]
    set strip [expr {$height / 8.0}]
    foreach name [west_pin_order] {
        if {[regexp {^scan_(in|out)\[(\d)\]$} $name -> direction chain]} {
            set quarter [expr {$direction eq "in" ? 0.25 : 0.75}]
            set y [expr {$bottom + ($chain + $quarter) * $strip}]
        } elseif {$name eq "rst_n"} {
            set y [expr {$bottom + 1.0}]
        } else {
            set y [expr {$bottom + $height / 2.0 + ($name eq "clk" ? 0.5 : -0.5)}]
        }
        set y [track_of $y 0.012 0.048]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.288 0.024} -force_to_die_boundary
    }
    utl::info FLW 21 "Placed the clock, reset and scan pins on the west edge."
}
