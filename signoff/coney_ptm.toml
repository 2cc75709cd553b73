# Sign-off of the top level: head, spine and south strip, eight banks and the PLL
include = ["signoff/coney_ptm.limits.toml", "power/coney_ptm.sources.toml"]
design = "designs/coney_ptm.json"

[files]
synth = "build/coney_ptm/synth.v"
def = "build/coney_ptm/final.def"
gds = "build/coney_ptm/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64_model.sv"]

[[macro]]
name = "ptm_pll"
lef = "views/ptm_pll.lef"
lib = { slow = "views/ptm_pll_ss.lib", typical = "views/ptm_pll_tt.lib", fast = "views/ptm_pll_ff.lib" }
model = ["views/ptm_pll_model.sv"]

[[macro]]
name = "ptm_bank"
lef = "build/ptm_bank/ptm_bank.lef"
gds = "build/ptm_bank/final.gds"
lib = { slow = "build/ptm_bank/ptm_bank_ss.lib", typical = "build/ptm_bank/ptm_bank_tt.lib", fast = "build/ptm_bank/ptm_bank_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/coney_ptm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coney_ptm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan budgets, and the functional ports in shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["in0_*", "in1_*", "eg_*", "lane*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The PLL's straps, timed on the reference clock
[[timing.port]]
name = ["pll_mult*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
