include = ["signoff/latur_sc.limits.toml", "signoff/latur_sc.sources.toml"]
design = "design.json"

[files]
synth = "build/latur_sc/synth.v"
odb = "build/latur_sc/final.odb"
gds = "build/latur_sc/final.gds"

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
reason = "The flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement."

# Faults for the project's own checks
[[fault]]
name = "scan_enable_cut"
build = "env FAULT_DATABASE=build/latur_sc/3_place.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_cut.tcl"
command = "scripts/scan_shift.sh build/latur_sc/3_place.odb"
says = "scan shift bench: FAIL"
needs = ["build/latur_sc/3_place.odb"]

[[fault]]
name = "output_valid_reset"
patch = "tests/faults/output_valid_reset.patch"
command = "scripts/four_state.sh"
says = "four state bench: FAIL"

[[fault]]
name = "gather_extra_stage"
build = "env FAULT_DATABASE=build/latur_sc/3_place.odb openroad -no_init -no_splash -exit tests/faults/gather_extra_stage.tcl"
command = "env GATHER_DATABASE=build/latur_sc/3_place.odb openroad -no_init -no_splash -exit scripts/gather_latency.tcl"
says = "over the specification's limit of 4"
needs = ["build/latur_sc/3_place.odb"]

[[fault]]
name = "vt_excess_slvt"
build = "env FAULT_DATABASE=build/latur_sc/3_place.odb openroad -no_init -no_splash -exit tests/faults/vt_excess_slvt.tcl"
command = "env VT_DATABASE=build/latur_sc/3_place.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl"
says = "over the specification's limit of 25%"
needs = ["build/latur_sc/3_place.odb"]

[[fault]]
name = "two_lane_conflict"
patch = "tests/faults/two_lane_conflict.patch"
command = "scripts/two_lane_bench.sh"
says = "two lane bench: FAIL"

[[fault]]
name = "views_both_corners"
build = "env FLOW_OUT=build/latur_sc openroad -no_init -no_splash -exit tests/faults/views_both_corners.tcl"
command = "scripts/check_views.py build/latur_sc/views"
says = "is over 0.8 of SS"
needs = ["build/latur_sc/final.odb", "build/latur_sc/final.spef"]

# Committed hand-off views, equal to the ones that the flow's views stage builds
[[rebuilt]]
committed = "views/latur_sc.lef"
built = "build/latur_sc/views/latur_sc.lef"

[[rebuilt]]
committed = "views/latur_sc_*.lib"
built = "build/latur_sc/views/latur_sc_*.lib"

# Power over the workload's traffic, fed at the chip's M8 crossings (signoff/latur_sc.sources.toml), at the slow corner
# of the specification. The fast corner is a run of its own: -D power_corner=FF --only power,ir with its own --out.
[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
