include = ["signoff/latur_sc.limits.toml", "signoff/latur_sc.sources.toml"]
name = "latur_sc_background"
design = "eco/background/design.json"

# Release 1.1: the patched RTL's netlist and the ECO's database
[files]
synth = "build/background/synth.v"
odb = "build/background/final.odb"
gds = "build/background/final.gds"

# Functional mode at 889 ps
[[mode]]
name = "func"
sdc = ["constraints/latur_sc_func.sdc"]

# Scan shift at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/latur_sc_shift.sdc"]

# Tile buffer bank, simulated by the project's model with a plain overwrite
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The release flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement, and the ECO adds its new registers as scan flops into those chains."

# The release 1.0 database with fill is the start. Its ports, pins, outline and every placed cell stay. The ECO starts
# from the same design before fill and fills it again; the check does not count fill cells.
[frozen]
start = "build/latur_sc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_front_end.u_config_decoder.background*",
    "u_address_stage.issue_background*", "u_address_stage.issue_outside*",
    "u_address_stage.u_skid.skid_data*53*", "u_address_stage.g_issue*held*53*",
    "u_gather/read_background*", "u_gather/bank_background*", "u_gather/steer_background*",
    "u_gather/read_side*27*", "u_gather/bank_side*27*", "u_gather/g_lane*steer_lane*27*",
]
reason = "The names are the 46 new registers of the background value and the outside flag, which are new sinks of the clock tree, each on the leaf net of its nearest register on the same clock."

# Targets of the ECO, set from the plan of eco/background/cones.py before the first ECO run: 184 cells (46 scan flops,
# 64 OR gates in front of the corner registers and 74 gates of the new registers' inputs), no cell of the release moved
# or removed, and about 300 nets whose pins change. The bars leave room for the router's neighbours and the fill. The
# plan later grew to 231 cells with a buffer on each new scan link (runs/background_eco.rst).
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Committed hand-off views of release 1.1, equal to the ones that the views stage builds from the ECO's database
[[rebuilt]]
committed = "views/background/latur_sc.lef"
built = "build/background/views/latur_sc.lef"

[[rebuilt]]
committed = "views/background/latur_sc_*.lib"
built = "build/background/views/latur_sc_*.lib"

# Power over the workload's traffic at the slow corner. The fast corner is a run of its own.
[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Faults for the project's own checks on the ECO's database
[[fault]]
name = "background_scan_enable_cut"
build = "env FAULT_DATABASE=build/background/final.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_cut.tcl"
command = "env SCAN_OUT=build/background scripts/scan_shift.sh build/background/final.odb"
says = "scan shift bench: FAIL"
needs = ["build/background/final.odb"]

[[fault]]
name = "background_gather_extra_stage"
build = "env FAULT_DATABASE=build/background/final.odb openroad -no_init -no_splash -exit tests/faults/gather_extra_stage.tcl"
command = "env GATHER_DATABASE=build/background/final.odb openroad -no_init -no_splash -exit scripts/gather_latency.tcl"
says = "over the specification's limit of 4"
needs = ["build/background/final.odb"]

[[fault]]
name = "background_vt_excess_slvt"
build = "env FAULT_DATABASE=build/background/final.odb openroad -no_init -no_splash -exit tests/faults/vt_excess_slvt.tcl"
command = "env VT_DATABASE=build/background/final.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl"
says = "over the specification's limit of 25%"
needs = ["build/background/final.odb"]

[[fault]]
name = "background_views_both_corners"
build = "env FLOW_OUT=build/background openroad -no_init -no_splash -exit tests/faults/views_both_corners.tcl"
command = "scripts/check_views.py build/background/views"
says = "is over 0.8 of SS"
needs = ["build/background/final.odb", "build/background/final.spef"]
