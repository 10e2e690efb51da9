# Latur-SC stage setup

set design latur_sc
set stage_start [clock seconds]
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports $out/logs

# Vt flavours
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Technology, cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Silence the platform's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Read the Liberty of one corner (SS, TT or FF) for every flavour and the SRAM, optionally under a named STA corner
proc read_corner_libraries {corner {sta_corner ""}} {
    global platform vt_names
    set option [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
    foreach vt $vt_names {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
}

# Cells kept out of sizing and repair
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
}

# Wire parasitics and routing layers
proc set_wire_models {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Report the worst setup paths, slack and design size
proc report_stage {stage} {
    global out
    set report $out/reports/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    set cells [llength [get_cells *]]
    set area [expr {[rsz::design_area] * 1e12}]
    utl::info FLW 70 [format "%s: WNS %.1f ps, TNS %.0f ps, %d instances, %.0f um2, %d s into the stage." \
        $stage [sta::worst_slack -max] [sta::total_negative_slack -max] $cells $area \
        [expr {[clock seconds] - $::stage_start}]]
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $messages]
    if {[llength $unmatched]} {
        utl::error FLW 60 "$file names objects that do not exist: [join $unmatched {; }]"
    }
}

# Read the functional SDC as the flow times it, with scan_en free so that hold repair also covers the shift paths.
# Its setup paths are cut here alone, since scan_en is held low in the functional mode and shift runs at 10 ns, and the
# sign-off modes read the SDC without this.
proc read_flow_constraints {} {
    set ::scan_enable_free 1
    read_constraints constraints/latur_sc_func.sdc
    set_false_path -setup -from [get_ports scan_en]
}

# Stop on an unconstrained endpoint, an illegal cell or macro, or an open supply pin
proc check_stage {} {
    set block [ord::get_db_block]

    # Constraints
    if {![check_setup -verbose]} {
        utl::error FLW 61 "The timing setup is incomplete: unconstrained endpoints, missing delays or loops."
    }

    # Macros inside the core, upright, fixed and apart
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 62 "Macro [$inst getName] lies outside the core."
        }
        if {[$inst getOrient] ni {R0 MY}} {
            utl::error FLW 63 "Macro [$inst getName] is turned to [$inst getOrient]."
        }
        if {![$inst isFixed]} {
            utl::error FLW 64 "Macro [$inst getName] is not fixed."
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                utl::error FLW 65 "Macro [$inst getName] overlaps another macro."
            }
        }
        lappend boxes $box
    }

    # Cells legal
    check_placement -verbose

    # Supply pins
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 66 "$open supply pins are not connected."
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
    utl::info FLW 67 "Constraints, macros, placement and supplies checked."
}
