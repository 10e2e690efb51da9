# Scan chain trace

# Take the database, chain file and netlist from the environment
# An empty SCAN_NETLIST leaves the netlist unwritten, for a design whose final netlist already exists.
foreach name {SCAN_DATABASE SCAN_CHAINS SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "scan trace: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(SCAN_DATABASE)]} {
    puts "scan trace: FAIL, no database $::env(SCAN_DATABASE)"
    exit 1
}

puts "scan trace: reading $::env(SCAN_DATABASE)"
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Read the flow's chain report, when there is one
set reported [dict create]
if {[info exists ::env(SCAN_REPORT)] && [file exists $::env(SCAN_REPORT)]} {
    puts "scan trace: reading $::env(SCAN_REPORT)"
    set report [open $::env(SCAN_REPORT)]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            puts "scan trace: FAIL, unreadable line in the chain report: $line"
            exit 1
        }
        dict lappend reported $chain $name
    }
    close $report
}

# Write the netlist for simulation
if {$::env(SCAN_NETLIST) ne ""} {
    write_verilog $::env(SCAN_NETLIST)
    puts "scan trace: wrote $::env(SCAN_NETLIST)"
}

# Find the next stage that a chain net reaches
# Buffers pass the chain on, inverters pass it on and invert it. A chain must reach exactly one SI pin or scan_out port,
# while functional loads of the same net are left aside.
proc next_stage {net} {
    set reached {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend reached [list port [$port getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend reached [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $reached
}

# Trace every chain from scan_in to scan_out
# Each line of the chain file gives the chain, its length, its inverting stages, and its first and last flop.
set file [open $::env(SCAN_CHAINS) w]
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "scan trace: FAIL, scan_in\[$chain\] is missing or open"
        incr failures
        continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    set visited [dict create]
    set order {}
    while {1} {
        set reached [next_stage $net]
        if {[llength $reached] != 1} {
            puts "scan trace: FAIL, chain $chain reaches [llength $reached] stages after $length flops"
            incr failures
            break
        }
        lassign [lindex $reached 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                puts "scan trace: FAIL, chain $chain ends on $target"
                incr failures
            }
            break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
            puts "scan trace: FAIL, chain $chain loops at $name"
            incr failures
            break
        }
        dict set visited $name 1
        if {![string match SDFH* [[$target getMaster] getName]]} {
            puts "scan trace: FAIL, chain $chain runs through [[$target getMaster] getName] $name, not an SDFH flop"
            incr failures
            break
        }
        if {$first eq ""} {
            set first $name
        }
        set last $name
        lappend order $name
        incr length

        # Count the flop's own inversion, since SDFH shifts out on QN
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "scan trace: FAIL, chain $chain stops at $name, whose QN is open"
            incr failures
            break
        }
    }
    puts "scan trace: chain $chain has $length flops and $inversions inverting stages"
    if {[dict size $reported] && (![dict exists $reported $chain] || [dict get $reported $chain] ne $order)} {
        puts "scan trace: FAIL, chain $chain differs from the flow's chain report"
        incr failures
    }
    puts $file "$chain $length $inversions $first $last"
}
close $file

if {$failures} {
    puts "scan trace: FAIL ($failures)"
    exit 1
}
puts "scan trace: done"
exit 0
