// Edge 7: hit and victim choice, the walker's invalidations and claims, new ages.
// The op one ahead sits in our own output register. When it is in our set, our
// edge-6 view is the set as it was before that op, so we patch in what it
// changed: the way it filled or invalidated, its dirty bits and its whole age
// vector. Victims are chosen both below and at the tag's limit, so the limit
// compare, which needs the count change of the op one ahead, only drives the
// last mux.
module ptm_bank_select
  import ptm_pkg::*;
#(
  parameter int LEVELS = 2**AGE_W - 1
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            compare_valid,
  input  logic                            compare_lookup,
  input  logic                            compare_write,
  input  logic                            compare_walk,
  input  logic                            compare_reissue,
  input  logic                            compare_last,
  input  logic                            compare_count,
  input  logic                            compare_error_read,
  input  logic                            compare_inject,
  input  logic [SET_W-1:0]                compare_set,
  input  logic [ATAG_W-1:0]               compare_atag,
  input  logic [SRC_W-1:0]                compare_src,
  input  logic [TAG_W-1:0]                compare_tag,
  input  logic [NUM_WAYS-1:0]             compare_mask,
  input  logic [NUM_WAYS-1:0][WAY_W-1:0]  compare_entry,
  input  logic [NUM_WAYS-1:0]             compare_good,
  input  logic [NUM_WAYS-1:0]             compare_present,
  input  logic [NUM_WAYS-1:0]             compare_dirty,
  input  logic [NUM_WAYS-1:0]             compare_own,
  input  logic [NUM_WAYS-1:0]             compare_hit,
  input  logic [NUM_WAYS-1:0]             compare_retired,
  input  logic [NUM_WAYS-1:0][LEVELS-1:0] compare_age,
  input  logic                            compare_after_prev,
  input  logic                            compare_prev_line,
  input  logic                            compare_prev_tag,
  input  logic                            compare_prev_retired,
  input  logic                            compare_limit_fewer,
  input  logic                            compare_limit_same,
  input  logic                            compare_limit_more,

  // result of the op one ahead, built from our own register
  input  logic [NUM_WAYS-1:0][WAY_W-1:0]  write_entry,

  output logic                            walk_decide,
  output logic [NUM_WAYS-1:0]             walk_found,

  output logic                            select_lookup,
  output logic                            select_write,
  output logic                            select_walk,
  output logic                            select_last,
  output logic                            select_count,
  output logic                            select_misses,
  output logic                            select_error_read,
  output logic [SET_W-1:0]                select_set,
  output logic [SRC_W-1:0]                select_src,
  output logic [TAG_W-1:0]                select_tag,
  output logic [NUM_WAYS-1:0][WAY_W-1:0]  select_entry,
  output logic [NUM_WAYS-1:0]             select_good,
  output logic [NUM_WAYS-1:0][LEVELS-1:0] select_age,
  output logic [NUM_WAYS-1:0]             select_hit,
  output logic [NUM_WAYS-1:0]             select_fill,
  output logic [NUM_WAYS-1:0]             select_clear,
  output logic [NUM_WAYS-1:0]             select_writeback,
  output logic                            select_hit_any,
  output logic                            select_alloc,
  output logic                            select_victim_valid,
  output logic [TAG_W-1:0]                select_victim_owner,
  output logic [WAY_W-1:0]                select_fill_entry,
  output logic                            select_fill_good,
  output logic                            select_tag_write,
  output logic                            select_age_write,
  output logic                            select_bad,
  output logic [3:0]                      select_bad_way
);

  localparam logic [LEVELS-1:0] FILL_AGE = LEVELS'((1 << (LEVELS - 1)) - 1);
  localparam int OWNER_LSB = 26;

  logic                            ahead;
  logic [NUM_WAYS-1:0]             fill_broken;
  logic [NUM_WAYS-1:0]             fill_intact;
  logic [NUM_WAYS-1:0]             good_now;
  logic [NUM_WAYS-1:0]             present_now;
  logic [NUM_WAYS-1:0]             own_now;
  logic [NUM_WAYS-1:0]             hit_now;
  logic [NUM_WAYS-1:0]             dirty_now;
  logic [NUM_WAYS-1:0]             retired_now;
  logic [NUM_WAYS-1:0][LEVELS-1:0] age_now;
  logic [NUM_WAYS-1:0][WAY_W-1:0]  entry_now;

  logic                            gain;
  logic                            loss;
  logic                            at_limit;

  logic [NUM_WAYS-1:0]             open_candidate;
  logic [NUM_WAYS-1:0]             limit_candidate;
  logic [NUM_WAYS-1:0]             empty_candidate;
  logic [NUM_WAYS-1:0]             first_empty;
  logic [NUM_WAYS-1:0]             open_oldest;
  logic [LEVELS:0]                 open_top;
  logic [NUM_WAYS-1:0]             limit_oldest;
  logic [LEVELS:0]                 limit_top;
  logic [NUM_WAYS-1:0]             victim;
  logic [NUM_WAYS-1:0]             chosen_candidate;
  logic [LEVELS:0]                 chosen_top;
  logic                            any_empty;
  logic                            any_candidate;
  logic                            victim_valid;
  logic [TAG_W-1:0]                victim_owner;
  logic [TAG_W-1:0]                open_owner;
  logic [TAG_W-1:0]                limit_owner;
  logic                            hit_any;
  logic                            hit_dirty;
  logic                            alloc;
  logic                            aging;
  logic [NUM_WAYS-1:0]             hit_seen;
  logic [NUM_WAYS-1:0]             fill;
  logic [NUM_WAYS-1:0][LEVELS-1:0] aged;
  logic [NUM_WAYS-1:0][LEVELS-1:0] age_next;

  logic                            set_op;
  logic [NUM_WAYS-1:0]             dirty_lines;
  logic [NUM_WAYS-1:0]             first_dirty;
  logic [NUM_WAYS-1:0]             remaining;
  logic [NUM_WAYS-1:0]             named;
  logic [NUM_WAYS-1:0]             writeback;
  logic [NUM_WAYS-1:0]             clear;
  logic                            walk_write;
  logic                            last;

  logic [NUM_WAYS-1:0]             bad;
  logic [NUM_WAYS-1:0]             first_bad;
  logic [3:0]                      bad_way;

  logic [14:0]                     fill_upper;
  logic [14:0]                     fill_lower;
  logic [WAY_W-1:0]                fill_entry;
  logic                            armed;
  logic [4:0]                      armed_bit;

  logic                            tag_write;
  logic                            state_clk;
  logic                            op_clk;

  // set after the op one ahead
  assign ahead = compare_after_prev;
  assign fill_broken = select_fill & {NUM_WAYS{~select_fill_good}};
  assign fill_intact = select_fill & {NUM_WAYS{select_fill_good}};

  always_comb begin
    if (ahead) begin
      good_now = compare_good & ~fill_broken;
      present_now = (compare_present & ~select_clear) | fill_intact;
      own_now = (compare_own & ~select_fill) | (select_fill & {NUM_WAYS{compare_prev_tag}});
      hit_now = (compare_hit & ~select_fill & ~select_clear) | (fill_intact & {NUM_WAYS{compare_prev_line}});
      dirty_now = (compare_dirty & ~select_fill) | ((select_hit | select_fill) & {NUM_WAYS{select_write}});
      retired_now = (compare_retired & ~select_fill & ~select_clear) | (fill_intact & {NUM_WAYS{compare_prev_retired}});
      age_now = select_age;
      entry_now = write_entry;
    end else begin
      good_now = compare_good;
      present_now = compare_present;
      own_now = compare_own;
      hit_now = compare_hit;
      dirty_now = compare_dirty;
      retired_now = compare_retired;
      age_now = compare_age;
      entry_now = compare_entry;
    end
  end

  // limit, with the count change of the op one ahead
  assign gain = select_alloc & compare_prev_tag;
  assign loss = select_victim_valid & (select_victim_owner == compare_tag);

  always_comb begin
    if (loss & ~gain)
      at_limit = compare_limit_fewer;
    else if (gain & ~loss)
      at_limit = compare_limit_more;
    else
      at_limit = compare_limit_same;
  end

  // victim below the limit: the lowest invalid candidate, else the oldest
  assign open_candidate = compare_mask & good_now;
  assign empty_candidate = open_candidate & ~present_now;
  assign any_empty = |empty_candidate;

  ptm_bank_first #(
    .WIDTH (NUM_WAYS)
  ) u_first_empty (
    .request (empty_candidate),
    .grant   (first_empty)
  );

  ptm_bank_oldest #(
    .LEVELS (LEVELS)
  ) u_open_oldest (
    .candidate (open_candidate),
    .age       (age_now),
    .oldest    (open_oldest),
    .top       (open_top)
  );

  // victim at the limit: the oldest of the tag's own lines
  assign limit_candidate = open_candidate & present_now & own_now;

  ptm_bank_oldest #(
    .LEVELS (LEVELS)
  ) u_limit_oldest (
    .candidate (limit_candidate),
    .age       (age_now),
    .oldest    (limit_oldest),
    .top       (limit_top)
  );

  always_comb begin
    if (at_limit) begin
      victim = limit_oldest;
      any_candidate = |limit_candidate;
      victim_valid = 1'b1;
      chosen_candidate = limit_candidate;
      chosen_top = limit_top;
    end else begin
      victim = any_empty ? first_empty : open_oldest;
      any_candidate = |open_candidate;
      victim_valid = ~any_empty;
      chosen_candidate = open_candidate;
      chosen_top = open_top;
    end
  end

  // hit or fill
  assign hit_seen = compare_lookup ? hit_now : '0;
  assign hit_any = |hit_seen;
  assign hit_dirty = |(hit_seen & dirty_now);
  assign alloc = compare_lookup & ~hit_any & any_candidate;
  assign fill = alloc ? victim : '0;
  assign aging = alloc & victim_valid;

  // Owner of a valid victim, taken from both oldest picks in parallel with the
  // victim mux, since an invalid victim's owner is never used.
  always_comb begin
    open_owner = '0;
    limit_owner = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      open_owner = open_owner | (entry_now[w][OWNER_LSB +: TAG_W] & {TAG_W{open_oldest[w]}});
      limit_owner = limit_owner | (entry_now[w][OWNER_LSB +: TAG_W] & {TAG_W{limit_oldest[w]}});
    end
  end

  assign victim_owner = at_limit ? limit_owner : open_owner;

  // Every candidate ages by 7 minus the highest age. On the thermometer code
  // that is a shift by the one-hot highest age, filling ones from below.
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      for (int k = 1; k <= LEVELS; k++) begin
        aged[w][k-1] = 1'b0;
        for (int m = 0; m <= LEVELS; m++) begin
          if (k + m <= LEVELS)
            aged[w][k-1] = aged[w][k-1] | chosen_top[m];
          else
            aged[w][k-1] = aged[w][k-1] | (chosen_top[m] & age_now[w][k+m-LEVELS-1]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (fill[w])
        age_next[w] = FILL_AGE;
      else if (hit_seen[w])
        age_next[w] = '0;
      else if (aging & chosen_candidate[w])
        age_next[w] = aged[w];
      else
        age_next[w] = age_now[w];
    end
  end

  // Walker. A set op takes every clean retiring line and the lowest dirty one,
  // and hands the other dirty ones to the walker as claims. A re-issue takes only
  // the way it names, and only if that still holds a dirty retiring line.
  assign set_op = compare_walk & ~compare_reissue;
  assign dirty_lines = retired_now & dirty_now;

  ptm_bank_first #(
    .WIDTH (NUM_WAYS)
  ) u_first_dirty (
    .request (dirty_lines),
    .grant   (first_dirty)
  );

  assign remaining = dirty_lines & ~first_dirty;
  assign named = compare_reissue ? (dirty_lines & compare_mask) : '0;
  assign writeback = (set_op ? first_dirty : '0) | named;
  assign clear = (set_op ? ((retired_now & ~dirty_now) | first_dirty) : '0) | named;
  assign last = compare_reissue ? compare_last : ~(|remaining);
  assign walk_decide = set_op;
  assign walk_found = remaining;

  // A set op clears some way exactly when it sees any retiring line, so its
  // tag write need not wait for the lowest dirty way.
  assign walk_write = set_op ? |retired_now : |named;

  // Bad parity seen by a lookup or set op. A re-issue checks only its own way,
  // and its set op has already logged the set.
  assign bad = (compare_lookup | set_op) ? ~good_now : '0;

  ptm_bank_first #(
    .WIDTH (NUM_WAYS)
  ) u_first_bad (
    .request (bad),
    .grant   (first_bad)
  );

  always_comb begin
    bad_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (first_bad[w])
        bad_way = bad_way | 4'(w);
    end
  end

  // fill entry, with an armed error inject applied after the parity
  assign fill_upper = {compare_tag, compare_write, 1'b1, compare_atag[22:15]};
  assign fill_lower = compare_atag[14:0];
  assign fill_entry = {^fill_upper, fill_upper, ^fill_lower, fill_lower} ^ (armed ? (WAY_W'(1) << armed_bit) : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      armed_bit <= '0;
    end else if (compare_inject) begin
      armed <= 1'b1;
      armed_bit <= compare_atag[4:0];
    end else if (alloc) begin
      armed <= 1'b0;
    end
  end

  assign tag_write = alloc | (compare_write & hit_any & ~hit_dirty) | walk_write;

  // edge-7 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_lookup <= 1'b0;
      select_write <= 1'b0;
      select_walk <= 1'b0;
      select_last <= 1'b0;
      select_count <= 1'b0;
      select_error_read <= 1'b0;
      select_hit <= '0;
      select_fill <= '0;
      select_clear <= '0;
      select_writeback <= '0;
      select_hit_any <= 1'b0;
      select_alloc <= 1'b0;
      select_victim_valid <= 1'b0;
      select_victim_owner <= '0;
      select_fill_good <= 1'b0;
      select_tag_write <= 1'b0;
      select_age_write <= 1'b0;
      select_bad <= 1'b0;
    end else begin
      select_lookup <= compare_lookup;
      select_write <= compare_lookup & compare_write;
      select_walk <= compare_walk;
      select_last <= compare_walk & last;
      select_count <= compare_count;
      select_error_read <= compare_error_read;
      select_hit <= hit_seen;
      select_fill <= fill;
      select_clear <= clear;
      select_writeback <= writeback;
      select_hit_any <= hit_any;
      select_alloc <= alloc;
      select_victim_valid <= alloc & victim_valid;
      select_victim_owner <= victim_owner;
      select_fill_good <= ~armed;
      select_tag_write <= tag_write;
      select_age_write <= compare_lookup & (hit_any | alloc);
      select_bad <= |bad;
    end
  end

  ptm_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    select_set <= compare_set;
    select_src <= compare_src;
    select_tag <= compare_tag;
    select_misses <= compare_atag[0];
    select_bad_way <= bad_way;
  end

  ptm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (compare_lookup | compare_walk),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    select_entry <= entry_now;
    select_good <= good_now;
    select_age <= age_next;
    select_fill_entry <= fill_entry;
  end

endmodule
