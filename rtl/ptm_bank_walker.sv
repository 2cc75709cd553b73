// Retire walker: per tag a retiring bit, a started bit and a start set, and a set
// pointer that walks all 256 sets while any tag is retiring. Each set gets one set
// op, and the first set op whose edge-6 test finds a tag retiring and not started
// records its set as that tag's start. The other dirty retiring ways that a set op
// finds become claims, which are re-issued lowest first, and the pointer moves at
// the set op's decision when it claimed nothing or else at the last re-issue. A
// started tag is done when the pointer moves onto its start, but its bits clear and
// its completion leaves only at the edge 8 of that last op, with its writes.
module ptm_bank_walker
  import ptm_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                retire,
  input  logic [TAG_W-1:0]    retire_tag,

  input  logic                test,
  input  logic                decide,
  input  logic [NUM_WAYS-1:0] found,
  input  logic                reissue,
  input  logic                set_end,

  output logic [NUM_TAGS-1:0] retiring,
  output logic                active,
  output logic [SET_W-1:0]    set,
  output logic                claim_held,
  output logic [NUM_WAYS-1:0] claim_way,
  output logic                claim_last,
  output logic [NUM_TAGS-1:0] done
);

  logic [NUM_WAYS-1:0] claims;
  logic [NUM_TAGS-1:0] started;
  logic [SET_W-1:0]    start [NUM_TAGS];
  logic [NUM_TAGS-1:0] ending;
  logic [NUM_TAGS-1:0] joins;
  logic [NUM_TAGS-1:0] recording;
  logic [NUM_TAGS-1:0] finish;
  logic [NUM_TAGS-1:0] clearing;
  logic                advance;
  logic                moved;
  logic [SET_W-1:0]    set_next;

  assign active = |retiring;

  // claims, lowest first
  ptm_bank_first #(
    .WIDTH (NUM_WAYS)
  ) u_first_claim (
    .request (claims),
    .grant   (claim_way)
  );

  assign claim_held = |claims;
  assign claim_last = ~(|(claims & ~claim_way));

  // pointer
  assign advance = (decide & ~(|found)) | (reissue & claim_last);
  assign set_next = set + 1'b1;

  // Tags whose start the pointer has just moved onto are done. We test them one
  // edge after the move, to keep the test off the set op's edge-7 path, and no
  // start can be recorded at that edge. They stay in ending until the edge 8 of
  // the set's last op, so that every op issued before then still sees them.
  assign clearing = set_end ? (ending | finish) : '0;

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      joins[t] = retire & (retire_tag == TAG_W'(t));
      recording[t] = test & retiring[t] & ~started[t];
      finish[t] = moved & started[t] & (start[t] == set);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retiring <= '0;
      started <= '0;
      ending <= '0;
      done <= '0;
      claims <= '0;
      moved <= 1'b0;
      set <= '0;
    end else begin
      retiring <= (retiring & ~clearing) | joins;
      started <= (started & ~clearing) | recording;
      ending <= (ending | finish) & ~clearing;
      done <= clearing;
      if (decide)
        claims <= found;
      else if (reissue)
        claims <= claims & ~claim_way;
      moved <= advance;
      if (advance)
        set <= set_next;
    end
  end

  // Start sets are read only under their started bits. The set op under test
  // read the pointer's set, since the pointer moves only at its decision.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (recording[t])
        start[t] <= set;
    end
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

  // a set op decides only once the claims of the set before are all re-issued
  always_ff @(posedge clk) begin
    if (reset_n && reset_acted && decide) begin
      assert (!claim_held && !reissue);
    end
  end

  // no start is recorded at the edge of the done test
  always_ff @(posedge clk) begin
    if (reset_n && reset_acted && moved) begin
      assert (recording == '0);
    end
  end
`endif

endmodule
