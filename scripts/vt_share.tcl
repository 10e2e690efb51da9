# SLVT share check

set limit 25.0

proc finish {verdict} {
    puts "VT SHARE $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Pick the database, the final one when it exists
if {[info exists ::env(VT_DATABASE)]} {
    set database $::env(VT_DATABASE)
} elseif {[file exists build/latur_sc/final.odb]} {
    set database build/latur_sc/final.odb
} else {
    set database build/latur_sc/3_place.odb
}
if {![file exists $database]} {
    puts "vt share: no database $database"
    finish FAIL
}
puts "vt share: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the logic cells of each flavour, by number and area
# Leave out taps, fillers and decaps, which carry no logic and which the flow places in LVT only.
set flavours {L R SL}
foreach tag $flavours {
    set count($tag) 0
    set area($tag) 0.0
}
set total 0
set total_area 0.0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr count($tag)
    set area($tag) [expr {$area($tag) + $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
}
if {[llength $unknown]} {
    puts "vt share: [llength $unknown] cells of no known flavour, among them [lrange [lsort -unique $unknown] 0 4]"
    finish FAIL
}
if {$total == 0} {
    puts "vt share: the database has no logic cells"
    finish FAIL
}
puts "vt share: $total logic cells, $physical taps, fillers and decaps left out"
foreach tag $flavours {
    puts [format "vt share: %-2s %6d cells (%5.1f%%), %5.1f%% of the cell area" $tag $count($tag) \
        [expr {100.0 * $count($tag) / $total}] [expr {100.0 * $area($tag) / $total_area}]]
}

# Judge the SLVT share by number of cells
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "vt share: SLVT %.2f%% of cells, over the specification's limit of %.0f%%" $share $limit]
    finish FAIL
}
puts [format "vt share: SLVT %.2f%% of cells, within the specification's limit of %.0f%%" $share $limit]
finish PASS
