# Tag bank sign-off settings that every configuration of the bank shares:
# macros, modes, port budgets, allowances and crossings

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64_model.sv"]

# The PLL stands in the bench's rest of the RTL, which runs the bank where it sits in the top
[[macro]]
name = "ptm_pll"
lef = "views/ptm_pll.lef"
lib = { slow = "views/ptm_pll_ss.lib", typical = "views/ptm_pll_tt.lib", fast = "views/ptm_pll_ff.lib" }
model = ["views/ptm_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ptm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptm_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets: the bank's share of each cycle, as derived in its constraints
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rq0_*", "rq1_*", "rsp_credit"]
modes = ["func", "shift"]
input_ns = [0.03, 0.6]

[[timing.port]]
name = ["rq_release", "rsp_valid", "rsp_data*", "init_done"]
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["lane_credit"]
modes = ["func", "shift"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = ["lane_valid", "lane_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.03, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.03, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's scan interface carries test_mode, but no test-only logic inside the bank reads it"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "the lock-qualified reset from the top asserts asynchronously and is released by the bank's own synchronizer"
