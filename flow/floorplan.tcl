# Latur-SC floorplan

source flow/setup.tcl
source flow/scan_swap.tcl
source flow/pins.tcl
source flow/power.tcl

# Load the netlist
read_corner_libraries SS
read_verilog $out/synth.v
link_design $design
bar_cells
read_flow_constraints

# Swap in the scan flops
swap_scan_flops

# Measure the area of cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline, frozen at RTL freeze
# It was sized from the synthesized netlist, 11,284 um2 of cells and 5,618 um2 of macros at 46% utilization, with the
# aspect ratio of 1.4 and the long edge south: 614 rows by 4,298 sites, a die of 232.092 x 165.78 um. The figures
# below are the same products of rows and sites that the sizing gave, so the die is unchanged to the unit.
set margin 2.16
set row_height 0.27
set site_width 0.054
set die_rows 614
set die_sites 4298
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$die_sites * $site_width}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
utl::info FLW 10 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%." \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Order the banks by index
set banks {}
foreach inst $macros {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    lappend banks [list [lindex $numbers end] $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lsearch -exact -index 0 $banks 7] != 7} {
    utl::error FLW 11 "Expected eight SRAMs numbered 0 to 7, found [llength $banks]."
}

# Place the macro block
# Banks 2p and 2p+1 differ only in range-word parity and face each other across the pin channel of pair p.
# The west bank is mirrored (MY) so that its pins face east, and the east bank stays upright (R0) with its pins facing west.
# Pairs 0 and 1 sit south of the centre band, pairs 2 and 3 north of it.
set sram [[lindex $banks 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set channel 14.0
set band 20.0

# Space the pairs 59.4 um apart, eleven M5 strap pitches, so that the straps cross every pair at the same offset.
set pair_gap [expr {59.4 - 2.0 * $macro_width - $channel}]
set pair_width [expr {2.0 * $macro_width + $channel}]
set block_width [expr {2.0 * $pair_width + $pair_gap}]
set block_height [expr {2.0 * $macro_height + $band}]
set block_left [expr {$margin + ($core_width - $block_width) / 2.0}]
set block_bottom [expr {$margin + ($core_height - $block_height) / 2.0}]

# Snap x to the placement sites and y to the rows and M4 tracks together
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set block_left [snap $block_left 0.054]
set block_bottom [snap $block_bottom 2.16]
set pair_step_x [expr {$pair_width + $pair_gap}]
set pair_step_y [snap [expr {$macro_height + $band}] 2.16]

foreach entry $banks {
    lassign $entry bank inst
    set pair [expr {$bank / 2}]
    set x [expr {$block_left + ($pair % 2) * $pair_step_x}]
    set y [expr {$block_bottom + ($pair / 2) * $pair_step_y}]
    if {$bank % 2 == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 12 [format "Bank %d at (%.3f, %.3f) %s: %s" $bank $x $y $orientation [$inst getName]]
}

# Place the pins
place_south_pins
place_west_pins

# Cut rows around the macros and insert taps
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Build the power grid
set pin_edge [expr {$block_left + $macro_width}]
build_power_grid [expr {fmod($pin_edge - 1.1 - $margin, 5.4)}]

# Save the floorplan
write_db $out/2_floorplan.odb
report_design_area
utl::info FLW 13 "Floorplan written to $out/2_floorplan.odb."
