# Gather latency check

set limit 4
set corner_pattern {^u_gather[/.]corner_sample}

proc finish {verdict} {
    puts "GATHER LATENCY $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Pick the database, the final one when it exists
if {[info exists ::env(GATHER_DATABASE)]} {
    set database $::env(GATHER_DATABASE)
} elseif {[file exists build/latur_sc/final.odb]} {
    set database build/latur_sc/final.odb
} else {
    set database build/latur_sc/3_place.odb
}
if {![file exists $database]} {
    puts "gather latency: no database $database"
    finish FAIL
}
puts "gather latency: reading $database"
read_db $database
set block [ord::get_db_block]

# Sort cells into registers, macros and logic
proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Follow nets forward through logic to the registers whose D pin they reach
# Scan inputs, enables, clock pins and clock gates end the walk, since they carry no sample.
proc registers_reached {nets} {
    set reached [dict create]
    set seen [dict create]
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $inst]} {
                if {$pin eq "D"} {
                    dict set reached [$inst getName] $inst
                }
            } elseif {[is_macro $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            } else {
                lappend pending {*}[output_nets $inst]
            }
        }
    }
    return $reached
}

# Follow a net back through logic to the registers and ports that drive it
proc sources_of {net} {
    set sources [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            dict set sources "port [$port getName]" port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst] || [is_macro $inst]} {
                dict set sources [$inst getName] $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $sources
}

# Find the macros and their address registers
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    puts "gather latency: found [llength $macros] macros, not 8"
    finish FAIL
}
set failures 0
set address_registers [dict create]
set read_nets {}
foreach macro $macros {
    set address_pins 0
    set data_pins 0
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[string match addr_in* $pin]} {
            incr address_pins
            if {$net eq "NULL"} {
                puts "gather latency: [$macro getName] $pin is open"
                incr failures
                continue
            }
            dict for {name source} [sources_of $net] {
                if {$source eq "port" || [is_macro $source]} {
                    puts "gather latency: [$macro getName] $pin comes from $name without a register"
                    incr failures
                } else {
                    dict set address_registers $name 1
                }
            }
        } elseif {[string match rd_out* $pin] && $net ne "NULL"} {
            incr data_pins
            lappend read_nets $net
        }
    }
    if {$address_pins != 8 || $data_pins != 64} {
        puts "gather latency: [$macro getName] has $address_pins address pins and $data_pins connected data pins"
        incr failures
    }
}
puts "gather latency: [dict size $address_registers] address registers drive the macros (edge 0), [llength $macros] macros read at edge 1"
set outside [lsearch -all -inline -not -regexp [dict keys $address_registers] {^u_address_stage[/.]}]
if {[llength $outside]} {
    puts "gather latency: [llength $outside] address registers lie outside u_address_stage, among them [lrange $outside 0 2]"
    incr failures
}

# Find the corner registers
set corners [dict create]
foreach inst [$block getInsts] {
    if {[regexp $corner_pattern [$inst getName]] && [is_register $inst]} {
        dict set corners [$inst getName] -1
    }
}
if {[dict size $corners] == 0} {
    puts "gather latency: no register is named like u_gather/corner_sample"
    finish FAIL
}
puts "gather latency: [dict size $corners] corner registers"

# Step register by register from one set of nets, returning the edge at which each register first loads
# The bank address registers clock at edge 0 and the macros at edge 1, so the first registers after rd_out load at edge 2.
proc arrivals {nets last_edge} {
    set visited [dict create]
    set frontier [registers_reached $nets]
    for {set edge 2} {$edge <= $last_edge && [dict size $frontier]} {incr edge} {
        set next_nets {}
        dict for {name inst} $frontier {
            if {![dict exists $visited $name]} {
                dict set visited $name [list $edge $inst]
                lappend next_nets {*}[output_nets $inst]
            }
        }
        set frontier [registers_reached $next_nets]
    }
    return $visited
}

# Count the new registers at each edge after all macro outputs
set visited [arrivals $read_nets [expr {$limit + 2}]]
for {set edge 2} {$edge <= $limit + 2} {incr edge} {
    set fresh 0
    set gather 0
    set loaded 0
    dict for {name entry} $visited {
        if {[lindex $entry 0] == $edge} {
            incr fresh
            if {[regexp {^u_gather[/.]} $name]} {
                incr gather
            }
            if {[dict exists $corners $name]} {
                incr loaded
            }
        }
    }
    puts "gather latency: edge $edge loads $fresh new registers, $gather of them in u_gather, $loaded of them corner registers"
}
set missing {}
foreach name [dict keys $corners] {
    if {![dict exists $visited $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "gather latency: [llength $missing] corner registers get no sample within [expr {$limit + 2}] edges, among them [lrange $missing 0 2]"
    incr failures
}

# Follow each data bit alone to the first corner register it reaches
# A bit's earliest corner counts, since later arrivals are only the bank registers' hold loops.
proc first_corner {net last_edge} {
    global corners
    set visited [dict create]
    set frontier [registers_reached [list $net]]
    for {set edge 2} {$edge <= $last_edge && [dict size $frontier]} {incr edge} {
        set next_nets {}
        dict for {name inst} $frontier {
            if {[dict exists $corners $name]} {
                return $edge
            }
            if {![dict exists $visited $name]} {
                dict set visited $name 1
                lappend next_nets {*}[output_nets $inst]
            }
        }
        set frontier [registers_reached $next_nets]
    }
    return 0
}

set latest 0
set latest_bit ""
set unused {}
set spread [dict create]
foreach net $read_nets {
    set first [first_corner $net [expr {$limit + 2}]]
    if {$first == 0} {
        lappend unused [$net getName]
        continue
    }
    dict incr spread $first
    if {$first > $latest} {
        set latest $first
        set latest_bit [$net getName]
    }
}
dict for {edge bits} [lsort -stride 2 -integer -index 0 $spread] {
    puts "gather latency: $bits data bits reach a corner register at edge $edge"
}
if {[llength $unused]} {
    puts "gather latency: [llength $unused] data bits reach no corner register within [expr {$limit + 2}] edges, among them [lrange $unused 0 2]"
    incr failures
}
if {$latest > $limit} {
    puts "gather latency: $latest cycles on $latest_bit, over the specification's limit of $limit"
    incr failures
}
if {$failures} {
    finish FAIL
}
puts "gather latency: $latest cycles from the bank address registers to the corner registers, against a limit of $limit"
finish PASS
