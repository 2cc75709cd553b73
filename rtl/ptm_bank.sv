// Tag bank: 256 sets of 16 ways, one lookup per cycle through a five-stage
// pipeline (queue, issue, compare, select, write), a retire walker that shares
// the pipeline, and per-tag line and miss counts. Every access to the tag and age
// SRAMs goes through the one pipeline, and writes that a read missed are
// forwarded, so each op sees the effect of every op before it.
module ptm_bank
  import ptm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              rq0_valid,
  input  logic [RQ_W-1:0]   rq0_data,
  input  logic              rq1_valid,
  input  logic [RQ_W-1:0]   rq1_data,
  output logic              rq_release,

  output logic              lane_valid,
  output logic [LANE_W-1:0] lane_data,
  input  logic              lane_credit,

  output logic              rsp_valid,
  output logic [RSP_W-1:0]  rsp_data,
  input  logic              rsp_credit,
  output logic              init_done
);

  localparam int LEVELS = 2**AGE_W - 1;
  localparam int WORDS = NUM_WAYS / 4;

  logic                            reset_n;

  logic                            init_busy;
  logic [SET_W-1:0]                init_set;
  logic                            init_age_write;

  logic                            head_valid;
  logic [RQ_W-1:0]                 head_data;
  logic                            pop;
  logic                            read_enable;
  logic [SET_W-1:0]                read_set;
  logic                            response_free;
  logic                            response_take;
  logic                            retire;
  logic [TAG_W-1:0]                retire_tag;

  logic [NUM_TAGS-1:0]             retiring;
  logic                            walk_active;
  logic [SET_W-1:0]                walk_set;
  logic                            claim_held;
  logic [NUM_WAYS-1:0]             claim_way;
  logic                            claim_last;
  logic                            reissue;
  logic [NUM_TAGS-1:0]             walk_done;
  logic                            walk_decide;
  logic [NUM_WAYS-1:0]             walk_found;

  logic                            issue_valid;
  logic                            issue_lookup;
  logic                            issue_write;
  logic                            issue_walk;
  logic                            issue_reissue;
  logic                            issue_last;
  logic                            issue_count;
  logic                            issue_error_read;
  logic                            issue_inject;
  logic [SET_W-1:0]                issue_set;
  logic [ATAG_W-1:0]               issue_atag;
  logic [SRC_W-1:0]                issue_src;
  logic [TAG_W-1:0]                issue_tag;
  logic [NUM_WAYS-1:0]             issue_mask;
  logic [LIMIT_W-1:0]              issue_limit;

  logic [WORDS-1:0]                tag_enable;
  logic [WORDS-1:0]                tag_write;
  logic [WORDS-1:0][SET_W-1:0]     tag_address;
  logic [WORDS-1:0][127:0]         tag_write_data;
  logic [WORDS-1:0][127:0]         tag_read;
  logic [NUM_WAYS-1:0][WAY_W-1:0]  tag_data;
  logic [1:0]                      age_read_enable;
  logic [1:0]                      age_write;
  logic [6:0]                      age_write_address;
  logic [63:0]                     age_write_word;
  logic [1:0][63:0]                age_read;
  logic [63:0]                     age_data;

  logic                            compare_valid;
  logic                            compare_lookup;
  logic                            compare_write;
  logic                            compare_walk;
  logic                            compare_reissue;
  logic                            compare_last;
  logic                            compare_count;
  logic                            compare_error_read;
  logic                            compare_inject;
  logic [SET_W-1:0]                compare_set;
  logic [ATAG_W-1:0]               compare_atag;
  logic [SRC_W-1:0]                compare_src;
  logic [TAG_W-1:0]                compare_tag;
  logic [NUM_WAYS-1:0]             compare_mask;
  logic [NUM_WAYS-1:0][WAY_W-1:0]  compare_entry;
  logic [NUM_WAYS-1:0]             compare_good;
  logic [NUM_WAYS-1:0]             compare_present;
  logic [NUM_WAYS-1:0]             compare_dirty;
  logic [NUM_WAYS-1:0]             compare_own;
  logic [NUM_WAYS-1:0]             compare_hit;
  logic [NUM_WAYS-1:0]             compare_retired;
  logic [NUM_WAYS-1:0][LEVELS-1:0] compare_age;
  logic                            compare_after_prev;
  logic                            compare_prev_line;
  logic                            compare_prev_tag;
  logic                            compare_prev_retired;
  logic                            compare_limit_fewer;
  logic                            compare_limit_same;
  logic                            compare_limit_more;

  logic                            select_lookup;
  logic                            select_write;
  logic                            select_walk;
  logic                            select_last;
  logic                            select_count;
  logic                            select_misses;
  logic                            select_error_read;
  logic [SET_W-1:0]                select_set;
  logic [SRC_W-1:0]                select_src;
  logic [TAG_W-1:0]                select_tag;
  logic [NUM_WAYS-1:0][WAY_W-1:0]  select_entry;
  logic [NUM_WAYS-1:0]             select_good;
  logic [NUM_WAYS-1:0][LEVELS-1:0] select_age;
  logic [NUM_WAYS-1:0]             select_hit;
  logic [NUM_WAYS-1:0]             select_fill;
  logic [NUM_WAYS-1:0]             select_clear;
  logic [NUM_WAYS-1:0]             select_writeback;
  logic                            select_hit_any;
  logic                            select_alloc;
  logic                            select_victim_valid;
  logic [TAG_W-1:0]                select_victim_owner;
  logic [WAY_W-1:0]                select_fill_entry;
  logic                            select_fill_good;
  logic                            select_tag_write;
  logic                            select_age_write;
  logic                            select_bad;
  logic [3:0]                      select_bad_way;

  logic [NUM_WAYS-1:0][WAY_W-1:0]  write_entry;
  logic [NUM_WAYS-1:0]             write_good;
  logic [NUM_WAYS-1:0][AGE_W-1:0]  write_age;
  logic [WORDS-1:0]                tag_word_write;
  logic [63:0]                     age_write_data;
  logic                            history_valid;
  logic [SET_W-1:0]                history_set;
  logic [NUM_WAYS-1:0][AGE_W-1:0]  history_age;
  logic [31:0]                     error_log;

  logic [LINE_COUNT_W-1:0]         limit_count;
  logic [LINE_COUNT_W-1:0]         line_count;
  logic [MISS_COUNT_W-1:0]         miss_count;

  logic                            unused_test;

  // scan is stitched after placement
  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_in};

  ptm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  ptm_bank_init u_init (
    .clk       (clk),
    .reset_n   (reset_n),
    .busy      (init_busy),
    .set       (init_set),
    .age_write (init_age_write),
    .done      (init_done)
  );

  // edge 4
  ptm_bank_queue u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .rq0_valid  (rq0_valid),
    .rq0_data   (rq0_data),
    .rq1_valid  (rq1_valid),
    .rq1_data   (rq1_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // edge 5
  ptm_bank_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .rq_release       (rq_release),
    .init_busy        (init_busy),
    .tag_write        (select_tag_write),
    .compare_walk     (compare_walk),
    .compare_reissue  (compare_reissue),
    .walk_active      (walk_active),
    .walk_set         (walk_set),
    .claim_held       (claim_held),
    .claim_way        (claim_way),
    .claim_last       (claim_last),
    .walk_refund      (select_walk & ~(|select_writeback)),
    .lane_credit      (lane_credit),
    .response_free    (response_free),
    .response_take    (response_take),
    .retire           (retire),
    .retire_tag       (retire_tag),
    .read_enable      (read_enable),
    .read_set         (read_set),
    .reissue          (reissue),
    .issue_valid      (issue_valid),
    .issue_lookup     (issue_lookup),
    .issue_write      (issue_write),
    .issue_walk       (issue_walk),
    .issue_reissue    (issue_reissue),
    .issue_last       (issue_last),
    .issue_count      (issue_count),
    .issue_error_read (issue_error_read),
    .issue_inject     (issue_inject),
    .issue_set        (issue_set),
    .issue_atag       (issue_atag),
    .issue_src        (issue_src),
    .issue_tag        (issue_tag),
    .issue_mask       (issue_mask),
    .issue_limit      (issue_limit)
  );

  // A set op in the issue register meets its edge-6 test at the next edge, and
  // the op in the edge-7 register that ends its set writes at the next edge.
  ptm_bank_walker u_walker (
    .clk        (clk),
    .reset_n    (reset_n),
    .retire     (retire),
    .retire_tag (retire_tag),
    .test       (issue_walk & ~issue_reissue),
    .decide     (walk_decide),
    .found      (walk_found),
    .reissue    (reissue),
    .set_end    (select_last),
    .retiring   (retiring),
    .active     (walk_active),
    .set        (walk_set),
    .claim_held (claim_held),
    .claim_way  (claim_way),
    .claim_last (claim_last),
    .done       (walk_done)
  );

  // Tag SRAMs: ways 4k to 4k+3 in SRAM k. A tag write from the edge-7 register
  // holds the port at its edge, where issue is blocked.
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      tag_write[k] = init_busy | tag_word_write[k];
      tag_enable[k] = tag_write[k] | read_enable;
      tag_address[k] = init_busy ? init_set : (select_tag_write ? select_set : read_set);
      tag_write_data[k] = init_busy ? '0 : write_entry[4*k +: 4];
      tag_data[4*k +: 4] = tag_read[k];
    end
  end

  ptm_tag_sram u_tag_sram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read[0])
  );

  ptm_tag_sram u_tag_sram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read[1])
  );

  ptm_tag_sram u_tag_sram2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address[2]),
    .write_data (tag_write_data[2]),
    .read_data  (tag_read[2])
  );

  ptm_tag_sram u_tag_sram3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address[3]),
    .write_data (tag_write_data[3]),
    .read_data  (tag_read[3])
  );

  // Age SRAMs: sets 0 to 127 in the first, 128 to 255 in the second
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      age_read_enable[j] = read_enable & (read_set[SET_W-1] == 1'(j));
      age_write[j] = init_age_write | (select_age_write & (select_set[SET_W-1] == 1'(j)));
    end
  end

  assign age_write_address = init_busy ? init_set[6:0] : select_set[6:0];
  assign age_write_word = init_busy ? '0 : age_write_data;

  ptm_age_sram u_age_sram0 (
    .clk           (clk),
    .read          (age_read_enable[0]),
    .read_address  (read_set[6:0]),
    .read_data     (age_read[0]),
    .write         (age_write[0]),
    .write_address (age_write_address),
    .write_data    (age_write_word)
  );

  ptm_age_sram u_age_sram1 (
    .clk           (clk),
    .read          (age_read_enable[1]),
    .read_address  (read_set[6:0]),
    .read_data     (age_read[1]),
    .write         (age_write[1]),
    .write_address (age_write_address),
    .write_data    (age_write_word)
  );

  assign age_data = age_read[issue_set[SET_W-1]];

  // edge 6
  ptm_bank_compare #(
    .LEVELS (LEVELS)
  ) u_compare (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_lookup         (issue_lookup),
    .issue_write          (issue_write),
    .issue_walk           (issue_walk),
    .issue_reissue        (issue_reissue),
    .issue_last           (issue_last),
    .issue_count          (issue_count),
    .issue_error_read     (issue_error_read),
    .issue_inject         (issue_inject),
    .issue_set            (issue_set),
    .issue_atag           (issue_atag),
    .issue_src            (issue_src),
    .issue_tag            (issue_tag),
    .issue_mask           (issue_mask),
    .issue_limit          (issue_limit),
    .tag_data             (tag_data),
    .age_data             (age_data),
    .select_lookup        (select_lookup),
    .select_walk          (select_walk),
    .select_set           (select_set),
    .select_tag           (select_tag),
    .select_alloc         (select_alloc),
    .select_victim_valid  (select_victim_valid),
    .select_victim_owner  (select_victim_owner),
    .write_entry          (write_entry),
    .write_good           (write_good),
    .write_age            (write_age),
    .history_valid        (history_valid),
    .history_set          (history_set),
    .history_age          (history_age),
    .retiring             (retiring),
    .line_count           (limit_count),
    .compare_valid        (compare_valid),
    .compare_lookup       (compare_lookup),
    .compare_write        (compare_write),
    .compare_walk         (compare_walk),
    .compare_reissue      (compare_reissue),
    .compare_last         (compare_last),
    .compare_count        (compare_count),
    .compare_error_read   (compare_error_read),
    .compare_inject       (compare_inject),
    .compare_set          (compare_set),
    .compare_atag         (compare_atag),
    .compare_src          (compare_src),
    .compare_tag          (compare_tag),
    .compare_mask         (compare_mask),
    .compare_entry        (compare_entry),
    .compare_good         (compare_good),
    .compare_present      (compare_present),
    .compare_dirty        (compare_dirty),
    .compare_own          (compare_own),
    .compare_hit          (compare_hit),
    .compare_retired      (compare_retired),
    .compare_age          (compare_age),
    .compare_after_prev   (compare_after_prev),
    .compare_prev_line    (compare_prev_line),
    .compare_prev_tag     (compare_prev_tag),
    .compare_prev_retired (compare_prev_retired),
    .compare_limit_fewer   (compare_limit_fewer),
    .compare_limit_same         (compare_limit_same),
    .compare_limit_more    (compare_limit_more)
  );

  // edge 7
  ptm_bank_select #(
    .LEVELS (LEVELS)
  ) u_select (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .compare_valid        (compare_valid),
    .compare_lookup       (compare_lookup),
    .compare_write        (compare_write),
    .compare_walk         (compare_walk),
    .compare_reissue      (compare_reissue),
    .compare_last         (compare_last),
    .compare_count        (compare_count),
    .compare_error_read   (compare_error_read),
    .compare_inject       (compare_inject),
    .compare_set          (compare_set),
    .compare_atag         (compare_atag),
    .compare_src          (compare_src),
    .compare_tag          (compare_tag),
    .compare_mask         (compare_mask),
    .compare_entry        (compare_entry),
    .compare_good         (compare_good),
    .compare_present      (compare_present),
    .compare_dirty        (compare_dirty),
    .compare_own          (compare_own),
    .compare_hit          (compare_hit),
    .compare_retired      (compare_retired),
    .compare_age          (compare_age),
    .compare_after_prev   (compare_after_prev),
    .compare_prev_line    (compare_prev_line),
    .compare_prev_tag     (compare_prev_tag),
    .compare_prev_retired (compare_prev_retired),
    .compare_limit_fewer   (compare_limit_fewer),
    .compare_limit_same         (compare_limit_same),
    .compare_limit_more    (compare_limit_more),
    .write_entry          (write_entry),
    .walk_decide          (walk_decide),
    .walk_found           (walk_found),
    .select_lookup        (select_lookup),
    .select_write         (select_write),
    .select_walk          (select_walk),
    .select_last          (select_last),
    .select_count         (select_count),
    .select_misses        (select_misses),
    .select_error_read    (select_error_read),
    .select_set           (select_set),
    .select_src           (select_src),
    .select_tag           (select_tag),
    .select_entry         (select_entry),
    .select_good          (select_good),
    .select_age           (select_age),
    .select_hit           (select_hit),
    .select_fill          (select_fill),
    .select_clear         (select_clear),
    .select_writeback     (select_writeback),
    .select_hit_any       (select_hit_any),
    .select_alloc         (select_alloc),
    .select_victim_valid  (select_victim_valid),
    .select_victim_owner  (select_victim_owner),
    .select_fill_entry    (select_fill_entry),
    .select_fill_good     (select_fill_good),
    .select_tag_write     (select_tag_write),
    .select_age_write     (select_age_write),
    .select_bad           (select_bad),
    .select_bad_way       (select_bad_way)
  );

  // edge 8
  ptm_bank_write #(
    .LEVELS (LEVELS)
  ) u_write (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .select_lookup       (select_lookup),
    .select_write        (select_write),
    .select_walk         (select_walk),
    .select_set          (select_set),
    .select_src          (select_src),
    .select_tag          (select_tag),
    .select_entry        (select_entry),
    .select_good         (select_good),
    .select_age          (select_age),
    .select_hit          (select_hit),
    .select_fill         (select_fill),
    .select_clear        (select_clear),
    .select_writeback    (select_writeback),
    .select_hit_any      (select_hit_any),
    .select_alloc        (select_alloc),
    .select_victim_valid (select_victim_valid),
    .select_fill_entry   (select_fill_entry),
    .select_fill_good    (select_fill_good),
    .select_bad          (select_bad),
    .select_bad_way      (select_bad_way),
    .select_error_read   (select_error_read),
    .write_entry         (write_entry),
    .write_good          (write_good),
    .write_age           (write_age),
    .tag_word_write      (tag_word_write),
    .age_write_data      (age_write_data),
    .history_valid       (history_valid),
    .history_set         (history_set),
    .history_age         (history_age),
    .error_log           (error_log),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data)
  );

  ptm_bank_counters u_counters (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .issue_tag           (issue_tag),
    .limit_count         (limit_count),
    .select_lookup       (select_lookup),
    .select_hit_any      (select_hit_any),
    .select_alloc        (select_alloc),
    .select_victim_valid (select_victim_valid),
    .select_tag          (select_tag),
    .select_victim_owner (select_victim_owner),
    .clear               (walk_done),
    .line_count          (line_count),
    .miss_count          (miss_count)
  );

  ptm_bank_response u_response (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rsp_credit        (rsp_credit),
    .take              (response_take),
    .free              (response_free),
    .done              (walk_done),
    .select_count      (select_count),
    .select_misses     (select_misses),
    .select_error_read (select_error_read),
    .select_tag        (select_tag),
    .select_src        (select_src),
    .line_count        (line_count),
    .miss_count        (miss_count),
    .error_log         (error_log),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

endmodule
