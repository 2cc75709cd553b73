// Responses to the head: count and error-log reads leave at edge 8 on a credit
// taken at issue, and retire completions wait as pending bits for a spare credit.
// While a completion is pending, a read issues only if a credit stays free for
// it, so a stream of reads cannot keep the completion out: at most the reads
// already issued leave ahead of it.
module ptm_bank_response
  import ptm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    rsp_credit,
  input  logic                    take,
  output logic                    free,

  input  logic [NUM_TAGS-1:0]     done,

  input  logic                    select_count,
  input  logic                    select_misses,
  input  logic                    select_error_read,
  input  logic [TAG_W-1:0]        select_tag,
  input  logic [SRC_W-1:0]        select_src,
  input  logic [LINE_COUNT_W-1:0] line_count,
  input  logic [MISS_COUNT_W-1:0] miss_count,
  input  logic [31:0]             error_log,

  output logic                    rsp_valid,
  output logic [RSP_W-1:0]        rsp_data
);

  localparam int CREDIT_W = $clog2(RSP_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [NUM_TAGS-1:0] pending;
  logic [NUM_TAGS-1:0] first_pending;
  logic [TAG_W-1:0]    done_tag;
  logic                read_result;
  logic                spare;
  logic                send_done;
  logic                word_next;
  logic [31:0]         value;
  logic [RSP_W-1:0]    word;
  logic                word_clk;

  assign free = credits > CREDIT_W'(|pending);
  assign read_result = select_count | select_error_read;
  assign spare = credits > CREDIT_W'(take);
  assign send_done = (|pending) & ~read_result & spare;

  ptm_bank_first #(
    .WIDTH (NUM_TAGS)
  ) u_first (
    .request (pending),
    .grant   (first_pending)
  );

  always_comb begin
    done_tag = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (first_pending[t])
        done_tag = done_tag | TAG_W'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_W'(RSP_CREDITS);
      pending <= '0;
    end else begin
      credits <= credits - CREDIT_W'(take) - CREDIT_W'(send_done) + CREDIT_W'(rsp_credit);
      pending <= (pending & ~(send_done ? first_pending : '0)) | done;
    end
  end

  // response word
  always_comb begin
    if (select_error_read)
      value = error_log;
    else if (select_misses)
      value = miss_count;
    else
      value = 32'(line_count);
  end

  always_comb begin
    word = '0;
    if (read_result) begin
      word[RSP_KIND_LSB +: 2] = select_error_read ? RSP_ERROR_LOG : RSP_COUNT;
      word[RSP_TAG_LSB +: TAG_W] = select_tag;
      word[RSP_SRC_LSB +: SRC_W] = select_src;
      word[RSP_VALUE_LSB +: 32] = value;
    end else begin
      word[RSP_KIND_LSB +: 2] = RSP_RETIRE_DONE;
      word[RSP_TAG_LSB +: TAG_W] = done_tag;
    end
  end

  assign word_next = read_result | send_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= word_next;
  end

  ptm_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!reset_n)
      rsp_data <= '0;
    else
      rsp_data <= word;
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

  // a credit pulse never brings the count past the response buffers
  always_ff @(posedge clk) begin
    if (reset_n && reset_acted && rsp_credit) begin
      assert (credits < CREDIT_W'(RSP_CREDITS) + CREDIT_W'(take) + CREDIT_W'(send_done));
    end
  end
`endif

endmodule
