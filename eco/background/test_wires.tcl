# Background ECO: each check of wires.tcl on a good and on a bad input
#
# Reads a routed database twice, copies the wires of nets that hold every kind of wire opcode from one copy into the
# other and compares them, then damages a copy and a router report and expects each check to stop. Run by
# 'make background-wire-test'; TEST_DB names the database and TEST_OUT a scratch folder.

source eco/background/wires.tcl
set out $::env(TEST_OUT)
file mkdir $out
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set other [odb::dbDatabase_create]
odb::read_db $other $::env(TEST_DB)
set other_block [[$other getChip] getBlock]

set passed 0
set failed 0
proc expect_pass {label script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "FAIL  $label: $message"
        incr ::failed
    } else {
        puts "PASS  $label"
        incr ::passed
    }
}
proc expect_stop {label id script} {
    if {![catch {uplevel 1 $script} message]} {
        puts "FAIL  $label: no stop"
        incr ::failed
    } elseif {![string match "*$id*" $message]} {
        puts "FAIL  $label: stopped with another message: $message"
        incr ::failed
    } else {
        puts "PASS  $label: stopped with $id"
        incr ::passed
    }
}

# For each wire opcode (0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension, 6 via, 7 tech
# via, 8 rectangle, 9 instance pin, 10 port, 11 rule) the first net that holds it, and every 5,000th routed net
set names {}
set seen [dict create]
set count 0
foreach net [$other_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr count
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set take [expr {$count % 5000 == 0}]
    while {[set op [$decoder next]] != 12} {
        if {![dict exists $seen $op]} {
            dict set seen $op [$net getName]
            set take 1
        }
    }
    if {$take} {
        lappend names [$net getName]
    }
}
set names [lsort -unique $names]
puts "Nets chosen: [llength $names]; opcodes found: [lsort -integer [dict keys $seen]]"
# The detailed router writes paths, points with and without extension, tech vias, rectangles and rules here. The
# copy's branches for junctions, shorts, virtual wires, block vias, instance pins and ports are not exercised by this
# test; compare_wires stops the ECO on any copy that differs.
foreach op {0 4 5 7 8 11} {
    if {![dict exists $seen $op]} {
        puts "FAIL  no routed net holds wire opcode $op"
        incr failed
    }
}
puts "Opcodes not exercised: [lmap op {1 2 3 6 9 10} {expr {[dict exists $seen $op] ? [continue] : $op}}]"

# Good input: copy each chosen net's wire from the other copy, then compare
expect_pass "copy and compare [llength $names] wires" {
    foreach name $names {
        copy_wire [$other_block findNet $name] [$block findNet $name]
    }
    compare_wires $other_block $block $names
}
expect_pass "DEF wiring of [llength $names] copied nets" {
    compare_def_wiring $other_block $block $names $out/source.def $out/copy.def
}

# Bad input: one copied wire taken off
set damaged [lindex $names 0]
odb::dbWire_destroy [[$block findNet $damaged] getWire]
expect_stop "compare with the wire of $damaged taken off" FLW-0325 {
    compare_wires $other_block $block $names
}
expect_stop "DEF wiring with the wire of $damaged taken off" FLW-0335 {
    compare_def_wiring $other_block $block $names $out/source.def $out/copy.def
}
expect_stop "DEF wiring of a net that the design lacks" FLW-0334 {
    def_wiring $out/source.def [list $damaged no_such_net]
}

# Router reports: a good one, one with an unknown line, one with an unknown source, and none
set report $out/good.rpt
set handle [open $report w]
puts $handle "violation type: Short\n\tsrcs: net:_040124_ net:background_scan_link_32\n\tbbox = (116.3510, 65.7540) - (116.5950, 65.7720) on Layer M2"
puts $handle "violation type: Lef58EolKeepOut\n\tsrcs: net:_039970_ inst:u_a\n\tbbox = (137.5250, 81.4140) - (137.5510, 81.4320) on Layer M2"
close $handle
expect_pass "router report with two markers" {
    set markers [route_markers $report]
    if {[llength $markers] != 2 || [dict get [lindex $markers 0] nets] ne {_040124_ background_scan_link_32}
        || [dict get [lindex $markers 1] nets] ne {_039970_} || [dict get [lindex $markers 1] layer] ne "M2"} {
        error "read as $markers"
    }
}
set handle [open $out/bad_line.rpt w]
puts $handle "violation type: Short\n\tsrcs: net:a net:b\n\tcongestion: 3\n\tbbox = (1, 2) - (3, 4) on Layer M2"
close $handle
expect_stop "router report with an unknown line" FLW-0329 {
    route_markers $out/bad_line.rpt
}
set handle [open $out/bad_source.rpt w]
puts $handle "violation type: Short\n\tsrcs: net:a wire:b\n\tbbox = (1, 2) - (3, 4) on Layer M2"
close $handle
expect_stop "router report with an unknown source" FLW-0328 {
    route_markers $out/bad_source.rpt
}
expect_stop "router report that is missing" FLW-0327 {
    route_markers $out/missing.rpt
}

puts "Wire checks: $passed passed, $failed failed."
if {$failed} {
    exit 1
}
