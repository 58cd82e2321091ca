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
# ends can lie anywhere on the die, and half the test clock in shift. The reset
# pins take 30% in shift, which leaves time for the gate from a reset pin to
# quote_ready and apb_pready.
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
input_pct = [0, 30]

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset pins bypass their synchronizers and act as synchronous resets of the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_ack_q", "u_config_sync.config_request_q", "u_config_sync.configured_q", "u_config_sync.fetch_q", "u_config_sync.snapshot_ack_q", "u_config_sync.snapshot_request_q"]
reason = "request, acknowledge and status levels of the four-phase configuration and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.bundle_q"]
to = ["u_config_sync.core_sigma_hi", "u_config_sync.core_sigma_lo", "u_config_sync.core_tolerance"]
reason = "the configuration bundle is held stable while the request is high, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_q"]
to = ["u_apb_regs.counters_q"]
reason = "the counter snapshot is held stable while its request is high, and the APB side loads it only on the synchronized request"

[[allow]]
what = "constant_output"
names = ["result_data[103]", "result_data[104]", "result_data[105]", "result_data[106]", "result_data[107]", "result_data[108]", "result_data[109]", "result_data[110]", "result_data[111]", "result_data[112]", "result_data[113]", "result_data[114]", "result_data[115]", "result_data[116]", "result_data[117]", "result_data[118]", "result_data[119]", "result_data[120]", "result_data[121]", "result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "bits 127:103 of the result word are reserved and driven as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "quote_data[170]", "quote_data[171]", "quote_data[172]", "quote_data[173]", "quote_data[174]", "quote_data[175]", "quote_data[176]", "quote_data[177]", "quote_data[178]", "quote_data[179]", "quote_data[180]", "quote_data[181]", "quote_data[182]", "quote_data[183]", "quote_data[184]", "quote_data[185]", "quote_data[186]", "quote_data[187]", "quote_data[188]", "quote_data[189]", "quote_data[190]", "quote_data[191]", "quote_data[224]", "quote_data[225]", "quote_data[226]", "quote_data[227]", "quote_data[228]", "quote_data[229]", "quote_data[230]", "quote_data[231]", "quote_data[232]", "quote_data[233]", "quote_data[234]", "quote_data[235]", "quote_data[236]", "quote_data[237]", "quote_data[238]", "quote_data[239]", "quote_data[240]", "quote_data[241]", "quote_data[242]", "quote_data[243]", "quote_data[244]", "quote_data[245]", "quote_data[246]", "quote_data[247]", "quote_data[248]", "quote_data[249]", "quote_data[250]", "quote_data[251]", "quote_data[252]", "quote_data[253]", "quote_data[254]", "quote_data[255]"]
reason = "APB addresses are word addresses, so bits 1:0 are ignored; bits 191:170 and 255:224 of the quote word are reserved and ignored"
