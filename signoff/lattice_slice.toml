include = "signoff/lattice_slice.limits.toml"
design = "designs/lattice_slice.json"

[files]
synth = "build/lattice_slice/synth.v"
def = "build/lattice_slice/final.def"
gds = "build/lattice_slice/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lattice_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lattice_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Port budgets of the registered boundary: the top takes 60% of the period
# and the slice 40% (Slice port budgets, in the documents).
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
input_pct = [0, 60]
output_pct = [0, 60]
