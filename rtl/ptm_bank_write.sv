// Edge 8: the op's result goes back to the SRAMs and out on the lane. The new
// set is built from the op's forwarded copy, so a tag write rewrites whole words
// that are up to date; ways with bad parity keep the bits they were read with.
// The same result feeds the forwarding of the ops behind, and the age history
// keeps it one more cycle for the op whose age read met this write.
module ptm_bank_write
  import ptm_pkg::*;
#(
  parameter int LEVELS = 2**AGE_W - 1
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            select_lookup,
  input  logic                            select_write,
  input  logic                            select_walk,
  input  logic [SET_W-1:0]                select_set,
  input  logic [SRC_W-1:0]                select_src,
  input  logic [TAG_W-1:0]                select_tag,
  input  logic [NUM_WAYS-1:0][WAY_W-1:0]  select_entry,
  input  logic [NUM_WAYS-1:0]             select_good,
  input  logic [NUM_WAYS-1:0][LEVELS-1:0] select_age,
  input  logic [NUM_WAYS-1:0]             select_hit,
  input  logic [NUM_WAYS-1:0]             select_fill,
  input  logic [NUM_WAYS-1:0]             select_clear,
  input  logic [NUM_WAYS-1:0]             select_writeback,
  input  logic                            select_hit_any,
  input  logic                            select_alloc,
  input  logic                            select_victim_valid,
  input  logic [WAY_W-1:0]                select_fill_entry,
  input  logic                            select_fill_good,
  input  logic                            select_bad,
  input  logic [3:0]                      select_bad_way,
  input  logic                            select_error_read,

  output logic [NUM_WAYS-1:0][WAY_W-1:0]  write_entry,
  output logic [NUM_WAYS-1:0]             write_good,
  output logic [NUM_WAYS-1:0][AGE_W-1:0]  write_age,
  output logic [NUM_WAYS/4-1:0]           tag_word_write,
  output logic [63:0]                     age_write_data,

  output logic                            history_valid,
  output logic [SET_W-1:0]                history_set,
  output logic [NUM_WAYS-1:0][AGE_W-1:0]  history_age,

  output logic [31:0]                     error_log,

  output logic                            lane_valid,
  output logic [LANE_W-1:0]               lane_data
);

  localparam int PARITY_BIT = 31;
  localparam int OWNER_LSB = 26;
  localparam int DIRTY_BIT = 25;
  localparam int VALID_BIT = 24;

  logic [NUM_WAYS-1:0]  mark_dirty;
  logic [NUM_WAYS-1:0]  changed;
  logic [NUM_WAYS-1:0]  pick;
  logic [WAY_W-1:0]     picked;
  logic [3:0]           picked_way;
  logic [ATAG_W-1:0]    picked_atag;
  logic                 lane_next;
  logic [LANE_W-1:0]    lane_word;
  logic [1:0]           lane_kind;
  logic                 lane_dirty;
  logic [TAG_W-1:0]     lane_ptag;
  logic [ATAG_W-1:0]    lane_vtag;
  logic [SRC_W-1:0]     lane_src;
  logic                 error_seen;
  logic [3:0]           error_way;
  logic [SET_W-1:0]     error_set;
  logic [15:0]          error_count;
  logic                 lane_clk;
  logic                 history_clk;

  // new way entries; a single flipped bit flips the upper parity
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      mark_dirty[w] = select_hit[w] & select_write & ~select_entry[w][DIRTY_BIT];
      changed[w] = select_fill[w] | select_clear[w] | mark_dirty[w];
      write_entry[w] = select_entry[w];
      if (select_fill[w]) begin
        write_entry[w] = select_fill_entry;
      end else if (select_clear[w]) begin
        write_entry[w][VALID_BIT] = 1'b0;
        write_entry[w][PARITY_BIT] = ~select_entry[w][PARITY_BIT];
      end else if (mark_dirty[w]) begin
        write_entry[w][DIRTY_BIT] = 1'b1;
        write_entry[w][PARITY_BIT] = ~select_entry[w][PARITY_BIT];
      end
    end
  end

  assign write_good = select_good & ~(select_fill & {NUM_WAYS{~select_fill_good}});

  // only the SRAM words with a changed way are written
  always_comb begin
    for (int k = 0; k < NUM_WAYS / 4; k++) begin
      tag_word_write[k] = |changed[4*k +: 4];
    end
  end

  // ages back to binary with even parity
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      write_age[w] = '0;
      for (int k = 0; k < LEVELS; k++) begin
        if (select_age[w][k])
          write_age[w] = AGE_W'(k + 1);
      end
      age_write_data[w*AGE_W +: AGE_W] = write_age[w];
      age_write_data[NUM_WAYS*AGE_W + w] = ^write_age[w];
    end
  end

  // way named by the lane word: hit, victim or writeback
  assign pick = select_hit | select_fill | select_writeback;

  always_comb begin
    picked = '0;
    picked_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      picked = picked | (select_entry[w] & {WAY_W{pick[w]}});
      picked_way = picked_way | (4'(w) & {4{pick[w]}});
    end
  end

  assign picked_atag = {picked[23:16], picked[14:0]};

  // lane word
  assign lane_next = select_lookup | (|select_writeback);
  assign lane_kind = select_walk ? LANE_WRITEBACK : (select_write ? LANE_WRITE : LANE_READ);
  assign lane_dirty = select_walk | (select_hit_any & picked[DIRTY_BIT]) | (select_victim_valid & picked[DIRTY_BIT]);
  assign lane_ptag = (select_hit_any | select_walk) ? picked[OWNER_LSB +: TAG_W] : select_tag;
  assign lane_vtag = (select_victim_valid | select_walk) ? picked_atag : '0;
  assign lane_src = select_walk ? '0 : select_src;

  always_comb begin
    lane_word = '0;
    lane_word[LANE_KIND_LSB +: 2] = lane_kind;
    lane_word[LANE_ALLOC_BIT] = select_alloc;
    lane_word[LANE_HIT_BIT] = select_hit_any;
    lane_word[LANE_DIRTY_BIT] = lane_dirty;
    lane_word[LANE_WAY_LSB +: 4] = picked_way;
    lane_word[LANE_SET_LSB +: SET_W] = select_set;
    lane_word[LANE_PTAG_LSB +: TAG_W] = lane_ptag;
    lane_word[LANE_VTAG_LSB +: ATAG_W] = lane_vtag;
    lane_word[LANE_SRC_LSB +: SRC_W] = lane_src;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= lane_next;
  end

  ptm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!reset_n)
      lane_data <= '0;
    else
      lane_data <= lane_word;
  end

  // age history
  always_ff @(posedge clk) begin
    if (!reset_n)
      history_valid <= 1'b0;
    else
      history_valid <= select_lookup | select_walk;
  end

  ptm_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (select_lookup | select_walk),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_set <= select_set;
    history_age <= write_age;
  end

  // error log: the first bad way seen, and a saturating count of ops that saw one.
  // An error read takes the log at this edge and empties it, so the op behind
  // it in ingress order, one edge later, starts a new log. A read and an op
  // that found a bad way never stand in this stage together.
  always_ff @(posedge clk) begin
    if (!reset_n || select_error_read) begin
      error_seen <= 1'b0;
      error_way <= '0;
      error_set <= '0;
      error_count <= '0;
    end else if (select_bad) begin
      if (!error_seen) begin
        error_seen <= 1'b1;
        error_way <= select_bad_way;
        error_set <= select_set;
      end
      if (error_count != '1)
        error_count <= error_count + 1'b1;
    end
  end

  assign error_log = {error_seen, error_way, error_set, 3'b000, error_count};

endmodule
