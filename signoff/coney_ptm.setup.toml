# Top-level sign-off settings that every configuration of the top shares:
# macros other than the bank, modes, port budgets, allowances and crossings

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

# Fields of the link formats that the block ignores or drives as zero
[[allow]]
what = "unread_input"
names = ["in0_flit[16]", "in0_flit[56]", "in0_flit[57]", "in0_flit[58]", "in0_flit[59]", "in0_flit[60]", "in0_flit[61]",
         "in1_flit[16]", "in1_flit[56]", "in1_flit[57]", "in1_flit[58]", "in1_flit[59]", "in1_flit[60]", "in1_flit[61]"]
reason = "operand bit 16, which no packet uses, and address bits 5 to 10 (the top of the line offset and the slice select), which the block ignores"

[[allow]]
what = "constant_output"
names = ["eg_data[32]", "eg_data[33]", "eg_data[34]", "eg_data[35]", "eg_data[36]"]
reason = "bits 36 to 32 of the egress response are zero by the interface specification"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_pll.lock"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "rst_n and the PLL lock assert the core reset asynchronously, and the top's two-stage synchronizer releases it on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_pll.lock"]
to = ["u_bank*.rst_n"]
reason = "each bank takes the lock-qualified reset asynchronously and releases it with its own two-stage synchronizer, which the bank's own run checks"
