// VMID map: 32 entries searched by both links
//
// Each flit is compared with the entries as it arrives, and its match vector
// is registered beside it. A MAP_WRITE writes its entry as its pair enters
// the mapped stage, so a flit loaded at that edge also keeps its match against
// each writer, which stands for the written entry until the writer moves on.
// In the ingress stage the lowest match gives the tag (none gives tag 0), and
// link 1 takes link 0's MAP_WRITE of the same pair through a bypass.
//
// A refusal as busy follows ingress order: a packet is refused if its tag was
// retiring in any cycle from its acceptance to its decision. Each place where
// an accepted flit waits (skid, ingress register) keeps a seen bit, set while
// the retiring bit of the flit's refusal tag (the entry's tag for a MAP_WRITE,
// else the address tag) is set, and handed on with the flit; the head keeps
// the same bit in the mapped stage. A retiring bit that clears while the
// packet waits therefore no longer turns its refusal into OK.
module ptm_head_map
  import ptm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic [1:0][FLIT_W-1:0] in_flit,
  input  logic [1:0]             stage_enable,
  input  logic [1:0]             skid_enable,
  input  logic                   skid_full,
  input  logic [1:0][FLIT_W-1:0] skid_flit,

  input  logic [1:0]             valid,
  input  logic [1:0][FLIT_W-1:0] flit,
  input  logic [1:0]             map_write,
  input  logic                   first_retire,

  input  logic [NUM_TAGS-1:0]    retiring,
  input  logic [1:0]             retire_ahead,
  input  logic [1:0][TAG_W-1:0]  retire_ahead_tag,

  output logic [1:0][TAG_W-1:0]  tag,
  output logic [1:0]             busy,
  output logic [1:0]             seen
);

  // fields of the ingress stage
  logic [1:0][VMID_W-1:0] vmid;
  logic [1:0][SEC_W-1:0]  sec;
  logic [1:0][TAG_W-1:0]  address_tag;
  logic [1:0]             entry_valid;
  logic [1:0][TAG_W-1:0]  entry_tag;

  for (genvar link = 0; link < 2; link++) begin : gen_field
    assign vmid[link] = flit[link][FLIT_VMID_LSB +: VMID_W];
    assign sec[link] = flit[link][FLIT_SEC_LSB +: SEC_W];
    assign address_tag[link] = flit[link][FLIT_ADDR_LSB +: TAG_W];
    assign entry_valid[link] = flit[link][FLIT_OPERAND_LSB + TAG_W];
    assign entry_tag[link] = flit[link][FLIT_OPERAND_LSB +: TAG_W];
  end

  // entries
  logic [MAP_ENTRIES-1:0]             stored_valid;
  logic [MAP_ENTRIES-1:0][VMID_W-1:0] stored_vmid;
  logic [MAP_ENTRIES-1:0][SEC_W-1:0]  stored_sec;
  logic [MAP_ENTRIES-1:0][TAG_W-1:0]  stored_tag;

  // A MAP_WRITE that makes an entry valid is refused if its tag has retired
  // since its acceptance, and RETIREs of the pair ahead and of link 0 count
  // already.
  logic [1:0] tag_retiring;
  logic [1:0] write_ok;

  always_comb begin
    tag_retiring = '0;
    for (int index = 0; index < NUM_TAGS; index++) begin
      for (int link = 0; link < 2; link++) begin
        if (entry_tag[link] == TAG_W'(index)) begin
          tag_retiring[link] = tag_retiring[link] | retiring[index];
        end
      end
    end
  end

  // Seen bits. The refusal tag of a flit, and whether that tag is retiring.
  function automatic logic [TAG_W-1:0] refusal_tag(logic [FLIT_W-1:0] f);
    return f[FLIT_OPCODE_LSB +: OPCODE_W] == OP_MAP_WRITE ? f[FLIT_OPERAND_LSB +: TAG_W]
                                                          : f[FLIT_ADDR_LSB +: TAG_W];
  endfunction

  logic [1:0] skid_retiring;
  logic [1:0] stage_retiring;
  logic [1:0] skid_seen_q;
  logic [1:0] skid_seen;
  logic [1:0] stage_seen_q;

  for (genvar link = 0; link < 2; link++) begin : gen_seen
    assign skid_retiring[link] = retiring[refusal_tag(skid_flit[link])];
    assign stage_retiring[link] = retiring[refusal_tag(flit[link])];
    assign skid_seen[link] = skid_seen_q[link] || skid_retiring[link];

    // A flit loaded from the ports starts clear: the live bit covers it from
    // the cycle after its acceptance. One moved from the skid keeps its bit.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        skid_seen_q[link] <= 1'b0;
        stage_seen_q[link] <= 1'b0;
      end else begin
        skid_seen_q[link] <= skid_enable[link] ? 1'b0 : skid_seen[link];
        stage_seen_q[link] <= stage_enable[link] ? skid_full && skid_seen[link]
                                                 : stage_seen_q[link] || stage_retiring[link];
      end
    end

    assign seen[link] = stage_seen_q[link] || stage_retiring[link];
  end

  assign busy[0] = entry_valid[0]
                   && (tag_retiring[0] || stage_seen_q[0]
                       || (retire_ahead[0] && retire_ahead_tag[0] == entry_tag[0])
                       || (retire_ahead[1] && retire_ahead_tag[1] == entry_tag[0]));
  assign busy[1] = entry_valid[1]
                   && (tag_retiring[1] || stage_seen_q[1]
                       || (retire_ahead[0] && retire_ahead_tag[0] == entry_tag[1])
                       || (retire_ahead[1] && retire_ahead_tag[1] == entry_tag[1])
                       || (valid[0] && first_retire && address_tag[0] == entry_tag[1]));

  assign write_ok = valid & map_write & ~busy;

  // Writes of the pair in the mapped stage, which took place at the edge
  // that moved it there
  logic [1:0]            wrote;
  logic [1:0][TAG_W-1:0] wrote_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wrote <= '0;
    end else if (advance) begin
      wrote <= write_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wrote_entry <= address_tag;
    end
  end

  // Compare of arriving flits (sources 0 and 1) and of the skid pair
  // (sources 2 and 3) with the stored entries, with the writers in the
  // ingress stage, and with the map data of link 0 of the same pair.
  logic [3:0][VMID_W-1:0]      source_vmid;
  logic [3:0][SEC_W-1:0]       source_sec;
  logic [3:0][1:0]             writer_match;
  logic [1:0][MAP_ENTRIES-1:0] port_match;
  logic [1:0]                  pair_match;

  for (genvar link = 0; link < 2; link++) begin : gen_source
    assign source_vmid[link] = in_flit[link][FLIT_VMID_LSB +: VMID_W];
    assign source_sec[link] = in_flit[link][FLIT_SEC_LSB +: SEC_W];
    assign source_vmid[link+2] = skid_flit[link][FLIT_VMID_LSB +: VMID_W];
    assign source_sec[link+2] = skid_flit[link][FLIT_SEC_LSB +: SEC_W];
  end

  for (genvar source = 0; source < 4; source++) begin : gen_writer_match
    for (genvar writer = 0; writer < 2; writer++) begin : gen_writer
      assign writer_match[source][writer] = entry_valid[writer] && vmid[writer] == source_vmid[source]
                                            && sec[writer] == source_sec[source];
    end
  end

  assign pair_match[0] = in_flit[0][FLIT_OPERAND_LSB + TAG_W]
                         && source_vmid[0] == source_vmid[1] && source_sec[0] == source_sec[1];
  assign pair_match[1] = skid_flit[0][FLIT_OPERAND_LSB + TAG_W]
                         && source_vmid[2] == source_vmid[3] && source_sec[2] == source_sec[3];

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < MAP_ENTRIES; index++) begin
        port_match[link][index] = stored_valid[index] && stored_vmid[index] == source_vmid[link]
                                  && stored_sec[index] == source_sec[link];
      end
    end
  end

  // Match registers. The skid is loaded only at an edge where the ingress
  // stage is held, which writes nothing, so it keeps the plain vector.
  logic [1:0][MAP_ENTRIES-1:0] stage_match_q;
  logic [1:0][1:0]             stage_writer_q;
  logic                        stage_armed_q;
  logic                        stage_pair_q;

  for (genvar link = 0; link < 2; link++) begin : gen_match
    logic                   stage_clk;
    logic                   skid_clk;
    logic [MAP_ENTRIES-1:0] skid_match_q;
    logic [MAP_ENTRIES-1:0] match_q;
    logic [1:0]             writer_q;

    ptm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[link]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    ptm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable[link]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_match_q <= port_match[link];
    end

    always_ff @(posedge stage_clk) begin
      match_q <= skid_full ? skid_match_q : port_match[link];
      writer_q <= skid_full ? writer_match[link+2] : writer_match[link];
    end

    assign stage_match_q[link] = match_q;
    assign stage_writer_q[link] = writer_q;
  end

  always_ff @(posedge clk) begin
    if (|stage_enable) begin
      stage_armed_q <= advance;
      stage_pair_q <= skid_full ? pair_match[1] : pair_match[0];
    end
  end

  // A vector loaded at an edge with writes takes the writer's match bit for
  // each written entry.
  logic [1:0][MAP_ENTRIES-1:0] stage_match;

  always_comb begin
    stage_match = stage_match_q;
    for (int writer = 0; writer < 2; writer++) begin
      for (int index = 0; index < MAP_ENTRIES; index++) begin
        if (stage_armed_q && wrote[writer] && wrote_entry[writer] == TAG_W'(index)) begin
          stage_match[0][index] = stage_writer_q[0][writer];
          stage_match[1][index] = stage_writer_q[1][writer];
        end
      end
    end
  end

  // Lookup. Link 1 is looked up with and without link 0's write, and the
  // write's late refusal check only picks the result.
  logic [MAP_ENTRIES-1:0]            bypass_vector;
  logic [MAP_ENTRIES-1:0][TAG_W-1:0] bypass_tag;
  logic [2:0][TAG_W-1:0]             lowest_tag;

  always_comb begin
    for (int index = 0; index < MAP_ENTRIES; index++) begin
      bypass_vector[index] = stage_match[1][index];
      bypass_tag[index] = stored_tag[index];
      if (address_tag[0] == TAG_W'(index)) begin
        bypass_vector[index] = stage_pair_q;
        bypass_tag[index] = entry_tag[0];
      end
    end
  end

  ptm_head_lowest_tag #(.WIDTH(MAP_ENTRIES), .TAG_W(TAG_W)) u_lowest0 (
    .match     (stage_match[0]),
    .entry_tag (stored_tag),
    .tag       (lowest_tag[0])
  );

  ptm_head_lowest_tag #(.WIDTH(MAP_ENTRIES), .TAG_W(TAG_W)) u_lowest1 (
    .match     (stage_match[1]),
    .entry_tag (stored_tag),
    .tag       (lowest_tag[1])
  );

  ptm_head_lowest_tag #(.WIDTH(MAP_ENTRIES), .TAG_W(TAG_W)) u_lowest_bypass (
    .match     (bypass_vector),
    .entry_tag (bypass_tag),
    .tag       (lowest_tag[2])
  );

  assign tag[0] = lowest_tag[0];
  assign tag[1] = write_ok[0] ? lowest_tag[2] : lowest_tag[1];

  // Entry write. Link 1 is later in ingress order, so it wins a tie.
  logic [1:0][MAP_ENTRIES-1:0] write_hit;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < MAP_ENTRIES; index++) begin
        write_hit[link][index] = advance && write_ok[link] && address_tag[link] == TAG_W'(index);
      end
    end
  end

  for (genvar index = 0; index < MAP_ENTRIES; index++) begin : gen_entry
    logic              entry_enable;
    logic              entry_clk;
    logic              valid_q;
    logic [VMID_W-1:0] vmid_q;
    logic [SEC_W-1:0]  sec_q;
    logic [TAG_W-1:0]  tag_q;

    assign entry_enable = write_hit[0][index] || write_hit[1][index] || !reset_n;

    ptm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= write_hit[1][index] ? entry_valid[1] : entry_valid[0];
      end
    end

    always_ff @(posedge entry_clk) begin
      vmid_q <= write_hit[1][index] ? vmid[1] : vmid[0];
      sec_q <= write_hit[1][index] ? sec[1] : sec[0];
      tag_q <= write_hit[1][index] ? entry_tag[1] : entry_tag[0];
    end

    assign stored_valid[index] = valid_q;
    assign stored_vmid[index] = vmid_q;
    assign stored_sec[index] = sec_q;
    assign stored_tag[index] = tag_q;
  end

endmodule
