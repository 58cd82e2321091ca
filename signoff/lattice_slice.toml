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

[[allow]]
what = "unread_input"
names = ["scan_mode", "trial_data[166]", "trial_data[167]", "trial_data[168]", "trial_data[169]", "trial_data[170]", "trial_data[171]", "trial_data[172]", "trial_data[173]", "trial_data[174]", "trial_data[175]", "trial_data[176]", "trial_data[177]", "trial_data[178]", "trial_data[179]", "trial_data[180]", "trial_data[181]", "trial_data[182]", "trial_data[183]", "trial_data[184]", "trial_data[185]", "trial_data[186]", "trial_data[187]", "trial_data[188]", "trial_data[189]", "trial_data[190]", "trial_data[191]"]
reason = "bits 191:166 of the trial word are reserved and written as zero; scan_mode acts at the top, whose reset synchronizers it bypasses, and the slice keeps the pin so that every slice port of the plan exists"
