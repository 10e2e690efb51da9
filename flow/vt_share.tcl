# Vt share

# Count the standard cells and those of one flavour, taps and fill left out
proc vt_count {tag} {
    set total 0
    set flavoured 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_$tag [$master getName]]} {
            incr flavoured
        }
    }
    return [list $flavoured $total]
}

# Swap cells of a flavour to LVT, those with the most setup slack first, until the flavour's share is below the limit.
# Work in batches and time again after each, because neighbouring cells share paths. Return the number swapped.
# The resizer's Vt swaps ignore set_dont_use, so every repair is followed by this.
proc limit_vt_share {tag limit} {
    set margin 0.005
    set swapped 0
    while {1} {
        lassign [vt_count $tag] flavoured total
        set share [expr {double($flavoured) / $total}]
        utl::info FLW 50 [format "%s cells: %d of %d (%.1f%%)." $tag $flavoured $total [expr {100.0 * $share}]]
        set excess [expr {$flavoured - int(($limit - $margin) * $total)}]
        if {$excess <= 0} {
            return $swapped
        }

        # Rank the flavour's cells by the slack at their outputs
        set ranked {}
        foreach inst [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$tag"] {
            set slack 1e9
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
            lappend ranked [list $slack $inst]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set batch [expr {min($excess, max(200, $flavoured / 10))}]

        # Swap the batch
        foreach entry [lrange $ranked 0 [expr {$batch - 1}]] {
            set inst [lindex $entry 1]
            set cell [get_property $inst ref_name]
            regsub "_$tag\$" $cell _L replacement
            replace_cell $inst $replacement
        }
        incr swapped $batch
        estimate_parasitics -placement
        utl::info FLW 51 [format "Swapped %d cells to LVT, worst slack %.1f ps." $batch [sta::worst_slack -max]]
    }
}

# Report the share of each flavour
proc report_vt_share {} {
    foreach tag {L R SL} {
        lassign [vt_count $tag] flavoured total
        utl::info FLW 52 [format "%s cells: %d of %d (%.1f%%)." $tag $flavoured $total [expr {100.0 * $flavoured / $total}]]
    }
}
