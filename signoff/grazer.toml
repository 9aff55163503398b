include = "signoff/grazer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/grazer/1_synth.v"
def = "build/grazer/6_final.def"
gds = "build/grazer/6_final.gds"

# MODES
[[mode]]
name = "func_aged"
sdc = ["flow/grazer.sdc"]
vars = { SIGNOFF_MODE = "func_aged" }

[[mode]]
name = "func_fresh"
sdc = ["flow/grazer.sdc"]
vars = { SIGNOFF_MODE = "func_fresh" }

[[mode]]
name = "shift_aged"
sdc = ["flow/grazer.sdc"]
vars = { SIGNOFF_MODE = "shift_aged" }

[[mode]]
name = "shift_fresh"
sdc = ["flow/grazer.sdc"]
vars = { SIGNOFF_MODE = "shift_fresh" }

# TEST PORTS IN THE FUNCTIONAL MODES
# The scan ports keep the tester's budget of 40% of their clock's period in the
# functional modes too, where scan_en holds them out of the flops' paths.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_aged", "func_fresh"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
