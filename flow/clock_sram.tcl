# SRAM clocking

# Disconnect the clock pin of every SRAM and return {instance net} pairs
proc detach_sram_clocks {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
            lappend pairs [list $inst [$pin getNet]]
            $pin disconnect
        }
    }
    return $pairs
}

# Tell whether a net hangs from the clock port through buffers alone, with no clock gate above it
proc on_free_clock {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Rising clock arrival at a pin in ps, or nothing where the clock does not reach it
proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *nan* $arrival] || [string match -nocase *inf* $arrival]} {
        return ""
    }
    return $arrival
}

# The input net of the buffer that drives a net, or NULL at the root
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return NULL
}

# Give each SRAM a clock buffer of its own in the pin channel, fed from the free-running tree above the leaf net of the
# nearest flop, at the level that puts the SRAM clock pin 20 to 70 ps before the flops' mean.
# The SRAM pin loads 25 fF, which on a shared tree net would slow the flops below it.
# An earlier edge at the SRAM covers its 50 ps hold at every corner without hold buffers on its inputs, and the read path
# has the setup slack to give.
proc attach_sram_clocks {pairs} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set root [lindex $pairs 0 1]

    # Collect the flops on the free-running tree
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set clock [$inst findITerm CLK]
            if {[on_free_clock [$clock getNet] $root]} {
                lassign [$clock getAvgXY] found x y
                lappend flops [list $x $y [$clock getNet]]
            }
        }
    }

    set buffers {}
    foreach pair $pairs {
        set inst [lindex $pair 0]
        set name [lindex [regexp -all -inline {\d+} [$inst getName]] end]
        lassign [[$inst findITerm clk] getAvgXY] found x y

        # Find the nearest flop's leaf net and go two levels up
        set best_distance 1e18
        set leaf $root
        foreach flop $flops {
            lassign $flop fx fy net
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set leaf $net
            }
        }
        set source $leaf
        foreach level {1 2} {
            set parent [parent_net $source]
            if {$parent ne "NULL"} {
                set source $parent
            }
        }

        # Place the buffer beside the SRAM clock pin on the channel side
        set box [$inst getBBox]
        set offset [ord::microns_to_dbu 2.0]
        if {[$inst getOrient] eq "MY"} {
            set bx [expr {[$box xMax] + $offset}]
        } else {
            set bx [expr {[$box xMin] - $offset - [$master getWidth]}]
        }
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$name"]
        $buffer setLocation $bx [expr {$y - [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "sram_clock_$name"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$inst findITerm clk] connect $net
        [$buffer findITerm A] connect $source
        lappend buffers [list $inst $buffer]
    }
    detailed_placement
    estimate_parasitics -placement

    # Move a buffer up the tree a level at a time while its SRAM is less than 20 ps early
    foreach round {1 2 3} {
        set mean [mean_clock_arrival clk slow]
        set moved 0
        foreach entry $buffers {
            lassign $entry inst buffer
            set input [$buffer findITerm A]
            set parent [parent_net [$input getNet]]
            set arrival [pin_arrival "[$inst getName]/clk"]
            if {$arrival ne "" && $mean - $arrival < 20.0 && $parent ne "NULL"} {
                $input disconnect
                $input connect $parent
                incr moved
            }
        }
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }
    foreach entry $buffers {
        lassign $entry inst buffer
        utl::info FLW 82 [format "%s clocked through %s from %s." \
            [$inst getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
    }
}

# Report each SRAM's clock arrival against the mean arrival at the flops
proc report_sram_clock_offsets {} {
    set mean [mean_clock_arrival clk slow]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set arrival [pin_arrival "[$inst getName]/clk"]
            if {$arrival eq ""} {
                utl::error FLW 85 "The clock does not reach [$inst getName]."
            }
            utl::info FLW 83 [format "%s clock at %.1f ps, %.1f ps before the flops' mean of %.1f ps." \
                [$inst getName] $arrival [expr {$mean - $arrival}] $mean]
        }
    }
}
