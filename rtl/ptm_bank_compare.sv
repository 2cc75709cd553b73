// Edge 6: tag compare and parity check of the 16 ways of the set just read.
// Writes that the SRAM read missed are folded in first: the op in the edge-7
// register gives the whole set, and the age history gives the ages written at the
// edge of our read (the age SRAM returns the old entry then). The op one ahead is
// still choosing its victim, so here we only note whether it is in our set and
// how its result would change our view; edge 7 applies that.
module ptm_bank_compare
  import ptm_pkg::*;
#(
  parameter int LEVELS = 2**AGE_W - 1
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // op read at the last edge
  input  logic                            issue_valid,
  input  logic                            issue_lookup,
  input  logic                            issue_write,
  input  logic                            issue_walk,
  input  logic                            issue_reissue,
  input  logic                            issue_last,
  input  logic                            issue_count,
  input  logic                            issue_error_read,
  input  logic                            issue_inject,
  input  logic [SET_W-1:0]                issue_set,
  input  logic [ATAG_W-1:0]               issue_atag,
  input  logic [SRC_W-1:0]                issue_src,
  input  logic [TAG_W-1:0]                issue_tag,
  input  logic [NUM_WAYS-1:0]             issue_mask,
  input  logic [LIMIT_W-1:0]              issue_limit,

  input  logic [NUM_WAYS-1:0][WAY_W-1:0]  tag_data,
  input  logic [63:0]                     age_data,

  // op in the edge-7 register, two ahead
  input  logic                            select_lookup,
  input  logic                            select_walk,
  input  logic [SET_W-1:0]                select_set,
  input  logic [TAG_W-1:0]                select_tag,
  input  logic                            select_alloc,
  input  logic                            select_victim_valid,
  input  logic [TAG_W-1:0]                select_victim_owner,
  input  logic [NUM_WAYS-1:0][WAY_W-1:0]  write_entry,
  input  logic [NUM_WAYS-1:0]             write_good,
  input  logic [NUM_WAYS-1:0][AGE_W-1:0]  write_age,

  // ages written at the edge of our read
  input  logic                            history_valid,
  input  logic [SET_W-1:0]                history_set,
  input  logic [NUM_WAYS-1:0][AGE_W-1:0]  history_age,

  input  logic [NUM_TAGS-1:0]             retiring,
  input  logic [LINE_COUNT_W-1:0]         line_count,

  output logic                            compare_valid,
  output logic                            compare_lookup,
  output logic                            compare_write,
  output logic                            compare_walk,
  output logic                            compare_reissue,
  output logic                            compare_last,
  output logic                            compare_count,
  output logic                            compare_error_read,
  output logic                            compare_inject,
  output logic [SET_W-1:0]                compare_set,
  output logic [ATAG_W-1:0]               compare_atag,
  output logic [SRC_W-1:0]                compare_src,
  output logic [TAG_W-1:0]                compare_tag,
  output logic [NUM_WAYS-1:0]             compare_mask,
  output logic [NUM_WAYS-1:0][WAY_W-1:0]  compare_entry,
  output logic [NUM_WAYS-1:0]             compare_good,
  output logic [NUM_WAYS-1:0]             compare_present,
  output logic [NUM_WAYS-1:0]             compare_dirty,
  output logic [NUM_WAYS-1:0]             compare_own,
  output logic [NUM_WAYS-1:0]             compare_hit,
  output logic [NUM_WAYS-1:0]             compare_retired,
  output logic [NUM_WAYS-1:0][LEVELS-1:0] compare_age,
  output logic                            compare_after_prev,
  output logic                            compare_prev_line,
  output logic                            compare_prev_tag,
  output logic                            compare_prev_retired,
  output logic                            compare_limit_fewer,
  output logic                            compare_limit_same,
  output logic                            compare_limit_more
);

  localparam int OWNER_LSB = 26;
  localparam int DIRTY_BIT = 25;
  localparam int VALID_BIT = 24;
  localparam int MARGIN_W = LINE_COUNT_W + 2;
  localparam logic signed [MARGIN_W-1:0] PLUS_ONE = 1;
  localparam logic signed [MARGIN_W-1:0] ZERO = 0;
  localparam logic signed [MARGIN_W-1:0] MINUS_ONE = -1;

  logic                            issue_state;
  logic                            compare_state;
  logic                            ahead_two;
  logic                            ahead_three;
  logic [NUM_WAYS-1:0]             stored_good;
  logic [NUM_WAYS-1:0][AGE_W-1:0]  stored_age;
  logic [NUM_WAYS-1:0][WAY_W-1:0]  entry;
  logic [NUM_WAYS-1:0]             good;
  logic [NUM_WAYS-1:0][AGE_W-1:0]  age;
  logic [NUM_WAYS-1:0][LEVELS-1:0] age_level;
  logic [NUM_WAYS-1:0]             present;
  logic [NUM_WAYS-1:0]             dirty;
  logic [NUM_WAYS-1:0]             own;
  logic [NUM_WAYS-1:0]             hit;
  logic [NUM_WAYS-1:0]             retired;
  logic [2**TAG_W-1:0]             retiring_all;
  logic                            gain;
  logic                            loss;
  logic signed [MARGIN_W-1:0]      margin;
  logic                            state_clk;
  logic                            op_clk;

  assign issue_state = issue_lookup | issue_walk;
  assign compare_state = compare_lookup | compare_walk;

  // newest copy of the set
  assign ahead_two = (select_lookup | select_walk) & (select_set == issue_set);
  assign ahead_three = history_valid & (history_set == issue_set);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      stored_good[w] = ~(^tag_data[w][31:16]) & ~(^tag_data[w][15:0]);
      stored_age[w] = age_data[w*AGE_W +: AGE_W];
      if (^{age_data[NUM_WAYS*AGE_W + w], age_data[w*AGE_W +: AGE_W]})
        stored_age[w] = '1;
    end
  end

  assign entry = ahead_two ? write_entry : tag_data;
  assign good = ahead_two ? write_good : stored_good;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (ahead_two)
        age[w] = write_age[w];
      else if (ahead_three)
        age[w] = history_age[w];
      else
        age[w] = stored_age[w];
      for (int k = 1; k <= LEVELS; k++) begin
        age_level[w][k-1] = age[w] >= AGE_W'(k);
      end
    end
  end

  // way compare
  assign retiring_all = (2**TAG_W)'(retiring);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      present[w] = good[w] & entry[w][VALID_BIT];
      dirty[w] = entry[w][DIRTY_BIT];
      own[w] = entry[w][OWNER_LSB +: TAG_W] == issue_tag;
      hit[w] = present[w] & ({entry[w][23:16], entry[w][14:0]} == issue_atag);
      retired[w] = present[w] & retiring_all[entry[w][OWNER_LSB +: TAG_W]];
    end
  end

  // Line count against the limit. The count misses the changes of the two ops
  // ahead: the edge-7 op's is added here, and the flags give the three results
  // that the op one ahead can leave (one line fewer, same, one more).
  assign gain = select_alloc & (select_tag == issue_tag);
  assign loss = select_victim_valid & (select_victim_owner == issue_tag);

  always_comb begin
    margin = $signed({2'b00, line_count}) - $signed(MARGIN_W'(issue_limit));
    if (gain & ~loss)
      margin = margin + PLUS_ONE;
    if (loss & ~gain)
      margin = margin + MINUS_ONE;
  end

  // edge-6 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_lookup <= 1'b0;
      compare_write <= 1'b0;
      compare_walk <= 1'b0;
      compare_reissue <= 1'b0;
      compare_last <= 1'b0;
      compare_count <= 1'b0;
      compare_error_read <= 1'b0;
      compare_inject <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
      compare_lookup <= issue_lookup;
      compare_write <= issue_write;
      compare_walk <= issue_walk;
      compare_reissue <= issue_reissue;
      compare_last <= issue_last;
      compare_count <= issue_count;
      compare_error_read <= issue_error_read;
      compare_inject <= issue_inject;
    end
  end

  ptm_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    compare_set <= issue_set;
    compare_atag <= issue_atag;
    compare_src <= issue_src;
    compare_tag <= issue_tag;
    compare_after_prev <= compare_state & (compare_set == issue_set);
    compare_prev_line <= compare_atag == issue_atag;
    compare_prev_tag <= compare_tag == issue_tag;
    compare_prev_retired <= retiring_all[compare_tag];
    compare_limit_fewer <= margin >= PLUS_ONE;
    compare_limit_same <= margin >= ZERO;
    compare_limit_more <= margin >= MINUS_ONE;
  end

  ptm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (issue_state),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    compare_mask <= issue_mask;
    compare_entry <= entry;
    compare_good <= good;
    compare_present <= present;
    compare_dirty <= dirty;
    compare_own <= own;
    compare_hit <= hit;
    compare_retired <= retired;
    compare_age <= age_level;
  end

endmodule
