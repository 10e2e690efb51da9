# Latur-SC power grid

# Build the grid with M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps that carry the supply pins.
# The M5 offset keeps the straps over each SRAM about a micron away from its pin edge.
proc build_power_grid {m5_offset} {
    # Connect supply pins
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Standard-cell grid
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # Space the V6 cuts 48 nm apart, since the deck wants 45 nm and the default array puts them 34 nm apart.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

    # SRAM supply stripes on M4, reached from the M5 straps
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
        -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
    add_pdn_connect -grid sram -layers {M4 M5}

    pdngen
}
