// Issue: one op per cycle enters the pipeline from the queue head or the retire
// walker, and its set goes to the SRAM read ports at this edge, except at the edge
// of a tag write. A set op takes any cycle the head cannot use and goes first after
// three head issues since the last set op, once the set op before it has decided
// and the pointer has moved. Re-issues of claimed ways go first whenever the issue
// is free, carry their way in the mask field and leave the head count alone.
// Retires leave the queue at the head without taking a slot.
module ptm_bank_issue
  import ptm_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic [RQ_W-1:0]     head_data,
  output logic                pop,
  output logic                rq_release,

  input  logic                init_busy,
  input  logic                tag_write,
  input  logic                compare_walk,
  input  logic                compare_reissue,
  input  logic                walk_active,
  input  logic [SET_W-1:0]    walk_set,
  input  logic                claim_held,
  input  logic [NUM_WAYS-1:0] claim_way,
  input  logic                claim_last,
  input  logic                walk_refund,
  input  logic                lane_credit,
  input  logic                response_free,
  output logic                response_take,
  output logic                retire,
  output logic [TAG_W-1:0]    retire_tag,

  output logic                read_enable,
  output logic [SET_W-1:0]    read_set,
  output logic                reissue,

  output logic                issue_valid,
  output logic                issue_lookup,
  output logic                issue_write,
  output logic                issue_walk,
  output logic                issue_reissue,
  output logic                issue_last,
  output logic                issue_count,
  output logic                issue_error_read,
  output logic                issue_inject,
  output logic [SET_W-1:0]    issue_set,
  output logic [ATAG_W-1:0]   issue_atag,
  output logic [SRC_W-1:0]    issue_src,
  output logic [TAG_W-1:0]    issue_tag,
  output logic [NUM_WAYS-1:0] issue_mask,
  output logic [LIMIT_W-1:0]  issue_limit
);

  localparam int LANE_COUNT_W = $clog2(LANE_CREDITS + 1);

  logic [2:0]              head_op;
  logic [SET_W-1:0]        head_set;
  logic                    head_lookup;
  logic                    head_read;
  logic                    head_inject;
  logic                    head_retire;
  logic                    head_ready;
  logic                    head_issue;
  logic                    head_drop;
  logic                    open;
  logic                    lane_free;
  logic                    set_op_busy;
  logic                    set_op_ready;
  logic                    set_op_issue;
  logic                    walk_issue;
  logic [1:0]              head_streak;
  logic [LANE_COUNT_W-1:0] lane_credits;
  logic                    issue_clk;

  // head decode
  assign head_op = head_data[RQ_OP_LSB +: 3];
  assign head_set = head_data[RQ_SET_LSB +: SET_W];
  assign head_lookup = (head_op == RQ_READ) | (head_op == RQ_WRITE);
  assign head_read = (head_op == RQ_COUNT_READ) | (head_op == RQ_ERROR_READ);
  assign head_inject = head_op == RQ_ERROR_INJECT;
  assign head_retire = head_op == RQ_RETIRE;

  // slot choice
  assign open = ~init_busy & ~tag_write;
  assign lane_free = lane_credits != '0;
  assign head_ready = head_valid & open & ((head_lookup & lane_free) | (head_read & response_free) | head_inject);
  assign set_op_busy = (issue_walk & ~issue_reissue) | (compare_walk & ~compare_reissue);
  assign set_op_ready = walk_active & ~set_op_busy & ~claim_held & open & lane_free;
  assign set_op_issue = set_op_ready & ((head_streak == 2'd3) | ~head_ready);
  assign reissue = claim_held & open & lane_free;
  assign walk_issue = set_op_issue | reissue;
  assign head_issue = head_ready & ~walk_issue;
  assign head_drop = head_valid & ~init_busy & ~head_lookup & ~head_read & ~head_inject;
  assign pop = head_issue | head_drop;
  assign retire = head_drop & head_retire;
  assign retire_tag = head_data[RQ_PTAG_LSB +: TAG_W];
  assign response_take = head_issue & head_read;

  // SRAM read of the issued set
  assign read_enable = walk_issue | (head_issue & head_lookup);
  assign read_set = walk_issue ? walk_set : head_set;

  // Head issues since the last set op. Re-issues leave the count alone, so they
  // come on top of the walker's one slot in four.
  always_ff @(posedge clk) begin
    if (!reset_n)
      head_streak <= '0;
    else if (set_op_issue)
      head_streak <= '0;
    else if (head_issue && head_streak != 2'd3)
      head_streak <= head_streak + 1'b1;
  end

  // lane credits, taken at issue by every op that may send a lane word
  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_credits <= LANE_COUNT_W'(LANE_CREDITS);
    else
      lane_credits <= lane_credits - LANE_COUNT_W'(read_enable) + LANE_COUNT_W'(lane_credit) + LANE_COUNT_W'(walk_refund);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rq_release <= 1'b0;
    else
      rq_release <= pop;
  end

  // edge-5 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_lookup <= 1'b0;
      issue_write <= 1'b0;
      issue_walk <= 1'b0;
      issue_reissue <= 1'b0;
      issue_last <= 1'b0;
      issue_count <= 1'b0;
      issue_error_read <= 1'b0;
      issue_inject <= 1'b0;
    end else begin
      issue_valid <= head_issue | walk_issue;
      issue_lookup <= head_issue & head_lookup;
      issue_write <= head_issue & (head_op == RQ_WRITE);
      issue_walk <= walk_issue;
      issue_reissue <= reissue;
      issue_last <= reissue & claim_last;
      issue_count <= head_issue & (head_op == RQ_COUNT_READ);
      issue_error_read <= head_issue & (head_op == RQ_ERROR_READ);
      issue_inject <= head_issue & head_inject;
    end
  end

  ptm_clock_gate u_gate (
    .clk         (clk),
    .enable      (head_issue | walk_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_set <= read_set;
    issue_atag <= head_data[RQ_ATAG_LSB +: ATAG_W];
    issue_src <= head_data[RQ_SRC_LSB +: SRC_W];
    issue_tag <= head_data[RQ_PTAG_LSB +: TAG_W];
    issue_mask <= reissue ? claim_way : head_data[RQ_MASK_LSB +: NUM_WAYS];
    issue_limit <= head_data[RQ_LIMIT_LSB +: LIMIT_W];
  end

  // Checks. They judge only once a reset has acted, because from a random
  // power-up the reset synchronizer can start released.
`ifndef SYNTHESIS
  bit reset_acted;

  initial reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_acted <= 1'b1;
  end

  // a credit pulse never brings the count past the number of lane buffers
  always_ff @(posedge clk) begin
    if (reset_n && reset_acted && lane_credit) begin
      assert (lane_credits + LANE_COUNT_W'(walk_refund) < LANE_COUNT_W'(LANE_CREDITS) + LANE_COUNT_W'(read_enable));
    end
  end
`endif

endmodule
