# Faults planted in a copy of the RTL, each one a mend or a behaviour that
# the bench must hold. Every edit is checked with grep, so a command that no
# longer matches the RTL fails its build instead of planting nothing.

# Retire completions: reads take a response credit whenever one is free, as
# before the mend, so a stream of count or error reads keeps a completion out
[[fault]]
name = "retire_completion_starved"
build = '''sed -i "s/^  assign free = credits > CREDIT_W'(|pending);/  assign free = credits != '0;/" rtl/ptm_bank_response.sv && grep -q "^  assign free = credits != '0;" rtl/ptm_bank_response.sv'''
fails = "bench"

# Error log cleared by ERROR_READ
# The read leaves the log alone, as in release 1.1
[[fault]]
name = "error_log_clear_left_out"
build = '''sed -i "s/if (!reset_n || select_error_read) begin/if (!reset_n) begin/" rtl/ptm_bank_write.sv && ! grep -q "|| select_error_read" rtl/ptm_bank_write.sv'''
fails = "bench"

# The clear comes one stage early, from the read's compare stage, so it loses the error of
# the lookup just ahead of the read
[[fault]]
name = "error_log_clear_one_stage_early"
build = '''sed -i "s/\.select_error_read   (select_error_read),/.select_error_read   (compare_error_read),/" rtl/ptm_bank.sv && grep -q "\.select_error_read   (compare_error_read)," rtl/ptm_bank.sv'''
fails = "bench"

# The clear comes one edge late, so it erases the error of the op just behind the read
[[fault]]
name = "error_log_clear_one_stage_late"
build = '''sed -i -e "s/if (!reset_n || select_error_read) begin/if (!reset_n || error_read_late) begin/" -e "/^  logic \[15:0\]          error_count;/a\  logic                 error_read_late;\n  always_ff @(posedge clk) error_read_late <= select_error_read;" rtl/ptm_bank_write.sv && grep -q "if (!reset_n || error_read_late) begin" rtl/ptm_bank_write.sv && grep -q "error_read_late <= select_error_read;" rtl/ptm_bank_write.sv'''
fails = "bench"

# The read clears only the count: bit 31 and the first error's way and set stay
[[fault]]
name = "error_log_clear_count_only"
build = '''sed -i -e "s/if (!reset_n || select_error_read) begin/if (!reset_n) begin/" -e "s/^    end else if (select_bad) begin/    end else if (select_error_read) begin\n      error_count <= '0;\n    end else if (select_bad) begin/" rtl/ptm_bank_write.sv && grep -q "end else if (select_error_read) begin" rtl/ptm_bank_write.sv'''
fails = "bench"

# A saturated count survives the read
[[fault]]
name = "error_log_saturated_count_kept"
build = '''sed -i "s/^      error_count <= '0;/      error_count <= reset_n \&\& error_count == '1 ? error_count : '0;/" rtl/ptm_bank_write.sv && grep -q "error_count <= reset_n && error_count == '1 ? error_count : '0;" rtl/ptm_bank_write.sv'''
fails = "bench"

# A count read clears the error log too
[[fault]]
name = "error_log_clear_on_count_read"
build = '''sed -i "s/\.select_error_read   (select_error_read),/.select_error_read   (select_error_read | select_count),/" rtl/ptm_bank.sv && grep -q "(select_error_read | select_count)," rtl/ptm_bank.sv'''
fails = "bench"

# An error read of any bank clears every bank's log: each bank exports its read and takes
# the OR of all eight through two new ports that the top wires up
[[fault]]
name = "error_log_clear_every_bank"
build = '''sed -i -e "s/^  input  logic              rsp_credit,/  input  logic              rsp_credit,\n  output logic              error_read_out,\n  input  logic              error_read_all,/" -e "s/\.select_error_read   (select_error_read),/.select_error_read   (select_error_read | error_read_all),/" -e "s/^endmodule/  assign error_read_out = select_error_read;\nendmodule/" rtl/ptm_bank.sv && sed -i -e "s/^  assign scan_out\[7:0\] = '0;/  assign scan_out[7:0] = '0;\n  logic [NUM_BANKS-1:0] bank_error_read;/" -e "s/^    \.init_done   (init_done\[\([0-7]\)\])/    .error_read_out (bank_error_read[\1]),\n    .error_read_all (|bank_error_read),\n    .init_done   (init_done[\1])/" rtl/coney_ptm.sv && grep -q "(select_error_read | error_read_all)," rtl/ptm_bank.sv && test "$(grep -c "error_read_all (|bank_error_read)" rtl/coney_ptm.sv)" = 8'''
fails = "bench"
