# Scan flop swap

# Swap every DFFHQN flop for the SDFH of the same drive and flavour, and tie its SE pin to scan_en.
# The chains are stitched after global placement, so SI stays open until then.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the scan enable net
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL"} {
        utl::error FLW 1 "The netlist has no scan_en port."
    }
    set enable_net [$enable_port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block scan_en]
        $enable_port connect $enable_net
    }

    # Replace the flops
    # The SDFH has two more pins, which swapMaster refuses, so each flop is rebuilt under its own name.
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        set instance_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }

    # Refuse flops that scan can't reach
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    if {[llength $left]} {
        utl::error FLW 3 "[llength $left] flops have no scan twin, among them [lrange $left 0 4]."
    }
    utl::info FLW 4 "Swapped $swapped flops for scan flops."
    return $swapped
}
