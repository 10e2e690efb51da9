# Latur-SC timing view writer

# Write the timing view of the one corner loaded, as Liberty, and finish what the writer leaves out. The caller loads
# the design, one corner's libraries, the parasitics and the views' SDC.
proc write_block_timing_view {design name file} {
    write_timing_model -library_name $name -cell_name $design $file
    set channel [open $file r]
    set text [read $channel]
    close $channel

    # The writer gives the area of the cells, and leaves that line without its semicolon. The chip's floorplan takes
    # the block's outline, so the view gives the outline's area, as a complete attribute.
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
    if {[regsub -line {^(\s*)area : [0-9.]+\s*;?\s*$} $text "\\1area : $area ;" text] != 1} {
        utl::error FLW 98 "The timing view $file has no single area line to set."
    }

    # The writer gives the supplies as plain inputs without timing. The view gives them as supply pins, at the
    # library's nominal voltage and at ground.
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
        utl::error FLW 99 "The timing view $file has no nominal voltage."
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "(\[ \]*)pin\\(\"$supply\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : 0.0000;\n\\s*\\}"
        set replacement "\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
        if {[regsub $pattern $text $replacement text] != 1} {
            utl::error FLW 100 "The timing view $file has no plain input $supply to turn into a supply pin."
        }
    }
    set maps "  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);\n"
    if {[regsub -line {^(\s*nom_voltage\s*:.*\n)} $text "\\1$maps" text] != 1} {
        utl::error FLW 118 "The timing view $file has no nominal voltage line for the voltage maps."
    }

    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    utl::info FLW 96 "Timing view $name written to $file, with the outline's area of $area um2 and supply pins at $volts V."
}
