// Head pipeline: ingress, map, tag tables, request buses and egress
//
// Both links move through three stages as one pair: the ingress register
// (edge 1), the mapped stage after the map lookup (edge 2) and the request bus
// registers (edge 3). The pair in the mapped stage goes on only when every
// bank it targets has a free queue entry and the egress queue has room for
// every response it needs, and otherwise the whole head stalls. Refusals are
// decided and answered in the mapped stage, as busy if the tag was retiring
// in any cycle since the packet's acceptance (seen bits, see ptm_head_map).
module ptm_head
  import ptm_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            in0_valid,
  input  logic [FLIT_W-1:0]               in0_flit,
  input  logic                            in1_valid,
  input  logic [FLIT_W-1:0]               in1_flit,
  output logic                            ready,

  output logic                            eg_valid,
  input  logic                            eg_ready,
  output logic [EG_W-1:0]                 eg_data,

  output logic [NUM_BANKS-1:0]            rq0_valid,
  output logic [RQ_W-1:0]                 rq0_data,
  output logic [NUM_BANKS-1:0]            rq1_valid,
  output logic [RQ_W-1:0]                 rq1_data,
  input  logic [NUM_BANKS-1:0]            rq_release,

  input  logic [NUM_BANKS-1:0]            rsp_valid,
  input  logic [NUM_BANKS-1:0][RSP_W-1:0] rsp_data,
  output logic [NUM_BANKS-1:0]            rsp_credit,
  input  logic [NUM_BANKS-1:0]            init_done
);

  // Egress words leave out the five zero bits of the egress format.
  localparam int ZERO_W = EG_BANK_LSB - 32;
  localparam int WORD_W = EG_W - ZERO_W;
  localparam int FIELD_W = WORD_W - 32;

  logic advance;

  // bank init
  logic [NUM_BANKS-1:0] init_q;
  logic                 banks_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_q <= '0;
    end else begin
      init_q <= init_done;
    end
  end

  assign banks_ready = &init_q;

  // ingress stage
  logic [1:0]             ingress_valid;
  logic [1:0][FLIT_W-1:0] ingress_flit;
  logic [1:0]             stage_enable;
  logic [1:0]             skid_enable;
  logic                   skid_full;
  logic [1:0][FLIT_W-1:0] skid_flit;

  ptm_head_ingress u_ingress (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .banks_ready  (banks_ready),
    .advance      (advance),
    .in_valid     ({in1_valid, in0_valid}),
    .in_flit      ({in1_flit, in0_flit}),
    .ready        (ready),
    .stage_valid  (ingress_valid),
    .stage_flit   (ingress_flit),
    .stage_enable (stage_enable),
    .skid_enable  (skid_enable),
    .skid_full    (skid_full),
    .skid_flit    (skid_flit)
  );

  logic [1:0]                ingress_lookup;
  logic [1:0]                ingress_map_write;
  logic [1:0]                ingress_retire;
  logic [1:0]                ingress_count_read;
  logic [1:0]                ingress_error_read;
  logic [1:0]                ingress_error_inject;
  logic [1:0]                ingress_bad_tag;
  logic [1:0][TAG_W-1:0]     ingress_address_tag;
  logic [1:0][2:0]           ingress_bank;

  for (genvar link = 0; link < 2; link++) begin : gen_ingress
    logic unused_write;
    logic unused_mask_write;
    logic unused_limit_write;
    logic unused_bad_opcode;

    ptm_head_decode u_decode (
      .flit         (ingress_flit[link]),
      .lookup       (ingress_lookup[link]),
      .lookup_write (unused_write),
      .map_write    (ingress_map_write[link]),
      .mask_write   (unused_mask_write),
      .limit_write  (unused_limit_write),
      .retire       (ingress_retire[link]),
      .count_read   (ingress_count_read[link]),
      .error_read   (ingress_error_read[link]),
      .error_inject (ingress_error_inject[link]),
      .bad_opcode   (unused_bad_opcode),
      .bad_tag      (ingress_bad_tag[link])
    );

    assign ingress_address_tag[link] = ingress_flit[link][FLIT_ADDR_LSB +: TAG_W];
    assign ingress_bank[link] = ingress_flit[link][FLIT_ADDR_LSB + BANK_LSB +: 3];
  end

  // map lookup
  logic [NUM_TAGS-1:0]   retiring;
  logic [1:0]            mapped_valid;
  logic [1:0]            retire_ahead;
  logic [1:0][TAG_W-1:0] mapped_address_tag;
  logic [1:0][TAG_W-1:0] map_tag;
  logic [1:0]            map_busy;
  logic [1:0]            ingress_seen;

  ptm_head_map u_map (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .in_flit          ({in1_flit, in0_flit}),
    .stage_enable     (stage_enable),
    .skid_enable      (skid_enable),
    .skid_full        (skid_full),
    .skid_flit        (skid_flit),
    .valid            (ingress_valid),
    .flit             (ingress_flit),
    .map_write        (ingress_map_write & ~ingress_bad_tag),
    .first_retire     (ingress_retire[0] && !ingress_bad_tag[0]),
    .retiring         (retiring),
    .retire_ahead     (retire_ahead),
    .retire_ahead_tag (mapped_address_tag),
    .tag              (map_tag),
    .busy             (map_busy),
    .seen             (ingress_seen)
  );

  // mapped stage
  logic [1:0][NUM_BANKS-1:0] mapped_bank_need;
  logic [1:0]                mapped_rsp_need;
  logic [1:0][FLIT_W-1:0]    mapped_flit;
  logic [1:0][TAG_W-1:0]     mapped_tag;
  logic [1:0]                mapped_map_busy;
  logic [1:0][NUM_BANKS-1:0] ingress_bank_need;

  for (genvar link = 0; link < 2; link++) begin : gen_mapped
    logic                 one_bank;
    logic                 all_banks;
    logic                 payload_clk;
    logic [ADDR_W-1:0]    addr_q;
    logic [OPCODE_W-1:0]  opcode_q;
    logic [SRC_W-1:0]     src_q;
    logic [OPERAND_W-1:0] operand_q;
    logic [TAG_W-1:0]     tag_q;
    logic                 map_busy_q;

    assign one_bank = ingress_lookup[link] || ingress_error_read[link] || ingress_error_inject[link]
                      || (ingress_count_read[link] && !ingress_bad_tag[link]);
    assign all_banks = ingress_retire[link] && !ingress_bad_tag[link];
    assign ingress_bank_need[link] = !ingress_valid[link] ? '0
                                   : all_banks ? '1
                                   : one_bank ? NUM_BANKS'(1) << ingress_bank[link]
                                   : '0;

    ptm_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (advance && ingress_valid[link]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      addr_q <= ingress_flit[link][FLIT_ADDR_LSB +: ADDR_W];
      opcode_q <= ingress_flit[link][FLIT_OPCODE_LSB +: OPCODE_W];
      src_q <= ingress_flit[link][FLIT_SRC_LSB +: SRC_W];
      operand_q <= ingress_flit[link][FLIT_OPERAND_LSB +: OPERAND_W];
      tag_q <= ingress_lookup[link] ? map_tag[link] : ingress_address_tag[link];
      map_busy_q <= map_busy[link];
    end

    // The VMID and security state are used up by the map.
    assign mapped_flit[link] = {addr_q, {(VMID_W + SEC_W){1'b0}}, opcode_q, src_q, operand_q};
    assign mapped_tag[link] = tag_q;
    assign mapped_map_busy[link] = map_busy_q;
    assign mapped_address_tag[link] = addr_q[TAG_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mapped_valid <= '0;
      mapped_bank_need <= '0;
      mapped_rsp_need <= '0;
    end else if (advance) begin
      mapped_valid <= ingress_valid;
      mapped_bank_need <= ingress_bank_need;
      mapped_rsp_need <= ingress_valid & ~ingress_lookup;
    end
  end

  // stall
  logic [NUM_BANKS-1:0] credit_one;
  logic [NUM_BANKS-1:0] credit_two;
  logic [NUM_BANKS-1:0] bank_ok;
  logic                 space_one;
  logic                 space_two;
  logic                 space_ok;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank_ok
    logic need0;
    logic need1;

    assign need0 = mapped_bank_need[0][bank];
    assign need1 = mapped_bank_need[1][bank];
    assign bank_ok[bank] = !(need0 || need1) || credit_two[bank]
                           || (!(need0 && need1) && credit_one[bank]);
  end

  assign space_ok = !(mapped_rsp_need[0] || mapped_rsp_need[1]) || space_two
                    || (!(mapped_rsp_need[0] && mapped_rsp_need[1]) && space_one);
  assign advance = &bank_ok && space_ok;

  // mapped stage decode
  logic [1:0]               lookup;
  logic [1:0]               lookup_write;
  logic [1:0]               map_write;
  logic [1:0]               mask_write;
  logic [1:0]               limit_write;
  logic [1:0]               retire;
  logic [1:0]               count_read;
  logic [1:0]               error_read;
  logic [1:0]               error_inject;
  logic [1:0]               bad_opcode;
  logic [1:0]               bad_tag;

  for (genvar link = 0; link < 2; link++) begin : gen_decode
    ptm_head_decode u_decode (
      .flit         (mapped_flit[link]),
      .lookup       (lookup[link]),
      .lookup_write (lookup_write[link]),
      .map_write    (map_write[link]),
      .mask_write   (mask_write[link]),
      .limit_write  (limit_write[link]),
      .retire       (retire[link]),
      .count_read   (count_read[link]),
      .error_read   (error_read[link]),
      .error_inject (error_inject[link]),
      .bad_opcode   (bad_opcode[link]),
      .bad_tag      (bad_tag[link])
    );
  end

  // Retiring state of the tag since the packet's acceptance, with link 0's
  // RETIRE of the same pair counted for link 1.
  logic [1:0] tag_retiring;
  logic [1:0] mapped_seen;
  logic [1:0] busy;
  logic [1:0] mask_ok;
  logic [1:0] limit_ok;
  logic [1:0] retire_ok;
  logic [1:0] count_ok;

  always_comb begin
    tag_retiring = '0;
    for (int index = 0; index < NUM_TAGS; index++) begin
      for (int link = 0; link < 2; link++) begin
        if (mapped_tag[link] == TAG_W'(index)) begin
          tag_retiring[link] = tag_retiring[link] | retiring[index];
        end
      end
    end
  end

  // The seen bit comes with the pair from the ingress stage and holds every
  // cycle that the pair waits here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mapped_seen <= '0;
    end else if (advance) begin
      mapped_seen <= ingress_seen;
    end else begin
      mapped_seen <= mapped_seen | tag_retiring;
    end
  end

  logic first_retire_ok;

  assign first_retire_ok = mapped_valid[0] && retire[0] && !bad_tag[0] && !busy[0];
  assign busy[0] = tag_retiring[0] || mapped_seen[0];
  assign busy[1] = tag_retiring[1] || mapped_seen[1] || (first_retire_ok && mapped_address_tag[0] == mapped_tag[1]);
  assign mask_ok = mapped_valid & mask_write & ~bad_tag & ~busy;
  assign limit_ok = mapped_valid & limit_write & ~bad_tag;
  assign retire_ok = mapped_valid & retire & ~bad_tag & ~busy;
  assign count_ok = mapped_valid & count_read & ~bad_tag;
  assign retire_ahead = mapped_valid & retire & ~bad_tag;

  // tag tables
  logic [1:0][NUM_WAYS-1:0]  mask;
  logic [1:0][LIMIT_W-1:0]   limit;
  logic [1:0][OPERAND_W-1:0] mapped_operand;
  logic [1:0][NUM_WAYS-1:0]  operand_mask;
  logic [1:0][LIMIT_W-1:0]   operand_limit;

  for (genvar link = 0; link < 2; link++) begin : gen_operand
    assign mapped_operand[link] = mapped_flit[link][FLIT_OPERAND_LSB +: OPERAND_W];
    assign operand_mask[link] = mapped_operand[link][NUM_WAYS-1:0];
    assign operand_limit[link] = mapped_operand[link][LIMIT_W-1:0];
  end

  ptm_head_tables u_tables (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .read_tag    (mapped_tag),
    .mask        (mask),
    .limit       (limit),
    .write_any   (mapped_valid & (mask_write | limit_write | retire)),
    .write_tag   (mapped_address_tag),
    .mask_write  (mask_ok),
    .mask_clear  (retire_ok),
    .limit_write (limit_ok),
    .mask_data   (operand_mask),
    .limit_data  (operand_limit)
  );

  // retire tracking
  logic [1:0][SRC_W-1:0]           mapped_src;
  logic [1:0][2:0]                 mapped_bank;
  logic [NUM_BANKS-1:0]            done_valid;
  logic [NUM_BANKS-1:0][TAG_W-1:0] done_tag;
  logic                            complete_valid;
  logic [TAG_W-1:0]                complete_tag;
  logic [SRC_W-1:0]                complete_src;
  logic [2:0]                      complete_bank;

  for (genvar link = 0; link < 2; link++) begin : gen_fields
    assign mapped_src[link] = mapped_flit[link][FLIT_SRC_LSB +: SRC_W];
    assign mapped_bank[link] = mapped_flit[link][FLIT_ADDR_LSB + BANK_LSB +: 3];
  end

  ptm_head_retire u_retire (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (retire_ok & {2{advance}}),
    .start_any      (retire_ahead & {2{advance}}),
    .start_tag      (mapped_address_tag),
    .start_src      (mapped_src),
    .start_bank     (mapped_bank),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .retiring       (retiring),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .complete_src   (complete_src),
    .complete_bank  (complete_bank)
  );

  // request buses and head responses
  logic [1:0][NUM_BANKS-1:0] send;
  logic [1:0]                head_answer;
  logic [1:0][RQ_W-1:0]      request_next;
  logic [1:0][FIELD_W-1:0]   answer_next;
  logic [1:0]                answer_valid;
  logic [1:0][WORD_W-1:0]    answer_word;
  logic [1:0][RQ_W-1:0]      request_data;

  for (genvar link = 0; link < 2; link++) begin : gen_request
    logic [2:0]         request_op;
    logic [ATAG_W-1:0]  request_atag;
    logic [2:0]         status;
    logic [TAG_W-1:0]   answer_tag;
    logic [EG_W-1:0]    answer_full;
    logic               request_clk;
    logic               answer_clk;
    logic [RQ_W-1:0]    request_q;
    logic [FIELD_W-1:0] answer_q;

    always_comb begin
      request_op = RQ_ERROR_INJECT;
      if (error_read[link]) begin
        request_op = RQ_ERROR_READ;
      end
      if (count_read[link]) begin
        request_op = RQ_COUNT_READ;
      end
      if (retire[link]) begin
        request_op = RQ_RETIRE;
      end
      if (lookup[link]) begin
        request_op = lookup_write[link] ? RQ_WRITE : RQ_READ;
      end
    end

    // counter select or error bit in the address tag field
    always_comb begin
      request_atag = mapped_flit[link][FLIT_ADDR_LSB + ATAG_LSB +: ATAG_W];
      if (count_read[link]) begin
        request_atag = ATAG_W'(mapped_operand[link][0]);
      end
      if (error_inject[link]) begin
        request_atag = ATAG_W'(mapped_operand[link][4:0]);
      end
    end

    always_comb begin
      request_next[link] = '0;
      request_next[link][RQ_OP_LSB +: 3] = request_op;
      request_next[link][RQ_SET_LSB +: SET_W] = mapped_flit[link][FLIT_ADDR_LSB + SET_LSB +: SET_W];
      request_next[link][RQ_ATAG_LSB +: ATAG_W] = request_atag;
      request_next[link][RQ_SRC_LSB +: SRC_W] = mapped_src[link];
      request_next[link][RQ_PTAG_LSB +: TAG_W] = mapped_tag[link];
      request_next[link][RQ_MASK_LSB +: NUM_WAYS] = mask[link];
      request_next[link][RQ_LIMIT_LSB +: LIMIT_W] = limit[link];
    end

    always_comb begin
      status = ST_OK;
      if ((map_write[link] && mapped_map_busy[link])
          || ((mask_write[link] || retire[link]) && busy[link])) begin
        status = ST_BUSY;
      end
      if (bad_tag[link]) begin
        status = ST_BAD_TAG;
      end
      if (bad_opcode[link]) begin
        status = ST_BAD_OPCODE;
      end
    end

    assign answer_tag = map_write[link] ? mapped_operand[link][TAG_W-1:0] : mapped_address_tag[link];

    always_comb begin
      answer_full = '0;
      answer_full[EG_OPCODE_LSB +: OPCODE_W] = mapped_flit[link][FLIT_OPCODE_LSB +: OPCODE_W];
      answer_full[EG_SRC_LSB +: SRC_W] = mapped_src[link];
      answer_full[EG_STATUS_LSB +: 3] = status;
      answer_full[EG_TAG_LSB +: TAG_W] = answer_tag;
      answer_full[EG_BANK_LSB +: 3] = mapped_bank[link];
    end

    // The head's own answers carry no value, so only the fields above it are
    // registered.
    assign answer_next[link] = answer_full[EG_W-1:EG_BANK_LSB];

    // A RETIRE refused as busy reserved its queue entries but sends nothing.
    assign send[link] = mapped_bank_need[link] & {NUM_BANKS{advance && !(retire[link] && busy[link])}};
    assign head_answer[link] = mapped_valid[link] && !lookup[link]
                               && !(retire_ok[link] || count_ok[link] || error_read[link]);

    ptm_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (advance && |mapped_bank_need[link]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_q <= request_next[link];
    end

    ptm_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (advance && mapped_rsp_need[link]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_q <= answer_next[link];
    end

    assign request_data[link] = request_q;
    assign answer_word[link] = {answer_q, 32'b0};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq0_valid <= '0;
      rq1_valid <= '0;
      answer_valid <= '0;
    end else begin
      rq0_valid <= send[0];
      rq1_valid <= send[1];
      answer_valid <= head_answer & {2{advance}};
    end
  end

  assign rq0_data = request_data[0];
  assign rq1_data = request_data[1];

  // bank queue credits
  ptm_head_credit u_credit (
    .clk        (clk),
    .reset_n    (reset_n),
    .reserve    (mapped_bank_need & {2{{NUM_BANKS{advance}}}}),
    .refund     (retire_ahead & busy & {2{advance}}),
    .rq_release (rq_release),
    .credit_one (credit_one),
    .credit_two (credit_two)
  );

  // bank responses
  logic              bank_word_valid;
  logic [WORD_W-1:0] bank_word;

  ptm_head_response #(.WORD_W(WORD_W)) u_response (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .complete_src   (complete_src),
    .complete_bank  (complete_bank),
    .word_valid     (bank_word_valid),
    .word           (bank_word)
  );

  // egress
  logic [WORD_W-1:0] eg_word;

  ptm_head_egress #(.WORD_W(WORD_W)) u_egress (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .reserve    (mapped_rsp_need & {2{advance}}),
    .head_valid (answer_valid),
    .head_word  (answer_word),
    .bank_valid (bank_word_valid),
    .bank_word  (bank_word),
    .eg_ready   (eg_ready),
    .eg_valid   (eg_valid),
    .eg_word    (eg_word),
    .space_one  (space_one),
    .space_two  (space_two)
  );

  assign eg_data = {eg_word[WORD_W-1:32], {ZERO_W{1'b0}}, eg_word[31:0]};

endmodule
