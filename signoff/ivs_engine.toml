include = "signoff/ivs_engine.limits.toml"
design = "designs/ivs_engine.json"
patience = 3

[files]
synth = "build/ivs_engine/synth.v"
def = "build/ivs_engine/final.def"
gds = "build/ivs_engine/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "lattice_slice"
lef = "build/lattice_slice/views/lattice_slice.lef"
gds = "build/lattice_slice/final.gds"
lib = { slow = "build/lattice_slice/views/lattice_slice_slow.lib", fast = "build/lattice_slice/views/lattice_slice_fast.lib", typical = "build/lattice_slice/views/lattice_slice_typical.lib" }

# The grid is fed at the accelerator's bumps: one VDD and one VSS site in each
# 50 um tile, on the M9 straps under them, at the tile's middle row. The
# 15 um strip east of the last whole tile has no bump.
[power]
sources.VDD = [
    ["M9", 38.86, 25.0], ["M9", 38.86, 75.0], ["M9", 38.86, 125.0], ["M9", 38.86, 175.0], ["M9", 38.86, 216.2],
    ["M9", 88.86, 25.0], ["M9", 88.86, 75.0], ["M9", 88.86, 125.0], ["M9", 88.86, 175.0], ["M9", 88.86, 216.2],
    ["M9", 138.86, 25.0], ["M9", 138.86, 75.0], ["M9", 138.86, 125.0], ["M9", 138.86, 175.0], ["M9", 138.86, 216.2],
    ["M9", 188.86, 25.0], ["M9", 188.86, 75.0], ["M9", 188.86, 125.0], ["M9", 188.86, 175.0], ["M9", 188.86, 216.2],
    ["M9", 238.86, 25.0], ["M9", 238.86, 75.0], ["M9", 238.86, 125.0], ["M9", 238.86, 175.0], ["M9", 238.86, 216.2],
    ["M9", 288.86, 25.0], ["M9", 288.86, 75.0], ["M9", 288.86, 125.0], ["M9", 288.86, 175.0], ["M9", 288.86, 216.2],
    ["M9", 338.86, 25.0], ["M9", 338.86, 75.0], ["M9", 338.86, 125.0], ["M9", 338.86, 175.0], ["M9", 338.86, 216.2],
    ["M9", 388.86, 25.0], ["M9", 388.86, 75.0], ["M9", 388.86, 125.0], ["M9", 388.86, 175.0], ["M9", 388.86, 216.2],
    ["M9", 438.86, 25.0], ["M9", 438.86, 75.0], ["M9", 438.86, 125.0], ["M9", 438.86, 175.0], ["M9", 438.86, 216.2],
]
sources.VSS = [
    ["M9", 13.86, 25.0], ["M9", 13.86, 75.0], ["M9", 13.86, 125.0], ["M9", 13.86, 175.0], ["M9", 13.86, 207.0],
    ["M9", 63.86, 25.0], ["M9", 63.86, 75.0], ["M9", 63.86, 125.0], ["M9", 63.86, 175.0], ["M9", 63.86, 207.0],
    ["M9", 113.86, 25.0], ["M9", 113.86, 75.0], ["M9", 113.86, 125.0], ["M9", 113.86, 175.0], ["M9", 113.86, 207.0],
    ["M9", 163.86, 25.0], ["M9", 163.86, 75.0], ["M9", 163.86, 125.0], ["M9", 163.86, 175.0], ["M9", 163.86, 207.0],
    ["M9", 213.86, 25.0], ["M9", 213.86, 75.0], ["M9", 213.86, 125.0], ["M9", 213.86, 175.0], ["M9", 213.86, 207.0],
    ["M9", 263.86, 25.0], ["M9", 263.86, 75.0], ["M9", 263.86, 125.0], ["M9", 263.86, 175.0], ["M9", 263.86, 207.0],
    ["M9", 313.86, 25.0], ["M9", 313.86, 75.0], ["M9", 313.86, 125.0], ["M9", 313.86, 175.0], ["M9", 313.86, 207.0],
    ["M9", 363.86, 25.0], ["M9", 363.86, 75.0], ["M9", 363.86, 125.0], ["M9", 363.86, 175.0], ["M9", 363.86, 207.0],
    ["M9", 413.86, 25.0], ["M9", 413.86, 75.0], ["M9", 413.86, 125.0], ["M9", 413.86, 175.0], ["M9", 413.86, 207.0],
]

[[mode]]
name = "func"
sdc = ["constraints/ivs_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivs_engine.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass through two-flop synchronizers"

# Test ports and the shift mode, which the locked budgets leave open. The scan
# ports take a tenth of the period in the functional mode, since a chain's
# ends can lie anywhere on the die, and half the test clock in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "quote_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_pct = [0, 50]
