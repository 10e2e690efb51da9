# Scan chain stitching

# Connect an instance pin to a net, making the net if the pin has none
proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Give a port a net of its own, dropping the tie cell that drove it if nothing else uses that cell
proc free_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 30 "The netlist has no port $name."
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    if {[llength [$net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $net
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    set outputs 0
                    foreach iterm [$driver getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            incr outputs
                        }
                    }
                    if {$outputs == 0} {
                        odb::dbInst_destroy $driver
                    }
                }
            }
        }
    }
}

# Stitch the scan flops into balanced chains by location.
# Each chain takes a horizontal strip of flops, runs east through its lower half and back west through its upper half,
# so that it starts and ends near its own scan_in and scan_out pins on the west edge.
# SDFH has only QN, so every stage inverts what it shifts.
proc stitch_scan_chains {chains report} {
    set block [ord::get_db_block]

    # Collect the scan flops by location
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        utl::error FLW 31 "Only $count scan flops for $chains chains."
    }
    set flops [lsort -integer -index 1 $flops]

    set file [open $report w]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        # Split the strip into its outgoing and returning halves
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set outgoing [lsort -integer -index 0 [lrange $strip 0 [expr {$half - 1}]]]
        set returning [lsort -integer -decreasing -index 0 [lrange $strip $half end]]
        set order {}
        foreach entry [concat $outgoing $returning] {
            lappend order [lindex $entry 2]
        }

        # End the chain on a flop whose output drives no port
        set tail_index [expr {[llength $order] - 1}]
        while {[llength [[net_of_output [lindex $order $tail_index] QN] getBTerms]] > 0} {
            incr tail_index -1
        }
        set tail [lindex $order $tail_index]
        set order [lreplace $order $tail_index $tail_index]
        lappend order $tail

        # Connect scan_in, the flops in turn, then scan_out
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $in_net
        }
        set previous $in_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [net_of_output $inst QN]
            puts $file "$chain [$inst getName]"
        }
        free_port "scan_out\[$chain\]"
        [$block findBTerm "scan_out\[$chain\]"] connect $previous

        utl::info FLW 32 "Chain $chain: [llength $order] flops."
        set first [expr {$last + 1}]
    }
    close $file
}
