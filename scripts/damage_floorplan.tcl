# Damaged copy of the placed design

# Turn bank 0 by 90 degrees and swap two south pins, so that the floorplan check has something to find.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [regexp -all -inline {\d+} [$inst getName]] end] == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        puts "turned [$inst getName] to R90"
        break
    }
}
set first [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {s_axis_tdata[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin offset} [list $first $shift $second [expr {-$shift}]] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$rect
}
puts "swapped s_axis_tdata\[0\] and s_axis_tdata\[1\]"
write_db $::env(CHECK_DAMAGED)
