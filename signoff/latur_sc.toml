include = "signoff/latur_sc.limits.toml"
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
