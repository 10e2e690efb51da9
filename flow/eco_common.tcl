# Latur-SC ECO margins and reports

# Slew limit of the block in ps, and the margin that the ECO keeps under it
set slew_limit 320.0
set slew_margin 10.0

# Hold slack in ps under which an endpoint is repaired. Timed flat in a chip, a block's internal hold can read a few
# picoseconds worse than alone, so the block keeps this margin at FF. The ECO stage pads endpoints and then routes
# every net again, which moves hold by up to about 3 ps, so the hold stage reads the rerouted design and repairs what
# is still under the margin. With 12 ps in the ECO stage, 785 endpoints took buffers and setup missed by 0.6 ps. An
# endpoint is repaired only where its setup slack exceeds the floor, since a buffer adds about 15 ps at SS.
set hold_margin 8.0
set hold_setup_floor 40.0

# Pins within the margin of the limit, as a list of {pin slew}. Every line of the report after its header must parse.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 4
    set text [utl::teeStringEnd]
    set found {}
    set header 1
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [regexp {^max slew} $line] || [regexp {^Pin\s+Limit} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            lappend found [list $pin $slew]
        } else {
            utl::error FLW 101 "Unparsed line in the slew report: $line"
        }
    }
    return $found
}

# Endpoints whose hold slack is under the margin, as a list of {pin slack}. Every line of the report after its header
# must parse.
proc hold_endpoints {margin} {
    utl::teeStringBegin
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end \
        -digits 4
    set text [utl::teeStringEnd]
    set found {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [regexp {^min_delay/hold group} $line] || [regexp {^\s+Required\s+Actual$} $line]
            || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] || [regexp {^-+$} $line]
            || [regexp {^No paths found\.$} $line]} {
            continue
        }
        if {[regexp {^(\S+) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
            lappend found [list $pin $slack]
        } else {
            utl::error FLW 114 "Unparsed line in the hold report: $line"
        }
    }
    return $found
}

