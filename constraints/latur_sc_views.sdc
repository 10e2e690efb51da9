# Latur-SC timing views

# The clock and the on-chip variation of the functional mode, as the block's timing views carry them to the chip.
# Drivers, loads and port budgets are left to the chip: the views tabulate each port's arcs over slew and load, and a
# driving cell here would be counted into every arc (about 25 ps of clock-to-output and input hold on this kit).
# Clock uncertainty also belongs to the chip's clock and is left out. scan_en is left free, so that the views carry the
# scan ports' arcs as well as the functional ones.

# Core clock, propagated through the routed tree
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its Liberty has only a typical corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
