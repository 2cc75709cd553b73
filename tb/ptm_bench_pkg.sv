// Testbench procedures of Coney-PTM: traffic, directed runs and the checks at the ports
package ptm_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ptm_pkg::*;
  import ptm_ref_pkg::*;

  // VMID that no map entry holds, for tag 0
  localparam bit [15:0] UNMAPPED_VMID = 16'hFFFE;

  class ptm_bench;
    virtual ptm_drive_if to_dut;
    virtual ptm_sense_if from_dut;

    // ---------------------------------------------------------------------------
    // Run options

    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 20.0;
    real    core_ns = 20.0 / 17.0;
    real    watchdog_us = 400.0;
    bit     trace = 1'b0;

    // Own generator, so a run repeats whatever the simulator seeds $urandom with
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function bit [95:0] random96();
      bit [95:0] value;
      value[31:0] = random32();
      value[63:32] = random32();
      value[95:64] = random32();
      return value;
    endfunction

    function int random_in(int lo, int hi);
      return lo + int'(random32() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return random_in(0, 99) < percent;
    endfunction

    // ---------------------------------------------------------------------------
    // Bench state

    ptm_ref    model;
    longint    cycle = 0;
    event      cycle_done;
    // The testbench module copies the drive interface into the design's inputs on this event
    event      inputs_changed;

    bit [FLIT_W-1:0] link_queue0[$];
    bit [FLIT_W-1:0] link_queue1[$];
    bit        link_on [2];
    bit        offered [2];
    bit [FLIT_W-1:0] offered_flit [2];
    bit        ready_seen [2];

    // Lane words of a case, kept while recording
    bit        lane_recording = 1'b0;
    longint    lane_log_cycle [NUM_BANKS][$];
    bit [55:0] lane_log_word [NUM_BANKS][$];

    bit        eg_ready_driven = 1'b0;
    bit        eg_valid_seen = 1'b0;
    bit [63:0] eg_data_seen = '0;
    int        eg_ready_percent = 100;
    bit        eg_hold = 1'b0;

    // Lane credits as the design counts them, and the pulses still to return
    int        credits [NUM_BANKS];
    longint    credit_due [NUM_BANKS][$];
    int        credit_delay_min [NUM_BANKS];
    int        credit_delay_max [NUM_BANKS];
    int        credit_gap [NUM_BANKS];
    bit        credit_hold [NUM_BANKS];
    longint    credit_last [NUM_BANKS];

    // A reset came between two falling edges, so the edge in between moved nothing
    bit        void_edge = 1'b0;
    // The bench knows that the core is in reset (rst_n fell, or the PLL is unlocked)
    bit        in_reset_known = 1'b0;
    // The links have opened since the last reset
    bit        operating = 1'b0;
    // Reset has acted since the start, so the outputs mean something
    bit        judging = 1'b0;

    longint    lookups_in = 0;
    longint    packets_in = 0;
    longint    resets_done = 0;

    bit [10:0] lookup_src_next = 0;
    bit [10:0] packet_src_next = 0;

    // VMID and security state that the bench uses for each tag (tag 0: no map entry)
    bit [15:0] tag_vmid [NUM_TAGS];
    bit [1:0]  tag_sec  [NUM_TAGS];

    // ---------------------------------------------------------------------------
    // Per-cycle monitor and driver, at each falling edge of the bench's core clock

    task observe();
      if (!judging) return;

      // Ingress and egress transfers at the rising edge just passed
      if (!void_edge) begin
        if (offered[0] && ready_seen[0]) accept(0);
        if (offered[1] && ready_seen[1]) accept(1);
      end

      if (in_reset_known) check_reset_outputs($sformatf("cycle %0d", cycle));
      if (operating && from_dut.lane_reset !== 1'b0)
        bench_fail($sformatf("cycle %0d: lane_reset is %b while the links are open", cycle, from_dut.lane_reset));

      for (int b = 0; b < NUM_BANKS; b++) begin
        if (from_dut.lane_valid[b] === 1'b1) begin
          if (from_dut.lane_reset !== 1'b0)
            bench_fail($sformatf("cycle %0d: lane %0d carries a word while lane_reset is high", cycle, b));
          if (credits[b] <= 0)
            bench_fail($sformatf("cycle %0d: lane %0d carries a word without a credit: %s", cycle, b,
                                 lane_text(from_dut.lane_data[b])));
          credits[b]--;
          credit_due[b].push_back(cycle + random_in(credit_delay_min[b], credit_delay_max[b]));
          if (trace) $display("%0d: lane %0d %s", cycle, b, lane_text(from_dut.lane_data[b]));
          if (lane_recording) begin
            lane_log_cycle[b].push_back(cycle);
            lane_log_word[b].push_back(from_dut.lane_data[b]);
          end
          model.lane(b, from_dut.lane_data[b], cycle);
        end else if (operating && from_dut.lane_valid[b] !== 1'b0) begin
          bench_fail($sformatf("cycle %0d: lane %0d valid is %b", cycle, b, from_dut.lane_valid[b]));
        end
      end

      // Egress after the lanes: a writeback and the retire's response may leave at one edge
      if (!void_edge && eg_valid_seen && eg_ready_driven) begin
        if (trace) $display("%0d: egress %s", cycle, response_text(eg_data_seen));
        model.egress(eg_data_seen, cycle);
      end
      void_edge = 1'b0;

      if (operating && (from_dut.in0_ready === 1'bx || from_dut.in1_ready === 1'bx || from_dut.eg_valid === 1'bx))
        bench_fail($sformatf("cycle %0d: handshake output unknown", cycle));

      ready_seen[0] = from_dut.in0_ready === 1'b1;
      ready_seen[1] = from_dut.in1_ready === 1'b1;
      if (ready_seen[0] || ready_seen[1]) begin
        if (in_reset_known)
          bench_fail($sformatf("cycle %0d: ingress ready while the core is in reset", cycle));
        operating = 1'b1;
      end
      eg_valid_seen = from_dut.eg_valid === 1'b1;
      eg_data_seen = from_dut.eg_data;

      if (from_dut.lane_reset === 1'b1) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          credits[b] = LANE_CREDITS;
          credit_due[b].delete();
        end
      end
    endtask

    task accept(int link);
      bit [FLIT_W-1:0] flit = offered_flit[link];
      if (link == 0) void'(link_queue0.pop_front());
      else void'(link_queue1.pop_front());
      if (flit[32:28] == OP_READ || flit[32:28] == OP_WRITE) lookups_in++;
      else packets_in++;
      if (trace)
        $display("%0d: link %0d takes opcode 0x%02h src 0x%03h addr 0x%012h vmid 0x%04h sec %0d operand 0x%05h", cycle,
                 link, flit[32:28], flit[27:17], flit[95:51], flit[50:35], flit[34:33], flit[16:0]);
      model.accept(flit, cycle);
    endtask

    task drive();
      bit [FLIT_W-1:0] junk0 = random96();
      bit [FLIT_W-1:0] junk1 = random96();

      offered[0] = judging && link_on[0] && link_queue0.size() != 0;
      offered[1] = judging && link_on[1] && link_queue1.size() != 0;
      offered_flit[0] = offered[0] ? link_queue0[0] : junk0;
      offered_flit[1] = offered[1] ? link_queue1[0] : junk1;
      to_dut.in0_valid = offered[0];
      to_dut.in0_flit = offered_flit[0];
      to_dut.in1_valid = offered[1];
      to_dut.in1_flit = offered_flit[1];

      eg_ready_driven = judging && !eg_hold && chance(eg_ready_percent);
      to_dut.eg_ready = eg_ready_driven;

      for (int b = 0; b < NUM_BANKS; b++) begin
        bit pulse = judging && from_dut.lane_reset === 1'b0 && !credit_hold[b] && credit_due[b].size() != 0
                    && credit_due[b][0] <= cycle && cycle - credit_last[b] >= credit_gap[b];
        if (pulse) begin
          void'(credit_due[b].pop_front());
          credits[b]++;
          credit_last[b] = cycle;
        end
        to_dut.lane_credit[b] = pulse;
        model.note_credit(b, credits[b] > 0);
      end
      -> inputs_changed;
    endtask

    task monitor();
      forever begin
        @(negedge from_dut.bench_clk);
        cycle++;
        observe();
        drive();
        -> cycle_done;
      end
    endtask

    // in0_ready, in1_ready and eg_valid come from the block's own state: the valid, ready
    // and credits driven at the falling edge must not move them before the next rising edge
    task watch_handshakes();
      forever begin
        @(cycle_done);
        #0.15;
        if (judging && !void_edge && ((from_dut.in0_ready === 1'b1) != ready_seen[0]
                                      || (from_dut.in1_ready === 1'b1) != ready_seen[1]
                                      || (from_dut.eg_valid === 1'b1) != eg_valid_seen))
          bench_fail({$sformatf("cycle %0d: ready or eg_valid moved with the partner's inputs:", cycle),
                      $sformatf(" in0_ready %b->%b in1_ready %b->%b eg_valid %b->%b", ready_seen[0],
                                from_dut.in0_ready, ready_seen[1], from_dut.in1_ready, eg_valid_seen,
                                from_dut.eg_valid)});
      end
    endtask

    task tick(int n = 1);
      repeat (n) @(cycle_done);
    endtask

    // ---------------------------------------------------------------------------
    // Reset

    task check_reset_outputs(string where);
      if (from_dut.in0_ready !== 1'b0 || from_dut.in1_ready !== 1'b0 || from_dut.eg_valid !== 1'b0
          || from_dut.lane_valid !== 8'h00 || from_dut.lane_reset !== 1'b1)
        bench_fail($sformatf("%s: core in reset but in0_ready %b in1_ready %b eg_valid %b lane_valid %b lane_reset %b",
                             where, from_dut.in0_ready, from_dut.in1_ready, from_dut.eg_valid, from_dut.lane_valid,
                             from_dut.lane_reset));
    endtask

    // Called at the moment the core enters reset: everything in flight is dropped
    task reset_entered();
      model.reset();
      void_edge = 1'b1;
      operating = 1'b0;
      in_reset_known = 1'b1;
      to_dut.lane_credit = '0;
      -> inputs_changed;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits[b] = LANE_CREDITS;
        credit_due[b].delete();
      end
      resets_done++;
    endtask

    task wait_links_open(int limit = 3000);
      int waited = 0;
      while (!(ready_seen[0] && ready_seen[1])) begin
        tick();
        waited++;
        if (waited > limit) bench_fail($sformatf("cycle %0d: links not open %0d cycles after reset", cycle, limit));
      end
    endtask

    // rst_n low for a few cycles between two edges, with nothing in flight
    task pulse_reset(string where);
      wait_quiet();
      @(cycle_done);
      #(0.3 * core_ns);
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      #0.1;
      check_reset_outputs(where);
      tick(4);
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      for (int t = 1; t < NUM_TAGS; t++) tag_vmid[t] = UNMAPPED_VMID;
      wait_links_open();
    endtask

    function void default_policies();
      link_on[0] = 1'b1;
      link_on[1] = 1'b1;
      eg_ready_percent = 100;
      eg_hold = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_delay_min[b] = 0;
        credit_delay_max[b] = 1;
        credit_gap[b] = 0;
        credit_hold[b] = 1'b0;
      end
    endfunction

    // Power on in functional mode. From a random start the core is judged only once its clock
    // has run with rst_n low, so rst_n stays low until a few cycles after the PLL has locked.
    task power_on();
      to_dut.rst_n = 1'b1;
      to_dut.test_mode = 1'b0;
      to_dut.scan_en = 1'b0;
      to_dut.scan_in = '0;
      to_dut.pll_mult = 6'd17;
      to_dut.ref_run = 1'b1;
      -> inputs_changed;
      #1.0;
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      in_reset_known = 1'b0;
      // the PLL locks on the 32nd reference edge
      #(31 * period_ns + 4 * core_ns);
      judging = 1'b1;
      in_reset_known = 1'b1;
      check_reset_outputs("power on, PLL locked");
      tick(12);
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      wait_links_open();
    endtask

    function void start_lane_log();
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_log_cycle[b].delete();
        lane_log_word[b].delete();
      end
      lane_recording = 1'b1;
    endfunction

    // ---------------------------------------------------------------------------
    // Flits

    function bit [FLIT_W-1:0] make_flit(bit [44:0] addr, bit [15:0] vmid, bit [1:0] sec,
                                                  bit [4:0] opcode, bit [10:0] src, bit [16:0] operand);
      return {addr, vmid, sec, opcode, src, operand};
    endfunction

    // Address tag 0 is never used, so that a valid victim always shows a nonzero vtag
    function bit [44:0] line_addr(int bank, int set, bit [22:0] atag);
      bit [22:0] t = atag == 0 ? 23'd1 : atag;
      return {t, 8'(set), 3'(bank), 5'(random32()), 6'(random32())};
    endfunction

    function bit [22:0] fresh_atag();
      bit [22:0] t = 23'(random32());
      return t == 0 ? 23'h5A5A5 : t;
    endfunction

    function bit [FLIT_W-1:0] lookup_flit(bit write, int bank, int set, bit [22:0] atag, int tag);
      lookup_src_next++;
      return make_flit(line_addr(bank, set, atag), tag_vmid[tag], tag_sec[tag], write ? OP_WRITE : OP_READ,
                       lookup_src_next, 17'(random32()));
    endfunction

    // Lookup of a new line with the given VMID and security state, whatever they map to
    function bit [FLIT_W-1:0] vmid_lookup_flit(bit write, int bank, int set, bit [15:0] vmid, bit [1:0] sec);
      lookup_src_next++;
      return make_flit(line_addr(bank, set, fresh_atag()), vmid, sec, write ? OP_WRITE : OP_READ, lookup_src_next,
                       17'(random32()));
    endfunction

    function bit [10:0] packet_src(bit [4:0] opcode);
      do packet_src_next++;
      while (model.key_busy(opcode, packet_src_next) || packet_src_next == 0);
      return packet_src_next;
    endfunction

    // Configuration packet: tag in addr[4:0], bank in addr[13:11], all else random
    function bit [FLIT_W-1:0] config_flit(bit [4:0] opcode, int tag, int bank, bit [16:0] operand);
      bit [44:0] addr = 45'(random96());
      addr[4:0] = 5'(tag);
      addr[13:11] = 3'(bank);
      return make_flit(addr, 16'(random32()), 2'(random32()), opcode, packet_src(opcode), operand);
    endfunction

    function bit [FLIT_W-1:0] map_flit(int entry, bit [15:0] vmid, bit [1:0] sec, int tag, bit entry_valid);
      bit [44:0] addr = 45'(random96());
      bit [16:0] operand = 17'(random32());
      addr[4:0] = 5'(entry);
      operand[4:0] = 5'(tag);
      operand[5] = entry_valid;
      return make_flit(addr, vmid, sec, OP_MAP_WRITE, packet_src(OP_MAP_WRITE), operand);
    endfunction

    function bit [FLIT_W-1:0] mask_flit(int tag, bit [15:0] mask);
      return config_flit(OP_MASK_WRITE, tag, random_in(0, 7), {1'(random32()), mask});
    endfunction

    function bit [FLIT_W-1:0] limit_flit(int tag, int limit);
      bit [16:0] operand = 17'(random32());
      operand[12:0] = 13'(limit);
      return config_flit(OP_LIMIT_WRITE, tag, random_in(0, 7), operand);
    endfunction

    function bit [FLIT_W-1:0] retire_flit(int tag);
      return config_flit(OP_RETIRE, tag, random_in(0, 7), 17'(random32()));
    endfunction

    function bit [FLIT_W-1:0] count_flit(int tag, int bank, bit misses);
      bit [16:0] operand = 17'(random32());
      operand[0] = misses;
      return config_flit(OP_COUNT_READ, tag, bank, operand);
    endfunction

    function bit [FLIT_W-1:0] error_read_flit(int bank);
      return config_flit(OP_ERROR_READ, random_in(0, 31), bank, 17'(random32()));
    endfunction

    function bit [FLIT_W-1:0] inject_flit(int bank, int flip);
      bit [16:0] operand = 17'(random32());
      operand[4:0] = 5'(flip);
      return config_flit(OP_ERROR_INJECT, random_in(0, 31), bank, operand);
    endfunction

    // ---------------------------------------------------------------------------
    // Sending and waiting

    function void step(string text);
      $display("%0d: %s", cycle, text);
    endfunction

    task send(int link, bit [FLIT_W-1:0] flit);
      if (link == 0) link_queue0.push_back(flit);
      else link_queue1.push_back(flit);
    endtask

    task send_any(bit [FLIT_W-1:0] flit);
      send(link_queue0.size() <= link_queue1.size() ? 0 : 1, flit);
    endtask

    // Both flits are offered at the same edge, link 0 first in ingress order
    task send_pair(bit [FLIT_W-1:0] flit0, bit [FLIT_W-1:0] flit1);
      wait_links_empty();
      while (!(ready_seen[0] && ready_seen[1])) tick();
      send(0, flit0);
      send(1, flit1);
      tick();
      if (!(ready_seen[0] && ready_seen[1]))
        $display("note: cycle %0d: paired flits not taken at one edge", cycle);
    endtask

    task wait_links_empty(int limit = 20000);
      int waited = 0;
      while (link_queue0.size() != 0 || link_queue1.size() != 0) begin
        tick();
        waited++;
        if (waited > limit)
          bench_fail($sformatf("cycle %0d: ingress has not taken its flits in %0d cycles (ready %b %b)", cycle,
                               limit, from_dut.in0_ready, from_dut.in1_ready));
      end
    endtask

    task wait_quiet(int limit = 20000);
      int waited = 0;
      wait_links_empty(limit);
      while (!model.quiet()) begin
        tick();
        waited++;
        if (waited > limit)
          bench_fail($sformatf("cycle %0d: still outstanding after %0d cycles:%s", cycle, limit, model.pending_text()));
      end
    endtask

    task finish_run();
      wait_quiet();
      tick(20);
      if (!model.quiet()) bench_fail($sformatf("cycle %0d: outstanding at the end:%s", cycle, model.pending_text()));
      $display("run %s: %0d cycles, %0d lookups, %0d packets, %0d lane words, %0d responses, %0d resets",
               test_name, cycle, lookups_in, packets_in, model.lane_words, model.responses, resets_done);
      for (int b = 0; b < NUM_BANKS; b++)
        $display("  bank %0d: %0d hits, %0d fills, %0d misses without a fill, %0d writebacks, %0d walks read from lookups",
                 b, model.bank[b].stat_hits, model.bank[b].stat_fills, model.bank[b].stat_no_alloc,
                 model.bank[b].stat_writebacks, model.bank[b].stat_resolved);
      $display("BENCH PASS");
      $finish;
    endtask

    // ---------------------------------------------------------------------------
    // Tag set-up

    task map_tag(int entry, int tag);
      tag_vmid[tag] = 16'h1000 + 16'(tag * 37);
      tag_sec[tag] = 2'(tag);
      send_any(map_flit(entry, tag_vmid[tag], tag_sec[tag], tag, 1'b1));
    endtask

    task map_tags(int first, int last);
      for (int t = first; t <= last; t++) map_tag(t, t);
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Traffic generator: lookups spread over the banks, to a few sets in each

    int        gen_sets = 16;
    int        gen_hit_percent = 50;
    int        gen_write_percent = 30;
    int        gen_tags[$];
    int        gen_bank = -1;
    int        gen_skip_tag = -1;
    int        bank_order[$];

    function int set_of(int bank, int index);
      return (index * 16 + bank * 5 + 3) % NUM_SETS;
    endfunction

    function int next_bank();
      int b;
      int k;
      if (gen_bank >= 0) return gen_bank;
      if (bank_order.size() == 0) begin
        for (int i = 0; i < NUM_BANKS; i++) bank_order.push_back(i);
        for (int i = NUM_BANKS - 1; i > 0; i--) begin
          k = random_in(0, i);
          b = bank_order[i];
          bank_order[i] = bank_order[k];
          bank_order[k] = b;
        end
      end
      return bank_order.pop_front();
    endfunction

    // A valid line of the set as the model has it now, for a hit
    function bit pick_line(int bank, int set, output bit [22:0] atag, output int tag);
      int start = random_in(0, NUM_WAYS - 1);
      int w;
      for (int k = 0; k < NUM_WAYS; k++) begin
        w = (start + k) % NUM_WAYS;
        if (model.bank[bank].valid[set][w] && !model.bank[bank].bad[set][w]
            && int'(model.bank[bank].owner[set][w]) != gen_skip_tag) begin
          atag = model.bank[bank].atag[set][w];
          tag = model.bank[bank].owner[set][w];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [FLIT_W-1:0] gen_lookup();
      int        bank = next_bank();
      int        set = set_of(bank, random_in(0, gen_sets - 1));
      bit        write = chance(gen_write_percent);
      bit [22:0] atag;
      int        tag;
      if (chance(gen_hit_percent) && pick_line(bank, set, atag, tag)) return lookup_flit(write, bank, set, atag, tag);
      tag = gen_tags[random_in(0, gen_tags.size() - 1)];
      return lookup_flit(write, bank, set, fresh_atag(), tag);
    endfunction

    // Both links offered a request in every cycle
    task full_load(int cycles);
      repeat (cycles) begin
        while (link_queue0.size() < 2) send(0, gen_lookup());
        while (link_queue1.size() < 2) send(1, gen_lookup());
        tick();
      end
    endtask

    // ---------------------------------------------------------------------------
    // Directed steps

    bit [22:0] filled[$];
    int        fresh_set_next = 0;

    function int fresh_set();
      fresh_set_next = (fresh_set_next + 7) % NUM_SETS;
      return fresh_set_next;
    endfunction

    // Misses to new lines of one set, on alternating links, in order; their address tags go to filled
    task fill_set(int bank, int set, int count, int tag, bit write);
      bit [22:0] atag;
      filled.delete();
      for (int i = 0; i < count; i++) begin
        atag = fresh_atag();
        filled.push_back(atag);
        send(i % 2, lookup_flit(write, bank, set, atag, tag));
      end
      wait_quiet();
    endtask

    task read_back(int bank, int set, int tag);
      foreach (filled[i]) send(i % 2, lookup_flit(1'b0, bank, set, filled[i], tag));
      wait_quiet();
    endtask

    task read_all_counts(int first_tag, int last_tag);
      for (int b = 0; b < NUM_BANKS; b++)
        for (int t = first_tag; t <= last_tag; t++) begin
          send_any(count_flit(t, b, 1'b0));
          send_any(count_flit(t, b, 1'b1));
        end
      wait_quiet();
    endtask

    task read_error_logs();
      for (int b = 0; b < NUM_BANKS; b++) send_any(error_read_flit(b));
      wait_quiet();
    endtask

    // With every credit held back, each lane must carry exactly eight words
    task check_eight_credits();
      longint words_before [NUM_BANKS];
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_hold[b] = 1'b1;
        words_before[b] = model.lane_words_of[b];
      end
      for (int i = 0; i < LANE_CREDITS + 1; i++)
        for (int b = 0; b < NUM_BANKS; b++) send_any(lookup_flit(1'b0, b, 130 + i, fresh_atag(), 0));
      tick(120);
      for (int b = 0; b < NUM_BANKS; b++)
        if (model.lane_words_of[b] - words_before[b] != LANE_CREDITS)
          bench_fail($sformatf("cycle %0d: lane %0d carried %0d words on the credits it had after reset (expected %0d)",
                               cycle, b, model.lane_words_of[b] - words_before[b], LANE_CREDITS));
      for (int b = 0; b < NUM_BANKS; b++) credit_hold[b] = 1'b0;
      wait_quiet();
    endtask

    function bit [FLIT_W-1:0] random_packet(bit allow_retire, bit allow_inject);
      int kind = random_in(0, 9);
      int tag = random_in(0, NUM_TAGS - 1);
      case (kind)
        0: begin
          if (model.retiring[tag] || tag == 0) tag = 0;
          return map_flit(random_in(0, MAP_ENTRIES - 1), 16'h1000 + 16'(tag * 37), 2'(tag), tag, tag != 0 && chance(80));
        end
        1: return model.retiring[tag] ? count_flit(tag, random_in(0, 7), 1'b0) : mask_flit(tag, 16'(random32()) | 16'h0101);
        2: return limit_flit(tag, chance(50) ? random_in(0, 64) : (chance(50) ? 4096 : 8191));
        3: return allow_retire && !model.retiring[tag] && model.open_retires() < 2 ? retire_flit(tag)
                  : count_flit(tag, random_in(0, 7), 1'b1);
        4, 5: return count_flit(tag, random_in(0, 7), 1'(random32()));
        6: return error_read_flit(random_in(0, 7));
        7: return allow_inject ? inject_flit(random_in(0, 7), random_in(0, 31)) : error_read_flit(random_in(0, 7));
        8: return config_flit(chance(50) ? 5'(random_in(2, 15)) : 5'(random_in(23, 31)), tag, random_in(0, 7), 17'(random32()));
        default: return count_flit(tag, random_in(0, 7), 1'b0);
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Run: a few single requests, for bring-up

    task run_smoke();
      watchdog_us = 30.0;
      power_on();
      send(0, lookup_flit(1'b0, 2, 5, fresh_atag(), 0));
      wait_quiet();
      send(1, count_flit(0, 2, 1'b1));
      wait_quiet();
      map_tags(1, 2);
      send(0, lookup_flit(1'b1, 3, 6, fresh_atag(), 1));
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Run: workload, with the figures

    // Warm-up of the workload, then a retire of tag 5 under the uniform full load. The
    // ingress rate is measured in the first 2,000 cycles of the walk.
    task uniform_retire(output real ingress_rate);
      longint start_cycle;
      longint start_lookups;

      gen_bank = -1;
      map_tags(1, 12);
      send_any(mask_flit(1, 16'h00FF));
      send_any(mask_flit(2, 16'hFF00));
      send_any(mask_flit(4, 16'h0FF0));
      send_any(limit_flit(7, 24));
      send_any(limit_flit(8, 40));
      wait_quiet();

      // Warm-up: mostly allocating misses, many of them writes
      gen_tags = '{0, 1, 2, 3, 4, 5, 5, 5, 6, 7, 8, 9, 10, 11, 12};
      gen_sets = 16;
      gen_hit_percent = 25;
      gen_write_percent = 60;
      full_load(1200);

      // Configuration packets among the lookups
      gen_hit_percent = 70;
      gen_write_percent = 30;
      for (int i = 0; i < 16; i++) begin
        full_load(16);
        case (i % 4)
          0: send(i % 2, count_flit(random_in(1, 12), random_in(0, 7), 1'(i / 4)));
          1: send(i % 2, mask_flit(random_in(9, 12), 16'hFFFF >> random_in(0, 8)));
          2: send(i % 2, limit_flit(random_in(9, 12), random_in(100, 4096)));
          default: send(i % 2, error_read_flit(random_in(0, 7)));
        endcase
      end

      // One retire, then the steady window under full load
      step("retire and steady window");
      send(0, retire_flit(5));
      while (!model.retire_open[5]) full_load(1);
      start_cycle = cycle;
      start_lookups = lookups_in;
      full_load(2000);
      ingress_rate = real'(lookups_in - start_lookups) / real'(cycle - start_cycle);
      for (int i = 0; model.retire_open[5]; i++) begin
        if (i > 8000) bench_fail("retire of tag 5 never answered");
        full_load(1);
      end
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) send_any(count_flit(5, b, 1'b0));
      send_any(mask_flit(5, 16'hFFFF));
      wait_quiet();
    endtask

    task run_workload();
      longint start_cycle;
      longint start_words;
      real    ingress_rate;
      real    bank_rate;
      real    miss_rate;

      watchdog_us = 100.0;
      power_on();
      uniform_retire(ingress_rate);

      // Read hits to one bank
      gen_bank = 3;
      gen_hit_percent = 100;
      gen_write_percent = 0;
      full_load(100);
      start_cycle = cycle;
      start_words = model.lane_words_of[3];
      full_load(600);
      bank_rate = real'(model.lane_words_of[3] - start_words) / real'(cycle - start_cycle);
      wait_quiet();

      // Allocating misses to one bank
      gen_bank = 6;
      gen_hit_percent = 0;
      gen_write_percent = 50;
      gen_tags = '{0, 3, 9};
      full_load(100);
      start_cycle = cycle;
      start_words = model.lane_words_of[6];
      full_load(600);
      miss_rate = real'(model.lane_words_of[6] - start_words) / real'(cycle - start_cycle);
      wait_quiet();

      // Latency of single lookups into empty queues
      gen_bank = -1;
      gen_hit_percent = 50;
      gen_write_percent = 50;
      gen_tags = '{0, 3, 6, 9};
      model.latency_max = 0;
      for (int i = 0; i < 48; i++) begin
        send(i % 2, gen_lookup());
        wait_quiet();
        if (model.latency_last != 9)
          bench_fail($sformatf("cycle %0d: single lookup took %0d cycles from ingress to lane (expected 9)", cycle,
                               model.latency_last));
        tick(random_in(0, 6));
      end

      // The rates that the specification states for a uniform spread, read hits and allocating
      // misses, less a few cycles in which a bank may legitimately hold ingress
      if (ingress_rate < 1.99)
        bench_fail($sformatf("ingress took %0.3f lookups per cycle on a uniform spread (expected 2.0)", ingress_rate));
      if (bank_rate < 0.99)
        bench_fail($sformatf("bank 3 served %0.3f read hits per cycle (expected 1.0)", bank_rate));
      if (miss_rate < 0.49)
        bench_fail($sformatf("bank 6 served %0.3f allocating misses per cycle (expected 0.5)", miss_rate));

      $display("FIGURE ingress_lookups_per_cycle %0.3f", ingress_rate);
      $display("FIGURE bank_lookups_per_cycle %0.3f", bank_rate);
      $display("FIGURE ingress_to_lane_cycles %0d", model.latency_max);
      $display("FIGURE bank_miss_lookups_per_cycle %0.3f", miss_rate);
    endtask

    // ---------------------------------------------------------------------------
    // Run: hazards between close lookups to one line, one SRAM word or one set

    task run_hazards();
      int        bank;
      int        set;
      bit [22:0] line;
      bit [22:0] pool [2][24];
      int        sets [2];

      watchdog_us = 100.0;
      power_on();
      map_tags(1, 4);
      send_any(mask_flit(1, 16'h00FF));
      send_any(mask_flit(2, 16'hFFF0));
      send_any(limit_flit(3, 20));
      wait_quiet();

      // Two misses to one line: at one edge on both links, and back to back on one link
      for (int k = 0; k < 4; k++) begin
        bank = k;
        set = fresh_set();
        line = fresh_atag();
        send_pair(lookup_flit(k[0], bank, set, line, 3), lookup_flit(k[1], bank, set, line, 3));
        wait_quiet();
        line = fresh_atag();
        send(0, lookup_flit(k[1], bank, set, line, 3));
        send(0, lookup_flit(k[0], bank, set, line, 3));
        send(0, lookup_flit(1'b0, bank, set, line, 3));
        wait_quiet();
        line = fresh_atag();
        send(0, lookup_flit(1'b1, bank, set, line, 1));
        send(0, lookup_flit(1'b0, bank, set, line, 2));
        send(1, lookup_flit(1'b0, bank, set, line, 2));
        wait_quiet();
      end
      // ... and into a full set, where the fill replaces a valid line
      for (int k = 0; k < 4; k++) begin
        bank = 4 + k;
        set = fresh_set();
        fill_set(bank, set, NUM_WAYS, 3, k[0]);
        line = fresh_atag();
        send_pair(lookup_flit(1'b0, bank, set, line, 3), lookup_flit(1'b1, bank, set, line, 3));
        line = fresh_atag();
        send(0, lookup_flit(1'b1, bank, set, line, 3));
        send(0, lookup_flit(1'b1, bank, set, line, 3));
        send(1, lookup_flit(1'b0, bank, set, fresh_atag(), 3));
        send(1, lookup_flit(1'b0, bank, set, line, 3));
        wait_quiet();
        read_back(bank, set, 3);
      end

      // A tag write one to four cycles behind a fill into the same SRAM word
      for (int gap = 0; gap <= 4; gap++) begin
        for (int order = 0; order < 2; order++) begin
          bank = (gap + order) % NUM_BANKS;
          set = fresh_set();
          fill_set(bank, set, 3, 3, 1'b0);
          line = fresh_atag();
          if (gap == 0) begin
            if (order == 0) send_pair(lookup_flit(1'b0, bank, set, line, 3), lookup_flit(1'b1, bank, set, filled[2], 3));
            else send_pair(lookup_flit(1'b1, bank, set, filled[1], 3), lookup_flit(1'b1, bank, set, line, 3));
          end else begin
            wait_links_empty();
            if (order == 0) send(0, lookup_flit(1'b0, bank, set, line, 3));
            else send(0, lookup_flit(1'b1, bank, set, filled[1], 3));
            tick(gap);
            if (order == 0) send(0, lookup_flit(1'b1, bank, set, filled[2], 3));
            else send(0, lookup_flit(1'b1, bank, set, line, 3));
          end
          wait_quiet();
          filled.push_back(line);
          read_back(bank, set, 3);
          // two fills into one word, then a write hit to a third way of it
          filled.delete();
          for (int i = 0; i < 3; i++) filled.push_back(fresh_atag());
          send(0, lookup_flit(1'b0, bank, set, filled[0], 3));
          send(1, lookup_flit(1'b1, bank, set, filled[1], 3));
          tick(gap);
          send(0, lookup_flit(1'b1, bank, set, filled[2], 3));
          send(0, lookup_flit(1'b1, bank, set, filled[0], 3));
          wait_quiet();
          read_back(bank, set, 3);
        end
      end

      // A hit, then a miss into the same full set zero to six cycles later
      for (int gap = 0; gap <= 6; gap++) begin
        bank = gap % NUM_BANKS;
        set = fresh_set();
        fill_set(bank, set, NUM_WAYS, 3, 1'b0);
        line = filled[random_in(0, NUM_WAYS - 1)];
        if (gap == 0) begin
          send_pair(lookup_flit(1'b0, bank, set, line, 3), lookup_flit(1'b0, bank, set, fresh_atag(), 3));
        end else begin
          wait_links_empty();
          send(0, lookup_flit(chance(50), bank, set, line, 3));
          tick(gap);
          send(0, lookup_flit(1'b0, bank, set, fresh_atag(), 3));
        end
        send(0, lookup_flit(1'b1, bank, set, fresh_atag(), 3));
        send(1, lookup_flit(1'b0, bank, set, fresh_atag(), 3));
        wait_quiet();
        read_back(bank, set, 3);
      end

      // Age updates of back-to-back lookups to one set, then misses that choose by age
      for (int k = 0; k < 6; k++) begin
        bank = k % NUM_BANKS;
        set = fresh_set();
        fill_set(bank, set, NUM_WAYS, 3, 1'b0);
        wait_links_empty();
        for (int i = 0; i < 6; i++) send(i % 2, lookup_flit(chance(30), bank, set, filled[random_in(0, NUM_WAYS - 1)], 3));
        for (int i = 0; i < 6; i++) send(i % 2, lookup_flit(chance(30), bank, set, fresh_atag(), 3));
        for (int i = 0; i < 6; i++) send(i % 2, lookup_flit(chance(30), bank, set, filled[random_in(0, NUM_WAYS - 1)], 3));
        for (int i = 0; i < 6; i++) send(i % 2, lookup_flit(chance(30), bank, set, fresh_atag(), 3));
        wait_quiet();
      end

      // Tight random traffic: two sets of one bank, a small pool of lines, three tags
      for (int burst = 0; burst < 8; burst++) begin
        bank = burst;
        sets[0] = fresh_set();
        sets[1] = fresh_set();
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 24; i++) pool[s][i] = fresh_atag();
        for (int c = 0; c < 160; c++) begin
          for (int l = 0; l < 2; l++) begin
            int s = random_in(0, 1);
            if (chance(3)) send(l, chance(50) ? mask_flit(1, 16'(random32()) | 16'h0001) : limit_flit(3, random_in(0, 24)));
            else if ((l == 0 ? link_queue0.size() : link_queue1.size()) < 2)
              send(l, lookup_flit(chance(40), bank, sets[s], pool[s][random_in(0, 23)], random_in(1, 3)));
          end
          tick();
        end
        wait_quiet();
      end
      read_all_counts(0, 4);

      step("oldest way by age");
      oldest_sweep();
      read_all_counts(5, 7);

      step("oldest own way at the limit");
      limit_sweep();
      read_all_counts(8, 15);

      step("ages after an ageing miss");
      aged_sweep();
      read_all_counts(16, 23);

      reissue_hazards();
      history_after_count();
    endtask

    // Age history behind a set op. A walk of tag 4, which holds no line, runs in every bank
    // while a burst to bank 0 fills its queue: read hits to ways 0 and 1 of set 100, a count
    // read whose set field is 200, read hits to ways 2 and 3 of set 100 and a miss in set 200.
    // The count read is the third head issue since the last set op, so a set op follows it and
    // the miss issues three cycles after that set op. The set op's ages are the history that
    // the miss may take, and those of set 100 must not stand in for set 200, whose only age 6
    // is way 5.
    task history_after_count();
      int        near = 100;
      int        far = 200;
      bit [FLIT_W-1:0] count;

      step("age history behind a set op");
      pulse_reset("age history behind a set op");
      map_tags(1, 4);
      for (int s = 0; s < 2; s++) begin
        fill_set(0, s == 0 ? near : far, NUM_WAYS, 2, 1'b0);
        if (s == 1)
          for (int w = 0; w < NUM_WAYS; w++)
            if (w != 5) send(w % 2, lookup_flit(1'b0, 0, far, filled[w], 2));
      end
      wait_quiet();
      for (int w = 0; w < NUM_WAYS; w++)
        if (model.bank[0].age[near][w] != 6 || model.bank[0].age[far][w] != (w == 5 ? 6 : 0))
          bench_fail($sformatf("bench: bank 0 way %0d not set up for the age history (ages %0d and %0d)", w,
                               model.bank[0].age[near][w], model.bank[0].age[far][w]));

      wait_links_empty();
      send(0, retire_flit(4));
      tick(40);
      count = count_flit(2, 0, 1'b0);
      count[FLIT_ADDR_LSB + SET_LSB +: SET_W] = SET_W'(far);
      send(0, lookup_flit(1'b0, 0, near, model.bank[0].atag[near][0], 2));
      send(1, lookup_flit(1'b0, 0, near, model.bank[0].atag[near][1], 2));
      send(0, count);
      send(1, lookup_flit(1'b0, 0, near, model.bank[0].atag[near][2], 2));
      send(0, lookup_flit(1'b0, 0, near, model.bank[0].atag[near][3], 2));
      send(1, lookup_flit(1'b0, 0, far, fresh_atag(), 2));
      wait_retire_idle(4);
      wait_quiet();
      if (model.bank[0].age[far][5] != 6 || model.bank[0].owner[far][5] != 2)
        bench_fail("bench: the miss in set 200 did not take way 5");
      unmask_all();
    endtask

    // Re-issues of one set with lookups in flight. After a reset the walk of tag 1 starts at
    // set 0, where tag 1 holds dirty lines in ways 4, 5 and 6 of every bank and way 7, in the
    // same SRAM word, is invalid. Behind the retire come an allocating miss of tag 2, which may
    // take only way 7, and one of tag 3, which may take only way 6 and so evicts tag 1's line
    // there. Their delay differs by bank and by pass, so that in some banks they issue between
    // the set op and the re-issues. The fill of way 7 must outlive the re-issues' writes of its
    // word, the evicted line leaves only in the lookup's lane word, and tag 1's lines must miss.
    task reissue_hazards();
      string     summary;
      int        fill_between [$];
      int        evict_claimed [$];
      bit [22:0] own [NUM_BANKS][3];
      bit [22:0] fill_line [NUM_BANKS];
      bit [22:0] evict_line [NUM_BANKS];
      int        first_writeback;
      int        second_writeback;
      int        last_writeback;
      int        writebacks;
      int        fill_word;
      int        evict_word;
      bit [55:0] word;

      for (int pass = 0; pass < 6; pass++) begin
        step($sformatf("lookups in flight between re-issues, pass %0d", pass));
        pulse_reset($sformatf("re-issue hazards, pass %0d", pass));
        map_tags(1, 3);
        send_any(mask_flit(1, 16'h0070));
        send_any(mask_flit(2, 16'h0080));
        send_any(mask_flit(3, 16'h0040));
        wait_quiet();
        for (int b = 0; b < NUM_BANKS; b++)
          for (int i = 0; i < 3; i++) send(b % 2, lookup_flit(1'b1, b, 0, fresh_atag(), 1));
        wait_quiet();
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int i = 0; i < 3; i++) begin
            if (!(model.bank[b].valid[0][4 + i] && model.bank[b].dirty[0][4 + i] && model.bank[b].owner[0][4 + i] == 1))
              bench_fail($sformatf("bench: bank %0d set 0 way %0d holds no dirty line of tag 1", b, 4 + i));
            own[b][i] = model.bank[b].atag[0][4 + i];
          end
          fill_line[b] = fresh_atag();
          evict_line[b] = fresh_atag();
        end

        start_lane_log();
        wait_links_empty();
        send(0, retire_flit(1));
        tick(pass + 1);
        for (int b = 0; b < NUM_BANKS; b++) begin
          send(b % 2, lookup_flit(1'b1, b, 0, fill_line[b], 2));
          send(b % 2, lookup_flit(1'b0, b, 0, evict_line[b], 3));
        end
        wait_retire_idle(1);
        wait_quiet();
        lane_recording = 1'b0;

        // Order on each lane: the set op's writeback, the lookups in flight, then the
        // re-issues' writebacks back to back
        for (int b = 0; b < NUM_BANKS; b++) begin
          first_writeback = -1;
          second_writeback = -1;
          last_writeback = -1;
          writebacks = 0;
          fill_word = -1;
          evict_word = -1;
          for (int i = 0; i < lane_log_word[b].size(); i++) begin
            word = lane_log_word[b][i];
            if (word[55:54] == LANE_WRITEBACK && word[46:39] == 0) begin
              if (first_writeback < 0) first_writeback = i;
              else if (second_writeback < 0) second_writeback = i;
              last_writeback = i;
              writebacks++;
            end else if (word[55:54] != LANE_WRITEBACK && word[46:39] == 0 && word[38:34] == 2) begin
              fill_word = i;
            end else if (word[55:54] != LANE_WRITEBACK && word[46:39] == 0 && word[38:34] == 3) begin
              evict_word = i;
              if (first_writeback >= 0 && word[53] && word[51] && word[50:47] == 6 && word[33:11] == own[b][2])
                evict_claimed.push_back(b);
            end
          end
          if (first_writeback >= 0 && first_writeback < fill_word && fill_word < last_writeback)
            fill_between.push_back(b);
          $display("  bank %0d: lane order set op writeback %0d, fill of way 7 %0d, miss to way 6 %0d, last writeback %0d",
                   b, first_writeback, fill_word, evict_word, last_writeback);
          if (second_writeback >= 0 && last_writeback - second_writeback != writebacks - 2)
            bench_fail($sformatf("cycle %0d: lane %0d: a lookup's word between the re-issue writebacks of set 0", cycle, b));
        end

        for (int b = 0; b < NUM_BANKS; b++) begin
          send(b % 2, lookup_flit(1'b0, b, 0, fill_line[b], 2));
          send(b % 2, lookup_flit(1'b0, b, 0, evict_line[b], 3));
          for (int i = 0; i < 3; i++) send(b % 2, lookup_flit(1'b0, b, 0, own[b][i], 1));
        end
        wait_quiet();
        read_all_counts(1, 3);
      end

      summary = $sformatf("fill of the same word between re-issues in %0d banks, claimed line evicted in %0d",
                          fill_between.size(), evict_claimed.size());
      $display("re-issue hazards: %s", summary);
      if (fill_between.size() == 0 || evict_claimed.size() == 0) bench_fail({"re-issue hazards not reached: ", summary});
    endtask

    // Victim by age in one full set of every bank. Way w is brought to age a alone: a hit
    // clears it, a miss of tag 5 (mask holding only way x) refills way x at age 6, and each
    // miss of tag 6 (mask holding ways w and x) replaces way x again and ages way w by one.
    // Hits then clear every other way, and a miss of tag 7 (full mask) must take way w.
    task oldest_sweep();
      int        sets [NUM_BANKS];
      bit [22:0] way_line [NUM_BANKS][NUM_WAYS];
      int        x;

      map_tags(5, 7);
      for (int b = 0; b < NUM_BANKS; b++) begin
        sets[b] = fresh_set();
        fill_set(b, sets[b], NUM_WAYS, 7, 1'b0);
        for (int v = 0; v < NUM_WAYS; v++) way_line[b][v] = model.bank[b].atag[sets[b]][v];
      end
      for (int w = 0; w < NUM_WAYS; w++) begin
        x = (w + 1) % NUM_WAYS;
        send_any(mask_flit(5, 16'h0001 << x));
        send_any(mask_flit(6, (16'h0001 << w) | (16'h0001 << x)));
        wait_quiet();
        for (int a = 1; a <= 6; a++) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            send(b % 2, lookup_flit(1'b0, b, sets[b], way_line[b][w], 7));
            for (int i = 0; i <= a; i++) begin
              way_line[b][x] = fresh_atag();
              send(b % 2, lookup_flit(chance(25), b, sets[b], way_line[b][x], i == 0 ? 5 : 6));
            end
          end
          for (int v = 0; v < NUM_WAYS; v++)
            for (int b = 0; b < NUM_BANKS; b++)
              if (v != w) send(b % 2, lookup_flit(chance(25), b, sets[b], way_line[b][v], 7));
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            for (int v = 0; v < NUM_WAYS; v++)
              if (!model.bank[b].valid[sets[b]][v] || model.bank[b].atag[sets[b]][v] != way_line[b][v]
                  || (v == w ? model.bank[b].age[sets[b]][v] != a : model.bank[b].age[sets[b]][v] >= a))
                bench_fail($sformatf("bench: bank %0d set %0d way %0d not set up for way %0d at age %0d (age %0d)",
                                     b, sets[b], v, w, a, model.bank[b].age[sets[b]][v]));
            way_line[b][w] = fresh_atag();
            send(b % 2, lookup_flit(1'b0, b, sets[b], way_line[b][w], 7));
          end
        end
      end
      send_any(mask_flit(5, 16'hFFFF));
      send_any(mask_flit(6, 16'hFFFF));
      wait_quiet();
    endtask

    // Victim by age at the limit. In bank b, tag 8 + b owns a full set and its limit is its
    // line count, so every miss of it replaces an own line. Way w is brought to age a with
    // the tag's own misses: a mask of way x alone refills x at age 6, and a mask of ways w
    // and x then replaces x and ages w by one each time. Hits clear every other way, and a
    // miss with the full mask must take way w. Banks sweep different ways at the same time.
    task limit_sweep();
      int sets [NUM_BANKS];
      int target [NUM_BANKS];
      int spare_way [NUM_BANKS];

      map_tags(8, 15);
      for (int b = 0; b < NUM_BANKS; b++) begin
        sets[b] = fresh_set();
        for (int i = 0; i < NUM_WAYS; i++) send(b % 2, lookup_flit(chance(30), b, sets[b], fresh_atag(), 8 + b));
      end
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) send_any(limit_flit(8 + b, model.bank[b].lines[8 + b]));
      wait_quiet();

      for (int round = 0; round < 2; round++)
        for (int a = 1; a <= 6; a++) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            target[b] = 2 * b + round;
            spare_way[b] = (target[b] + 1 + round) % NUM_WAYS;
            send(b % 2, mask_flit(8 + b, 16'h0001 << spare_way[b]));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            send(b % 2, lookup_flit(1'b0, b, sets[b], model.bank[b].atag[sets[b]][target[b]], 8 + b));
            send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 8 + b));
            send(b % 2, mask_flit(8 + b, (16'h0001 << target[b]) | (16'h0001 << spare_way[b])));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++)
            for (int i = 0; i < a; i++) send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 8 + b));
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            for (int v = 0; v < NUM_WAYS; v++)
              if (v != target[b]) send(b % 2, lookup_flit(chance(25), b, sets[b], model.bank[b].atag[sets[b]][v], 8 + b));
            send(b % 2, mask_flit(8 + b, 16'hFFFF));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            for (int v = 0; v < NUM_WAYS; v++)
              if (!model.bank[b].valid[sets[b]][v] || model.bank[b].owner[sets[b]][v] != 8 + b
                  || model.bank[b].age[sets[b]][v] != (v == target[b] ? a : 0))
                bench_fail($sformatf("bench: bank %0d set %0d way %0d not set up for way %0d at age %0d (age %0d)",
                                     b, sets[b], v, target[b], a, model.bank[b].age[sets[b]][v]));
            if (model.bank[b].lines[8 + b] < model.limit[8 + b])
              bench_fail($sformatf("bench: tag %0d below its limit in bank %0d", 8 + b, b));
            send(b % 2, lookup_flit(1'b0, b, sets[b], fresh_atag(), 8 + b));
          end
          wait_quiet();
        end

      // Every own line at age 0: the tie goes to the lowest permitted way, which is way
      // (10 + b) % 16 in bank b
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int v = 0; v < NUM_WAYS; v++)
          send(b % 2, lookup_flit(1'b0, b, sets[b], model.bank[b].atag[sets[b]][v], 8 + b));
        target[b] = (10 + b) % NUM_WAYS;
        send(b % 2, mask_flit(8 + b, 16'hFFFF << target[b]));
      end
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int v = 0; v < NUM_WAYS; v++)
          if (model.bank[b].owner[sets[b]][v] != 8 + b || model.bank[b].age[sets[b]][v] != 0)
            bench_fail($sformatf("bench: bank %0d set %0d way %0d not set up for the age 0 tie (age %0d)",
                                 b, sets[b], v, model.bank[b].age[sets[b]][v]));
        send(b % 2, lookup_flit(1'b1, b, sets[b], fresh_atag(), 8 + b));
      end
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++)
        if (model.bank[b].age[sets[b]][target[b]] != 6)
          bench_fail($sformatf("bench: bank %0d set %0d: the tie at the limit did not take way %0d", b, sets[b],
                               target[b]));

      for (int b = 0; b < NUM_BANKS; b++) begin
        send_any(mask_flit(8 + b, 16'hFFFF));
        send_any(limit_flit(8 + b, 4096));
      end
      wait_quiet();
    endtask

    // Ages after an ageing miss. In a full set of bank b, owned by tag 16 + b, ways v and w
    // (v just below w) are brought to age m together: a mask of way x alone refills x at age
    // 6, and a mask of v, w and x then replaces x and ages both by one each time. A miss with
    // a mask of v and w replaces v and ages w to 7, so the next miss must take w and not the
    // refilled v at age 6.
    task aged_sweep();
      int sets [NUM_BANKS];
      int low [NUM_BANKS];
      int high [NUM_BANKS];
      int spare_way [NUM_BANKS];

      map_tags(16, 23);
      for (int b = 0; b < NUM_BANKS; b++) begin
        sets[b] = fresh_set();
        for (int i = 0; i < NUM_WAYS; i++) send(b % 2, lookup_flit(chance(30), b, sets[b], fresh_atag(), 16 + b));
      end
      wait_quiet();

      for (int round = 0; round < 2; round++)
        for (int m = 1; m <= 6; m++) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            high[b] = 1 + (2 * b + round) % (NUM_WAYS - 1);
            low[b] = high[b] - 1;
            spare_way[b] = (high[b] + 1 + round) % NUM_WAYS;
            send(b % 2, mask_flit(16 + b, 16'h0001 << spare_way[b]));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            send(b % 2, lookup_flit(1'b0, b, sets[b], model.bank[b].atag[sets[b]][low[b]], 16 + b));
            send(b % 2, lookup_flit(chance(25), b, sets[b], model.bank[b].atag[sets[b]][high[b]], 16 + b));
            send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 16 + b));
            send(b % 2, mask_flit(16 + b, (16'h0001 << low[b]) | (16'h0001 << high[b]) | (16'h0001 << spare_way[b])));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            for (int i = 0; i < m; i++) send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 16 + b));
            send(b % 2, mask_flit(16 + b, (16'h0001 << low[b]) | (16'h0001 << high[b])));
          end
          wait_quiet();
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (model.bank[b].age[sets[b]][low[b]] != m || model.bank[b].age[sets[b]][high[b]] != m)
              bench_fail($sformatf("bench: bank %0d set %0d ways %0d and %0d not both at age %0d (ages %0d and %0d)",
                                   b, sets[b], low[b], high[b], m, model.bank[b].age[sets[b]][low[b]],
                                   model.bank[b].age[sets[b]][high[b]]));
            send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 16 + b));
            send(b % 2, lookup_flit(chance(25), b, sets[b], fresh_atag(), 16 + b));
          end
          wait_quiet();
        end
      for (int b = 0; b < NUM_BANKS; b++) send(b % 2, mask_flit(16 + b, 16'hFFFF));
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Run: retires under load

    task wait_retire(int tag, int limit = 12000);
      for (int i = 0; model.retire_open[tag]; i++) begin
        if (i > limit) bench_fail($sformatf("cycle %0d: retire of tag %0d not answered in %0d cycles", cycle, tag, limit));
        full_load(1);
      end
    endtask

    // A retire with no traffic offered
    task wait_retire_idle(int tag, int limit = 4000);
      for (int i = 0; !model.retire_open[tag] || link_queue0.size() + link_queue1.size() != 0; i++) begin
        if (i > 100) bench_fail($sformatf("cycle %0d: retire of tag %0d not accepted", cycle, tag));
        tick();
      end
      for (int i = 0; model.retire_open[tag]; i++) begin
        if (i > limit) bench_fail($sformatf("cycle %0d: retire of tag %0d not answered in %0d cycles", cycle, tag, limit));
        tick();
      end
    endtask

    task run_retire();
      int     packed_set = 200;
      longint start;

      watchdog_us = 300.0;
      power_on();
      map_tags(1, 12);

      // Dirty lines of tags 3, 5 and 9 in eight sets of every bank
      gen_tags = '{3, 5, 9, 11, 0};
      gen_sets = 8;
      gen_hit_percent = 10;
      gen_write_percent = 80;
      full_load(700);
      // One set of bank 4 packed with dirty lines of tag 5
      for (int i = 0; i < 14; i++) send_any(lookup_flit(1'b1, 4, packed_set, fresh_atag(), 5));
      for (int i = 0; i < 2; i++) send_any(lookup_flit(1'b0, 4, packed_set, fresh_atag(), 11));
      wait_quiet();

      // Retire tag 5 under full load, with slow credits on two lanes and one lane held
      step("retire under full load");
      gen_hit_percent = 60;
      gen_write_percent = 40;
      gen_tags = '{3, 9, 11, 0};
      credit_gap[2] = 3;
      credit_delay_max[5] = 4;
      send(0, retire_flit(5));
      while (!model.retire_open[5]) full_load(1);
      start = cycle;
      send(1, mask_flit(5, 16'hFFFF));
      send(1, map_flit(20, 16'h7777, 2'd1, 5, 1'b1));
      send(1, retire_flit(5));
      send(1, count_flit(5, 4, 1'b0));
      send(1, limit_flit(5, 100));
      for (int i = 0; model.retire_open[5]; i++) begin
        if (i > 12000) bench_fail("retire of tag 5 not answered");
        if (i == 50) credit_hold[6] = 1'b1;
        if (i == 250) credit_hold[6] = 1'b0;
        if (i % 3 == 0) send(i % 2, lookup_flit(chance(20), 4, packed_set, fresh_atag(), 11));
        if (i % 7 == 0) begin
          bit [22:0] atag;
          int        owner;
          if (pick_line(4, packed_set, atag, owner)) send(i % 2, lookup_flit(chance(50), 4, packed_set, atag, owner));
        end
        if (i % 97 == 0) send(i % 2, count_flit(5, random_in(0, 7), 1'b0));
        full_load(1);
      end
      credit_hold[6] = 1'b0;
      credit_gap[2] = 0;
      credit_delay_max[5] = 1;
      wait_quiet();
      read_all_counts(5, 5);
      send_any(mask_flit(5, 16'hFFFF));
      send_any(limit_flit(5, 4096));
      wait_quiet();

      // Two overlapping retires, 100 cycles apart
      step("overlapping retires");
      gen_tags = '{3, 9, 11, 0, 5};
      gen_hit_percent = 20;
      gen_write_percent = 80;
      full_load(500);
      gen_tags = '{11, 0, 12};
      gen_hit_percent = 60;
      gen_write_percent = 40;
      send(0, retire_flit(3));
      while (!model.retire_open[3]) full_load(1);
      full_load(100);
      send(1, retire_flit(9));
      for (int i = 0; model.retire_open[3] || model.retire_open[9]; i++) begin
        if (i > 12000) bench_fail("overlapping retires of tags 3 and 9 not answered");
        if (i % 61 == 0) send(i % 2, count_flit(i % 2 ? 3 : 9, random_in(0, 7), 1'b0));
        full_load(1);
      end
      wait_quiet();
      read_all_counts(3, 3);
      read_all_counts(9, 9);
      send_any(mask_flit(3, 16'hFFFF));
      send_any(mask_flit(9, 16'hFFFF));
      wait_quiet();

      // A retire while one lane has no credit for its first 400 cycles
      step("retire with a lane held");
      gen_tags = '{5, 3};
      gen_hit_percent = 30;
      gen_write_percent = 90;
      full_load(300);
      gen_tags = '{11, 12};
      gen_write_percent = 40;
      send(0, retire_flit(5));
      while (!model.retire_open[5]) full_load(1);
      credit_hold[1] = 1'b1;
      for (int i = 0; model.retire_open[5]; i++) begin
        if (i > 12000) bench_fail("retire of tag 5 with a held lane not answered");
        if (i == 400) credit_hold[1] = 1'b0;
        full_load(1);
      end
      credit_hold[1] = 1'b0;
      wait_quiet();
      read_all_counts(5, 5);

      // A second retire joins the walk a few cycles after the first, while the walk is near
      // sets that hold dirty lines of the second tag: tag 14 has a dirty line in every set
      map_tags(13, 15);
      for (int gap = 2; gap <= 8; gap += 6) begin
        step($sformatf("retires %0d cycles apart", gap));
        for (int s = 0; s < NUM_SETS; s++)
          for (int b = 0; b < NUM_BANKS; b++) begin
            send(b % 2, lookup_flit(1'b1, b, s, fresh_atag(), 14));
            if (s % 32 == gap) send(b % 2, lookup_flit(1'b1, b, s, fresh_atag(), 13));
          end
        wait_quiet();
        gen_tags = '{11, 12, 0};
        send(0, retire_flit(13));
        while (!model.retire_open[13]) full_load(1);
        full_load(gap);
        send(1, retire_flit(14));
        for (int i = 0; model.retire_open[13] || model.retire_open[14]; i++) begin
          if (i > 12000) bench_fail("close retires of tags 13 and 14 not answered");
          full_load(1);
        end
        wait_quiet();
        read_all_counts(13, 14);
        send_any(mask_flit(13, 16'hFFFF));
        send_any(mask_flit(14, 16'hFFFF));
        wait_quiet();
      end

      // Refused and empty retires
      send_any(retire_flit(0));
      send_any(retire_flit(20));
      wait_quiet();
      send_any(mask_flit(5, 16'hFFFF));
      wait_quiet();
      gen_tags = '{5};
      gen_hit_percent = 0;
      full_load(100);
      wait_quiet();
      read_all_counts(5, 5);

      map_writes_while_retiring();

      // Retires that join the walk at one set finish at one edge in every bank, so that their
      // completions meet in each bank's response path. Two retires at one edge into an idle
      // walker always join at one set, because the walk pointer has not moved yet: tag 1 with
      // each higher tag in turn. Pairs back to back on one link in a running walk follow.
      step("retires finishing together");
      for (int t = 2; t < NUM_TAGS; t++) begin
        if (t % 2) send_pair(retire_flit(1), retire_flit(t));
        else send_pair(retire_flit(t), retire_flit(1));
        wait_quiet(4000);
      end
      unmask_all();
      for (int t = 1; t < NUM_TAGS / 2; t++) begin
        wait_links_empty();
        send(t % 2, retire_flit(t));
        send(t % 2, retire_flit(NUM_TAGS - t));
        tick(12);
      end
      wait_quiet();
      unmask_all();

      // The same with the egress stalled past the walk, and count and error reads queued
      // behind the retires until the response space is full
      step("retire completions behind a stalled egress");
      eg_hold = 1'b1;
      send(0, retire_flit(3));
      send(1, retire_flit(22));
      send(0, retire_flit(9));
      send(1, retire_flit(27));
      send(0, retire_flit(2));
      send(1, retire_flit(30));
      for (int i = 0; i < 12; i++) begin
        send(0, count_flit(i, 1, 1'(i)));
        send(1, i % 3 == 0 ? error_read_flit(1) : count_flit(NUM_TAGS - 1 - i, i % NUM_BANKS, 1'b0));
      end
      tick(1200);
      eg_hold = 1'b0;
      wait_quiet();
      unmask_all();
      read_all_counts(0, NUM_TAGS - 1);

      credits_in_burst();
      join_sweep();
      walker_starts();
      completion_edge();
      walk_bound();
    endtask

    // The completion leaves with the writes of the last op of the set before the start, the
    // set op when it claimed nothing and else the last re-issue. After a reset the walk starts
    // at set 0, so set 255 comes last. Tag 2 holds a dirty line in set 0 of bank 0, whose tag
    // write keeps that bank one cycle behind the others, and one or three in set 255. The
    // response must then follow the last writeback on lane 0 by the same number of cycles,
    // whether the set op or the second re-issue sent it.
    task completion_edge();
      int     lines [2] = '{1, 3};
      longint gap [2];
      longint last;
      int     last_set;
      int     count;

      foreach (lines[k]) begin
        step($sformatf("retire completion after %0d dirty lines in the last set", lines[k]));
        pulse_reset($sformatf("retire completion, %0d dirty lines in the last set", lines[k]));
        map_tags(1, 2);
        send(0, lookup_flit(1'b1, 0, 0, fresh_atag(), 2));
        for (int i = 0; i < lines[k]; i++) send(i % 2, lookup_flit(1'b1, 0, NUM_SETS - 1, fresh_atag(), 2));
        wait_quiet();

        start_lane_log();
        wait_links_empty();
        send(0, retire_flit(2));
        wait_retire_idle(2);
        wait_quiet();
        lane_recording = 1'b0;

        last = -1;
        last_set = -1;
        count = 0;
        for (int i = 0; i < lane_log_word[0].size(); i++)
          if (lane_log_word[0][i][55:54] == LANE_WRITEBACK) begin
            last = lane_log_cycle[0][i];
            last_set = lane_log_word[0][i][46:39];
            if (last_set == NUM_SETS - 1) count++;
          end
        if (last_set != NUM_SETS - 1 || count != lines[k])
          bench_fail($sformatf("cycle %0d: lane 0 ends the walk with set %0d and %0d writebacks of set %0d, not %0d",
                               cycle, last_set, count, NUM_SETS - 1, lines[k]));
        gap[k] = model.retire_answered_at[2] - last;
        $display("  %0d dirty lines in set %0d: response %0d cycles after the last writeback", lines[k], NUM_SETS - 1,
                 gap[k]);
      end
      if (gap[1] != gap[0])
        bench_fail($sformatf("cycle %0d: the response follows the last re-issue's writeback by %0d cycles, the last set op's by %0d",
                             cycle, gap[1], gap[0]));
    endtask

    // Lines of the join sweep: tag 3 holds dirty lines in ways 2, 5 and 9 of set 255, one in
    // set 0 and b of them in set 128 of bank b, which spreads the banks' timing. Tag 5 holds
    // a dirty line in way 12 of set 255 and a clean one in way 13, and dirty lines in sets 0
    // and 64.
    task join_setup(ref int line_bank [$], ref int line_set [$], ref bit [22:0] line_atag [$], ref int line_tag [$]);
      map_tags(3, 5);
      send_any(mask_flit(3, 16'h0224));
      send_any(mask_flit(5, 16'h3000));
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < 3; i++) send(b % 2, lookup_flit(1'b1, b, 255, fresh_atag(), 3));
        send(b % 2, lookup_flit(1'b1, b, 255, fresh_atag(), 5));
        send(b % 2, lookup_flit(1'b0, b, 255, fresh_atag(), 5));
        send(b % 2, lookup_flit(1'b1, b, 0, fresh_atag(), 5));
        send(b % 2, lookup_flit(1'b1, b, 64, fresh_atag(), 5));
      end
      wait_quiet();
      send_any(mask_flit(3, 16'hFFFF));
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) begin
        send(b % 2, lookup_flit(1'b1, b, 0, fresh_atag(), 3));
        for (int i = 0; i < b; i++) send(b % 2, lookup_flit(1'b1, b, 128, fresh_atag(), 3));
      end
      wait_quiet();
      line_bank.delete();
      line_set.delete();
      line_atag.delete();
      line_tag.delete();
      for (int b = 0; b < NUM_BANKS; b++)
        foreach (join_sets[k])
          for (int w = 0; w < NUM_WAYS; w++)
            if (model.bank[b].valid[join_sets[k]][w] && model.bank[b].owner[join_sets[k]][w] inside {3, 5}) begin
              line_bank.push_back(b);
              line_set.push_back(join_sets[k]);
              line_atag.push_back(model.bank[b].atag[join_sets[k]][w]);
              line_tag.push_back(model.bank[b].owner[join_sets[k]][w]);
            end
      if (!(model.bank[7].dirty[255][9] && model.bank[7].owner[255][9] == 3 && model.bank[7].dirty[255][12]
            && model.bank[7].owner[255][12] == 5 && model.bank[7].valid[128][6]))
        bench_fail("bench: lines of the join sweep not where planned");
    endtask

    int join_sets [4] = '{0, 64, 128, 255};

    // Cycle of bank b's first walker writeback of the set since the lane log started, or -1
    function longint first_writeback_of(int b, int set);
      for (int i = 0; i < lane_log_word[b].size(); i++)
        if (lane_log_word[b][i][55:54] == LANE_WRITEBACK && lane_log_word[b][i][46:39] == set)
          return lane_log_cycle[b][i];
      return -1;
    endfunction

    // Writeback slots of a retire as the specification's visits give them: every walker
    // writeback in the retire's window that is not the first of its set's visit. Writebacks
    // of one set more than 100 cycles apart belong to different visits.
    function int visit_slots(int b, int tag);
      longint last [int];
      int     slots = 0;
      int     s;
      for (int i = 0; i < lane_log_word[b].size(); i++) begin
        if (lane_log_word[b][i][55:54] != LANE_WRITEBACK) continue;
        s = lane_log_word[b][i][46:39];
        if (last.exists(s) && lane_log_cycle[b][i] - last[s] <= 100 && lane_log_cycle[b][i] >= model.retire_accepted[tag]
            && lane_log_cycle[b][i] <= model.retire_answered_at[tag])
          slots++;
        last[s] = lane_log_cycle[b][i];
      end
      return slots;
    endfunction

    // Retires that join a walk around the re-issues of set 255, the last set of a walk that
    // starts at set 0 after a reset. A walk of tag 3 alone, set up as the passes are, gives
    // each bank's first writeback of set 255. Each pass then accepts tag 5's retire at an
    // offset from it, and the offsets are chosen so that every offset from 14 cycles before to
    // 8 after is met in some bank: before the set op's test, during the re-issues, and after
    // the pointer's move.
    // Tag 5 retires either for the first time after the reset, with the reset value as its
    // start, or for the second time after a retire of its own from set 0. Every retire must
    // complete with no line of its tag left, and each figure must leave out the writebacks that
    // are not the first of their set's visit.
    task join_sweep();
      int        line_bank [$];
      int        line_set [$];
      bit [22:0] line_atag [$];
      int        line_tag [$];
      longint    first [NUM_BANKS];
      longint    accepted;
      longint    low;
      longint    high;
      bit        covered [int];
      int        best;
      int        best_new;
      int        joins [$];
      int        offset;
      int        early [$];
      int        late [$];
      longint    wb255;
      longint    own255;
      string     text;

      for (int again = 0; again < 2; again++) begin
        step($sformatf("retires joining around the re-issues of the last set: calibration %0d", again));
        pulse_reset("join sweep calibration");
        if (again) begin
          map_tags(5, 5);
          send_any(retire_flit(5));
          wait_retire_idle(5);
        end
        join_setup(line_bank, line_set, line_atag, line_tag);
        start_lane_log();
        send(0, retire_flit(3));
        wait_retire_idle(3);
        wait_quiet();
        lane_recording = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          first[b] = first_writeback_of(b, 255) - model.retire_accepted[3];
          if (first_writeback_of(b, 255) < 0) bench_fail($sformatf("bench: no writeback of set 255 in bank %0d", b));
        end

        // Offsets of the joining retire, fewest passes first
        low = first[0];
        high = first[0];
        for (int b = 1; b < NUM_BANKS; b++) begin
          if (first[b] < low) low = first[b];
          if (first[b] > high) high = first[b];
        end
        joins.delete();
        covered.delete();
        for (int o = -14; o <= 8; o++) covered[o] = 1'b0;
        forever begin
          best_new = 0;
          for (longint j = low - 14; j <= high + 8; j++) begin
            int fresh = 0;
            for (int b = 0; b < NUM_BANKS; b++)
              if (covered.exists(int'(j - first[b])) && !covered[int'(j - first[b])]) fresh++;
            if (fresh > best_new) begin
              best_new = fresh;
              best = int'(j);
            end
          end
          if (best_new == 0) break;
          joins.push_back(best);
          for (int b = 0; b < NUM_BANKS; b++)
            if (covered.exists(int'(best - first[b]))) covered[int'(best - first[b])] = 1'b1;
        end

        early.delete();
        late.delete();
        foreach (joins[k]) begin
          step($sformatf("tag 5 %s joins %0d cycles after tag 3's retire", again ? "retired again" : "retired first",
                         joins[k]));
          pulse_reset("join sweep");
          if (again) begin
            map_tags(5, 5);
            send_any(retire_flit(5));
            wait_retire_idle(5);
          end
          join_setup(line_bank, line_set, line_atag, line_tag);
          start_lane_log();
          wait_links_empty();
          send(0, retire_flit(3));
          for (int i = 0; !model.retire_open[3]; i++) begin
            if (i > 100) bench_fail($sformatf("cycle %0d: retire of tag 3 not accepted", cycle));
            tick();
          end
          accepted = model.retire_accepted[3];
          while (cycle < accepted + joins[k] - 2) tick();
          send(1, retire_flit(5));
          for (int i = 0; model.retire_open[3] || model.retire_open[5] || !model.retire_accepted[5]; i++) begin
            if (i > 6000) bench_fail($sformatf("cycle %0d: retires of tags 3 and 5 not answered", cycle));
            tick();
          end
          wait_quiet();
          lane_recording = 1'b0;

          text = "";
          for (int b = 0; b < NUM_BANKS; b++) begin
            offset = int'(model.retire_accepted[5] - accepted - first[b]);
            wb255 = first_writeback_of(b, 255);
            own255 = -1;
            for (int i = 0; i < lane_log_word[b].size(); i++)
              if (lane_log_word[b][i][55:54] == LANE_WRITEBACK && lane_log_word[b][i][46:39] == 255
                  && lane_log_word[b][i][38:34] == 5)
                own255 = lane_log_cycle[b][i];
            if (own255 < 0) bench_fail($sformatf("bench: bank %0d wrote back no line of tag 5 in set 255", b));
            if (own255 - wb255 <= 100) early.push_back(offset);
            else late.push_back(offset);
            text = {text, $sformatf(" %0d%s", offset, own255 - wb255 <= 100 ? "e" : "l")};
            for (int t = 3; t <= 5; t += 2)
              if (model.retire_slots[t][b] != visit_slots(b, t))
                bench_fail($sformatf("cycle %0d: bank %0d: the walk figure of tag %0d left out %0d writeback slots, its set visits give %0d",
                                     cycle, b, t, model.retire_slots[t][b], visit_slots(b, t)));
          end
          $display("  offsets from the first writeback of set 255 (e: tag 5's line there in that visit, l: at the end of the lap):%s",
                   text);

          foreach (line_bank[i]) send(i % 2, lookup_flit(1'b0, line_bank[i], line_set[i], line_atag[i], line_tag[i]));
          wait_quiet();
          read_all_counts(3, 5);
        end
        if (early.size() == 0 || late.size() == 0)
          bench_fail($sformatf("joins around set 255 not reached: %0d joins saw the set's first visit, %0d did not",
                               early.size(), late.size()));
      end
      unmask_all();
    endtask

    function int response_key_of(bit [FLIT_W-1:0] flit);
      return model.response_key(flit[32:28], flit[27:17]);
    endfunction

    // Lane credits run out in the middle of a burst of re-issues. After a reset the walk starts
    // at set 0, and in bank 2 it meets 10 dirty lines of tag 7 in set 98 and 16 in set 99. The
    // lane's credits are held from its first writeback, so they end after six writebacks of
    // set 99. Count reads, error reads and an injection to bank 2 need no lane credit and must
    // be answered while the lane is held. The walk then completes once credits return.
    task credits_in_burst();
      bit [FLIT_W-1:0] reads [$];
      bit [22:0]       line_atag [$];
      int              line_set [$];
      int              left = 0;

      step("lane credits out in a burst of re-issues");
      pulse_reset("lane credits out in a burst");
      map_tags(7, 8);
      for (int i = 0; i < 10; i++) send(i % 2, lookup_flit(1'b1, 2, 98, fresh_atag(), 7));
      for (int i = 0; i < NUM_WAYS; i++) send(i % 2, lookup_flit(1'b1, 2, 99, fresh_atag(), 7));
      wait_quiet();
      for (int s = 98; s <= 99; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          if (model.bank[2].valid[s][w] && model.bank[2].owner[s][w] == 7) begin
            line_set.push_back(s);
            line_atag.push_back(model.bank[2].atag[s][w]);
          end

      // credits come back three cycles after each word, so none returns once the hold is set
      credit_delay_min[2] = 3;
      credit_delay_max[2] = 3;
      start_lane_log();
      send_any(retire_flit(7));
      for (int i = 0; lane_log_word[2].size() == 0; i++) begin
        if (i > 2000) bench_fail($sformatf("cycle %0d: no writeback on lane 2 in the walk of tag 7", cycle));
        tick();
      end
      credit_hold[2] = 1'b1;
      for (int quiet = 0, i = 0; quiet < 30; i++) begin
        int words = lane_log_word[2].size();
        if (i > 400) bench_fail($sformatf("cycle %0d: lane 2 still busy %0d cycles after its credits were held", cycle, i));
        tick();
        quiet = lane_log_word[2].size() == words ? quiet + 1 : 0;
      end
      for (int w = 0; w < NUM_WAYS; w++)
        if (model.bank[2].valid[99][w] && model.bank[2].dirty[99][w] && model.bank[2].owner[99][w] == 7) left++;
      if (lane_log_word[2].size() != LANE_CREDITS || left != 10)
        bench_fail($sformatf("cycle %0d: lane 2 carried %0d writebacks on its %0d credits, and set 99 keeps %0d dirty lines (expected 10)",
                             cycle, lane_log_word[2].size(), LANE_CREDITS, left));

      reads.push_back(count_flit(7, 2, 1'b0));
      reads.push_back(count_flit(7, 2, 1'b1));
      reads.push_back(error_read_flit(2));
      reads.push_back(inject_flit(2, 12));
      reads.push_back(count_flit(8, 2, 1'b0));
      reads.push_back(error_read_flit(2));
      foreach (reads[i]) send(i % 2, reads[i]);
      tick(60);
      foreach (reads[i])
        if (model.expect_rsp.exists(response_key_of(reads[i])))
          bench_fail($sformatf("cycle %0d: no response to opcode 0x%02h for bank 2 while its lane has no credit",
                               cycle, reads[i][32:28]));
      if (lane_log_word[2].size() != LANE_CREDITS || !model.retire_open[7])
        bench_fail($sformatf("cycle %0d: lane 2 went on without credit", cycle));

      credit_hold[2] = 1'b0;
      wait_retire_idle(7);
      wait_quiet();
      lane_recording = 1'b0;
      default_policies();
      foreach (line_set[i]) send(i % 2, lookup_flit(1'b0, 2, line_set[i], line_atag[i], 7));
      // the armed injection goes to the next fill
      send_any(lookup_flit(1'b0, 2, 98, fresh_atag(), 8));
      send_any(lookup_flit(1'b0, 2, 98, fresh_atag(), 8));
      wait_quiet();
      read_all_counts(7, 8);
      read_error_logs();
      unmask_all();
    endtask

    // Map writes that name a retiring tag. Only a write that makes its entry valid is refused
    // with BUSY. A write that makes the entry invalid is accepted, also on link 1 at the edge
    // of the RETIRE on link 0, and lookups of its VMID then get tag 0.
    task map_writes_while_retiring();
      bit [15:0] vmid [3] = '{16'h7A01, 16'h7A02, 16'h7A03};

      step("map writes naming a retiring tag");
      for (int k = 0; k < 3; k++) send_any(map_flit(24 + k, vmid[k], 2'(k), 6, 1'b1));
      wait_quiet();
      for (int k = 0; k < 3; k++)
        send_any(vmid_lookup_flit(1'b1, k, 9, vmid[k], 2'(k)));
      wait_quiet();

      send_pair(retire_flit(6), map_flit(24, vmid[0], 2'd0, 6, 1'b0));
      send(0, map_flit(25, vmid[1], 2'd1, 6, 1'b0));
      send(1, map_flit(26, vmid[2], 2'd2, 6, 1'b1));
      send(1, map_flit(27, 16'h7A04, 2'd3, 6, 1'b1));
      send(0, map_flit(28, 16'h7A05, 2'd0, 6, 1'b0));
      wait_links_empty();
      if (!model.retire_open[6]) bench_fail($sformatf("cycle %0d: retire of tag 6 not running", cycle));
      for (int k = 0; k < 3; k++)
        send(k % 2, vmid_lookup_flit(1'b0, k, 9, vmid[k], 2'(k)));
      wait_retire(6);
      wait_quiet();
      read_all_counts(0, 0);
      read_all_counts(6, 6);
      send_any(map_flit(26, vmid[2], 2'd2, 6, 1'b0));
      send_any(mask_flit(6, 16'hFFFF));
      wait_quiet();
    endtask

    // Where each retire starts its walk. Every tag from 1 to 31 holds a line in every set of
    // bank t % 8, a third of them dirty. Tags retire in groups of eight, one tag per bank:
    // the first with the walker idle where the last walk left it, the others joining the
    // running walk at spread offsets. A walk that ends early leaves lines behind, so once a
    // group is answered each line that its tags held is looked up again and must miss
    // (their masks are 0, so nothing is allocated). The model checks the writebacks.
    task walker_starts();
      int        line_bank [$];
      int        line_set [$];
      bit [22:0] line_atag [$];
      int        line_tag [$];
      int        group [$];
      int        gap;

      step("retire starts");
      map_tags(1, NUM_TAGS - 1);
      for (int s = 0; s < NUM_SETS; s++)
        for (int t = 1; t < NUM_TAGS; t++) send(t % 2, lookup_flit((s + t) % 3 == 0, t % NUM_BANKS, s, fresh_atag(), t));
      wait_quiet();

      for (int first = 1; first < NUM_TAGS; first += NUM_BANKS) begin
        group.delete();
        for (int t = first; t < first + NUM_BANKS && t < NUM_TAGS; t++) group.push_back(t);
        step($sformatf("retires of tags %0d to %0d", group[0], group[group.size() - 1]));
        line_bank.delete();
        line_set.delete();
        line_atag.delete();
        line_tag.delete();
        for (int s = 0; s < NUM_SETS; s++)
          for (int b = 0; b < NUM_BANKS; b++)
            for (int w = 0; w < NUM_WAYS; w++)
              if (model.bank[b].valid[s][w] && !model.bank[b].bad[s][w] && model.bank[b].owner[s][w] inside {group}) begin
                line_bank.push_back(b);
                line_set.push_back(s);
                line_atag.push_back(model.bank[b].atag[s][w]);
                line_tag.push_back(model.bank[b].owner[s][w]);
              end

        foreach (group[k]) begin
          if (k > 0) begin
            gap = 20 + (first * 53 + k * 131) % 200;
            tick(gap);
          end
          send(k % 2, retire_flit(group[k]));
          for (int i = 0; !model.retire_open[group[k]]; i++) begin
            if (i > 100) bench_fail($sformatf("cycle %0d: retire of tag %0d not accepted", cycle, group[k]));
            tick();
          end
        end
        for (int i = 0; model.open_retires() != 0; i++) begin
          if (i > 12000) bench_fail($sformatf("cycle %0d: retires of tags %0d to %0d not answered", cycle, group[0],
                                              group[group.size() - 1]));
          tick();
        end
        wait_quiet();

        step($sformatf("lookups to the %0d lines that tags %0d to %0d held", line_bank.size(), group[0],
                       group[group.size() - 1]));
        foreach (line_bank[i]) send(i % 2, lookup_flit(1'b0, line_bank[i], line_set[i], line_atag[i], line_tag[i]));
        wait_quiet();
      end
      unmask_all();
    endtask

    // The walk bound under the heaviest load: both links offer allocating misses to bank 0
    // in every cycle. The retired tag holds the given number of dirty lines in every set of
    // bank 0, in the lowest ways, and the load's mask leaves those ways out. With sixteen the
    // load has way 15 only, so its misses may evict the retired tag's line there.
    task saturated_walk(int dirty);
      bit [15:0] held = dirty >= NUM_WAYS ? 16'hFFFF : 16'((32'd1 << dirty) - 1);
      bit [15:0] load = dirty >= NUM_WAYS ? 16'h8000 : ~held;
      bit [22:0] line_atag [$];
      int        line_set [$];

      step($sformatf("walk beside a saturated bank, dirty lines a set: %0d", dirty));
      map_tags(12, 13);
      send_any(mask_flit(12, load));
      send_any(mask_flit(13, held));
      wait_quiet();
      for (int k = 0; k < dirty; k++)
        for (int s = 0; s < NUM_SETS; s++) send(s % 2, lookup_flit(1'b1, 0, s, fresh_atag(), 13));
      wait_quiet();
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < dirty; w++) begin
          if (!(model.bank[0].valid[s][w] && model.bank[0].dirty[s][w] && model.bank[0].owner[s][w] == 13))
            bench_fail($sformatf("cycle %0d: bank 0 set %0d way %0d holds no dirty line of tag 13 before its retire",
                                 cycle, s, w));
          line_set.push_back(s);
          line_atag.push_back(model.bank[0].atag[s][w]);
        end

      gen_bank = 0;
      gen_tags = '{12};
      gen_hit_percent = 0;
      gen_write_percent = 0;
      gen_sets = 64;
      send(0, retire_flit(13));
      while (!model.retire_open[13]) full_load(1);
      wait_retire(13, 40000);
      gen_bank = -1;
      wait_quiet();

      // Every line that the tag held must now miss, and its counts read 0 in every bank
      foreach (line_set[i]) send(i % 2, lookup_flit(1'b0, 0, line_set[i], line_atag[i], 13));
      wait_quiet();
      read_all_counts(12, 13);
    endtask

    // Retire walks under full load: the workload's uniform spread, and bank 0 saturated with
    // allocating misses while the retired tag holds 1 to 16 dirty lines in each of its sets.
    // Each case starts from reset. The figure is the worst of the uniform case and the
    // saturated cases with up to four dirty lines. The bound is checked for every case only
    // after all have run, so that one run measures them all.
    task walk_bound();
      int    dirty_cases [$] = '{1, 2, 3, 4, 8, 16};
      string case_name [$];
      int    case_net [$];
      int    case_total [$];
      int    worst = 0;
      string over = "";
      real   ingress_rate;

      model.retire_bound_check = 1'b0;
      step("walk under the uniform full load");
      pulse_reset("walk under the uniform full load");
      uniform_retire(ingress_rate);
      case_name.push_back("uniform");
      case_net.push_back(model.walk_net[model.walk_net.size() - 1]);
      case_total.push_back(model.walk_total[model.walk_total.size() - 1]);

      foreach (dirty_cases[k]) begin
        pulse_reset($sformatf("saturated walk, dirty lines a set: %0d", dirty_cases[k]));
        saturated_walk(dirty_cases[k]);
        case_name.push_back($sformatf("saturated_dirty%0d", dirty_cases[k]));
        case_net.push_back(model.walk_net[model.walk_net.size() - 1]);
        case_total.push_back(model.walk_total[model.walk_total.size() - 1]);
      end
      model.retire_bound_check = 1'b1;

      // The uniform case and the saturated ones with 1 to 4 dirty lines make the figure
      foreach (case_name[k]) begin
        $display("FIGURE retire_walk_%s_cycles %0d", case_name[k], case_net[k]);
        $display("FIGURE retire_walk_%s_total_cycles %0d", case_name[k], case_total[k]);
        if (k <= 4 && case_net[k] > case_net[worst]) worst = k;
      end
      $display("FIGURE retire_walk_cycles %0d", case_net[worst]);
      $display("FIGURE retire_walk_total_cycles %0d", case_total[worst]);

      foreach (case_name[k])
        if (case_net[k] > 2200)
          over = {over, over == "" ? "" : ",", $sformatf(" %s %0d (%0d in all)", case_name[k], case_net[k], case_total[k])};
      if (over != "")
        bench_fail({"retire walk over 2200 cycles without writeback slots and credit stalls:", over});
    endtask

    task unmask_all();
      for (int t = 0; t < NUM_TAGS; t++) send_any(mask_flit(t, 16'hFFFF));
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Run: line limits per tag and bank

    task run_limit();
      bit [22:0] line;

      watchdog_us = 60.0;
      power_on();
      map_tags(1, 10);
      send_any(limit_flit(6, 5));
      send_any(limit_flit(7, 0));
      wait_quiet();

      // Bank 2: sets 40 to 49 hold four lines of tag 1 each
      for (int s = 40; s < 50; s++)
        for (int i = 0; i < 4; i++) send_any(lookup_flit(1'b0, 2, s, fresh_atag(), 1));
      wait_quiet();
      // Tag 6 reaches its limit of 5 in sets 40 to 43, the last two at one edge
      for (int s = 40; s < 43; s++) send_any(lookup_flit(1'b1, 2, s, fresh_atag(), 6));
      wait_quiet();
      send_pair(lookup_flit(1'b0, 2, 43, fresh_atag(), 6), lookup_flit(1'b0, 2, 44, fresh_atag(), 6));
      send_pair(lookup_flit(1'b0, 2, 45, fresh_atag(), 6), lookup_flit(1'b0, 2, 40, fresh_atag(), 6));
      wait_quiet();
      // At the limit: no allocation without an own line, own lines replaced otherwise
      for (int s = 40; s < 50; s++) send_any(lookup_flit(chance(50), 2, s, fresh_atag(), 6));
      for (int s = 40; s < 50; s++) send_any(lookup_flit(1'b0, 2, s, fresh_atag(), 6));
      wait_quiet();
      send_any(count_flit(6, 2, 1'b0));
      send_any(count_flit(6, 2, 1'b1));
      // A second bank counts on its own
      for (int s = 40; s < 50; s++) send_any(lookup_flit(1'b0, 3, s, fresh_atag(), 6));
      wait_quiet();
      send_any(count_flit(6, 3, 1'b0));
      send_any(count_flit(6, 2, 1'b0));
      wait_quiet();

      // Limit 0: never allocates
      for (int s = 40; s < 48; s++) send_any(lookup_flit(chance(50), random_in(0, 7), s, fresh_atag(), 7));
      wait_quiet();
      send_any(count_flit(7, 2, 1'b1));

      // Limit lowered under the count: tag 8 holds 10 lines of bank 5
      for (int s = 60; s < 70; s++) send_any(lookup_flit(1'b0, 5, s, fresh_atag(), 8));
      wait_quiet();
      send_any(limit_flit(8, 4));
      wait_quiet();
      for (int s = 60; s < 70; s++) send_any(lookup_flit(1'b0, 5, s, fresh_atag(), 8));
      for (int s = 90; s < 94; s++) send_any(lookup_flit(1'b0, 5, s, fresh_atag(), 8));
      wait_quiet();
      // other tags fill sets 60 to 66 and push tag 8 out, until it may allocate again
      for (int s = 60; s < 67; s++)
        for (int i = 0; i < NUM_WAYS + 2; i++) send_any(lookup_flit(1'b0, 5, s, fresh_atag(), 2 + i % 2));
      wait_quiet();
      send_any(count_flit(8, 5, 1'b0));
      for (int s = 90; s < 96; s++) send_any(lookup_flit(1'b0, 5, s, fresh_atag(), 8));
      wait_quiet();

      // At the limit with the own line outside the mask
      send_any(limit_flit(9, 1));
      send_any(mask_flit(9, 16'h0003));
      wait_quiet();
      send_any(lookup_flit(1'b0, 6, 100, fresh_atag(), 9));
      wait_quiet();
      send_any(lookup_flit(1'b0, 6, 100, fresh_atag(), 9));
      send_any(mask_flit(9, 16'h000C));
      send_any(lookup_flit(1'b0, 6, 100, fresh_atag(), 9));
      send_any(lookup_flit(1'b0, 6, 101, fresh_atag(), 9));
      wait_quiet();

      // Limits above 4,096 act as no limit; 4,096 is the reset value
      send_any(limit_flit(10, 8191));
      wait_quiet();
      for (int i = 0; i < 40; i++) send_any(lookup_flit(1'b1, 7, 110 + i % 3, fresh_atag(), 10));
      wait_quiet();
      send_any(limit_flit(10, 4097));
      send_any(limit_flit(10, 20));
      wait_quiet();
      for (int i = 0; i < 8; i++) send_any(lookup_flit(1'b1, 7, 113 + i, fresh_atag(), 10));
      wait_quiet();

      // Raising the limit lets the tag allocate again
      send_any(limit_flit(6, 7));
      wait_quiet();
      for (int s = 45; s < 50; s++) send_any(lookup_flit(1'b0, 2, s, fresh_atag(), 6));
      wait_quiet();
      read_all_counts(0, 10);

      // Every tag's limit and mask written from each link, against lookups close behind
      map_tags(11, NUM_TAGS - 1);
      for (int t = 0; t < NUM_TAGS; t++) begin
        send_any(limit_flit(t, 4096));
        send_any(mask_flit(t, 16'hFFFF));
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        send_any(probe_flit(t));
        send_any(probe_flit(t));
      end
      wait_quiet();
      for (int link = 0; link < 2; link++) begin
        step($sformatf("limit writes on link %0d", link));
        table_sweep(1'b1, link);
        step($sformatf("mask writes on link %0d", link));
        table_sweep(1'b0, link);
      end
      read_all_counts(0, NUM_TAGS - 1);
    endtask

    // Probe lookups: tag t misses in bank t % 8, each time in the next set of that bank
    int probe_set [NUM_BANKS] = '{default: 0};

    function bit [FLIT_W-1:0] probe_flit(int tag);
      int bank = tag % NUM_BANKS;
      probe_set[bank] = (probe_set[bank] + 1) % NUM_SETS;
      return lookup_flit(1'b0, bank, probe_set[bank], fresh_atag(), tag);
    endfunction

    // Every tag holds at least two lines in its probe bank, so with a limit of 2 a probe
    // allocates only over an own line. A one-way mask in ways 8 to 15 moves the victim away
    // from the lowest invalid way, which the sparse probe sets mostly have in ways 0 to 7.
    function bit [FLIT_W-1:0] table_flit(bit limit, int tag, bit narrow);
      if (limit) return limit_flit(tag, narrow ? 2 : 4096);
      return mask_flit(tag, narrow ? 16'h0100 << (tag % 8) : 16'hFFFF);
    endfunction

    task probe_all();
      for (int t = 0; t < NUM_TAGS; t++) send(t % 2, probe_flit(t));
    endtask

    // Each write has a probe of its tag on the other link at its edge (after the write when
    // the write is on link 0, before it when on link 1), probes on both links at the next
    // edge, and then a probe of every tag once the write has landed in the table. The writes
    // back to the reset values go back to back on one link, then alternate between the links.
    task table_sweep(bit limit, int link);
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (link == 0) send_pair(table_flit(limit, t, 1'b1), probe_flit(t));
        else send_pair(probe_flit(t), table_flit(limit, t, 1'b1));
        send(0, probe_flit(t));
        send(1, probe_flit(t));
        tick(6);
        probe_all();
      end
      wait_quiet();
      for (int t = 0; t < NUM_TAGS / 2; t++) send(link, table_flit(limit, t, 1'b0));
      tick(4);
      probe_all();
      wait_quiet();
      for (int t = NUM_TAGS / 2; t < NUM_TAGS; t++) send(t % 2, table_flit(limit, t, 1'b0));
      probe_all();
      tick(8);
      probe_all();
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Run: configuration packets and their order against lookups

    task run_config();
      int        set;
      bit [22:0] line;
      bit [15:0] vmid;

      watchdog_us = 60.0;
      power_on();

      // Map writes: tag 0 refused while the entry is made valid, tag 31 accepted
      send_any(map_flit(0, 16'h0100, 2'd0, 0, 1'b1));
      send_any(map_flit(1, 16'h0101, 2'd1, 0, 1'b0));
      send_any(map_flit(2, 16'h0102, 2'd2, 31, 1'b1));
      send_any(map_flit(3, 16'h0200, 2'd3, 10, 1'b1));
      send_any(map_flit(7, 16'h0200, 2'd3, 11, 1'b1));
      send_any(map_flit(9, 16'h0200, 2'd2, 12, 1'b1));
      wait_quiet();
      send_any(make_flit(line_addr(0, 1, fresh_atag()), 16'h0100, 2'd0, OP_READ, 11'h001, 17'(random32())));
      send_any(make_flit(line_addr(0, 1, fresh_atag()), 16'h0102, 2'd2, OP_READ, 11'h002, 17'(random32())));
      send_any(make_flit(line_addr(0, 1, fresh_atag()), 16'h0102, 2'd1, OP_WRITE, 11'h003, 17'(random32())));
      // two entries match: the lower wins, until it is made invalid
      send_any(make_flit(line_addr(1, 1, fresh_atag()), 16'h0200, 2'd3, OP_READ, 11'h004, 17'(random32())));
      send_any(make_flit(line_addr(1, 1, fresh_atag()), 16'h0200, 2'd2, OP_READ, 11'h005, 17'(random32())));
      wait_quiet();
      send_any(map_flit(3, 16'h0200, 2'd3, 0, 1'b0));
      wait_quiet();
      send_any(make_flit(line_addr(1, 2, fresh_atag()), 16'h0200, 2'd3, OP_WRITE, 11'h006, 17'(random32())));
      wait_quiet();

      // Unknown opcodes
      for (int op = 0; op < 32; op++)
        if (!(op inside {0, 1, [16:22]}))
          send(op % 2, config_flit(5'(op), random_in(0, 31), random_in(0, 7), 17'(random32())));
      wait_quiet();

      // A mask write on link 0 and a lookup on link 1 at one edge: the lookup sees the new mask
      map_tags(13, 16);
      for (int k = 0; k < 4; k++) begin
        set = fresh_set();
        send_pair(mask_flit(13, 16'h0001 << (4 * k + 3)), lookup_flit(1'b0, k, set, fresh_atag(), 13));
        send_pair(lookup_flit(1'b0, k, set, fresh_atag(), 13), mask_flit(13, 16'h0001 << (4 * k + 1)));
        send_any(lookup_flit(1'b0, k, set, fresh_atag(), 13));
        wait_quiet();
      end
      send_any(mask_flit(13, 16'hFFFF));

      // A map write and a lookup on the other link at one edge
      for (int k = 0; k < 4; k++) begin
        vmid = 16'h3000 + 16'(k);
        set = fresh_set();
        send_pair(map_flit(20 + k, vmid, 2'(k), 14 + k % 3, 1'b1),
                  make_flit(line_addr(4 + k, set, fresh_atag()), vmid, 2'(k), OP_READ, 11'h010 + 11'(k), 17'(random32())));
        send_pair(make_flit(line_addr(4 + k, set, fresh_atag()), vmid, 2'(k), OP_WRITE, 11'h020 + 11'(k), 17'(random32())),
                  map_flit(20 + k, vmid, 2'(k), 15, 1'b0));
        send_any(make_flit(line_addr(4 + k, set, fresh_atag()), vmid, 2'(k), OP_READ, 11'h030 + 11'(k), 17'(random32())));
        wait_quiet();
      end

      // Limit and retire at one edge with a lookup
      send_pair(limit_flit(14, 0), lookup_flit(1'b0, 2, fresh_set(), fresh_atag(), 14));
      send_pair(lookup_flit(1'b0, 2, fresh_set(), fresh_atag(), 15), limit_flit(15, 0));
      send_any(lookup_flit(1'b0, 2, fresh_set(), fresh_atag(), 15));
      wait_quiet();
      send_pair(retire_flit(16), lookup_flit(1'b1, 3, fresh_set(), fresh_atag(), 16));
      wait_quiet();

      // Counters at one edge with a lookup to their bank
      for (int k = 0; k < 8; k++) begin
        send_pair(lookup_flit(1'b0, k, fresh_set(), fresh_atag(), 13), count_flit(13, k, k[0]));
        send_pair(count_flit(13, k, k[0]), lookup_flit(1'b0, k, fresh_set(), fresh_atag(), 13));
        send_pair(count_flit(14, k, 1'b1), count_flit(14, k, 1'b0));
      end
      wait_quiet();
      read_all_counts(0, 31);
      read_error_logs();
      send_any(inject_flit(3, 7));
      send_any(inject_flit(3, 9));
      wait_quiet();

      // Packets back to back on both links while the egress partner stalls now and then
      map_tags(1, 8);
      gen_tags = '{0, 1, 2, 3, 4};
      gen_sets = 4;
      eg_ready_percent = 40;
      for (int c = 0; c < 400; c++) begin
        for (int l = 0; l < 2; l++)
          if ((l == 0 ? link_queue0.size() : link_queue1.size()) < 2)
            send(l, chance(60) ? random_packet(1'b0, 1'b0) : gen_lookup());
        tick();
      end
      eg_ready_percent = 100;
      wait_quiet();
      read_all_counts(0, 8);

      // Reads that pile up in one bank's response path, with the egress stalling
      eg_ready_percent = 25;
      for (int b = 0; b < NUM_BANKS; b += 3) begin
        for (int i = 0; i < 24; i++) begin
          send(0, count_flit(random_in(0, 8), b, 1'(i)));
          send(1, i % 3 == 0 ? error_read_flit(b) : count_flit(random_in(0, 8), b, 1'(~i)));
        end
        wait_quiet();
      end
      eg_ready_percent = 100;

      tag_sweep();
    endtask

    // Every tag through every per-tag table: map entry, mask, limit, line and miss counts
    // in every bank (a fill, then a loss to another tag), and a retire on either link
    task tag_sweep();
      int owner;
      step("tag sweep");
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        int t = e % (NUM_TAGS - 1) + 1;
        tag_vmid[t] = 16'h4000 + 16'(e);
        tag_sec[t] = 2'(e);
        send_any(map_flit(e, tag_vmid[t], tag_sec[t], t, 1'b1));
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        send_any(mask_flit(t, 16'hFFFF));
        send_any(limit_flit(t, 4096));
      end
      wait_quiet();
      // In two fresh sets of each bank, sixteen tags take one way each; sixteen misses of
      // another tag then replace them oldest first, so each of those tags loses its line
      for (int half = 0; half < 2; half++) begin
        for (int b = 0; b < NUM_BANKS; b++)
          for (int w = 0; w < NUM_WAYS; w++) send(b % 2, lookup_flit(1'(w), b, 170 + half, fresh_atag(), 16 * half + w));
        wait_quiet();
        owner = half == 0 ? 31 : 0;
        for (int b = 0; b < NUM_BANKS; b++)
          for (int w = 0; w < NUM_WAYS; w++) send(b % 2, lookup_flit(1'b0, b, 170 + half, fresh_atag(), owner));
        wait_quiet();
      end
      read_all_counts(0, NUM_TAGS - 1);
      // each tag alone in its mask and at a limit of 1, then above 4,096
      for (int t = 0; t < NUM_TAGS; t++) begin
        send_any(mask_flit(t, 16'h0001 << (t % NUM_WAYS)));
        send_any(limit_flit(t, 1));
      end
      for (int t = 0; t < NUM_TAGS; t++) send_any(lookup_flit(1'b0, t % NUM_BANKS, 180 + t / NUM_BANKS, fresh_atag(), t));
      for (int t = 0; t < NUM_TAGS; t++) send_any(limit_flit(t, 4096 + t));
      for (int t = 0; t < NUM_TAGS; t++) send_any(lookup_flit(1'b1, t % NUM_BANKS, 190 + t / NUM_BANKS, fresh_atag(), t));
      wait_quiet();
      // every tag retired twice, once from each link, with counter reads in flight
      for (int round = 0; round < 2; round++) begin
        for (int t = 1; t < NUM_TAGS; t += 2) begin
          send(round, retire_flit(t));
          if (t + 1 < NUM_TAGS) send(1 - round, retire_flit(t + 1));
        end
        for (int i = 0; i < 120; i++) begin
          if (link_queue0.size() < 2) send(0, count_flit(random_in(0, NUM_TAGS - 1), random_in(0, 7), 1'(i)));
          if (link_queue1.size() < 2)
            send(1, i % 4 == 0 ? error_read_flit(random_in(0, 7))
                               : count_flit(random_in(0, NUM_TAGS - 1), random_in(0, 7), 1'b0));
          tick(8);
        end
        wait_quiet(30000);
        read_all_counts(0, NUM_TAGS - 1);
        for (int t = 0; t < NUM_TAGS; t++) send_any(mask_flit(t, 16'hFFFF));
        for (int t = 1; t < NUM_TAGS; t++) send_any(lookup_flit(1'b1, t % NUM_BANKS, 200 + round, fresh_atag(), t));
        wait_quiet();
      end
      read_all_counts(0, NUM_TAGS - 1);
    endtask
    // ---------------------------------------------------------------------------
    // Run: reset and lock loss in mid-traffic

    // Offer traffic on both links until ready rises, and check that the first flit on each link is taken at once
    task reopen_links();
      bit taken [2];
      int waited = 0;
      send(0, lookup_flit(1'b1, 2, 77, fresh_atag(), 0));
      send(1, count_flit(0, 2, 1'b1));
      send(1, lookup_flit(1'b0, 2, 77, fresh_atag(), 0));
      taken[0] = 1'b0;
      taken[1] = 1'b0;
      tick();
      while (!(taken[0] && taken[1])) begin
        bit was_ready [2];
        was_ready[0] = ready_seen[0];
        was_ready[1] = ready_seen[1];
        tick();
        for (int l = 0; l < 2; l++)
          if (was_ready[l] && !taken[l]) begin
            if ((l == 0 ? link_queue0.size() : link_queue1.size()) != (l == 0 ? 0 : 1))
              bench_fail($sformatf("cycle %0d: link %0d did not take the flit offered when its ready rose", cycle, l));
            taken[l] = 1'b1;
          end
        waited++;
        if (waited > 3000) bench_fail($sformatf("cycle %0d: links not open after reset", cycle));
      end
      wait_quiet();
    endtask

    // Build up state that a reset must clear: map, masks, limits, lines, counts, error log,
    // an armed error injection, a running retire, waiting responses and spent credits
    task busy_state();
      map_tags(1, 6);
      send_any(mask_flit(0, 16'h00F0));
      send_any(limit_flit(0, 2));
      send_any(limit_flit(2, 3));
      send_any(inject_flit(3, 4));
      wait_quiet();
      gen_tags = '{0, 1, 2, 4, 4};
      gen_sets = 6;
      gen_hit_percent = 30;
      gen_write_percent = 70;
      full_load(250);
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) send_any(lookup_flit(1'b0, b, set_of(b, 0), fresh_atag(), 1));
      send_any(inject_flit(5, 20));
      send_any(retire_flit(4));
      credit_hold[2] = 1'b1;
      credit_hold[5] = 1'b1;
      full_load(40);
      eg_hold = 1'b1;
      for (int i = 0; i < 6; i++) send(i % 2, count_flit(random_in(0, 6), random_in(0, 7), 1'(i)));
      full_load(20);
    endtask

    // Everything must read as after power-on
    task audit_after_reset();
      default_policies();
      link_queue0.delete();
      link_queue1.delete();
      reopen_links();
      // tags cleared, map empty, masks and limits back to their reset values
      for (int b = 0; b < NUM_BANKS; b++)
        for (int i = 0; i < 4; i++) send_any(lookup_flit(1'b0, b, set_of(b, 0), fresh_atag(), 0));
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) send_any(lookup_flit(1'b0, b, set_of(b, 1), fresh_atag(), 3));
      read_all_counts(0, 6);
      read_error_logs();
      // no error injection left armed: lines filled now read back as hits
      fill_set(3, 9, 3, 0, 1'b0);
      read_back(3, 9, 0);
      fill_set(5, 9, 3, 0, 1'b0);
      read_back(5, 9, 0);
      // no tag left retiring
      send_any(mask_flit(4, 16'hFFFF));
      send_any(retire_flit(4));
      wait_quiet();
      check_eight_credits();
    endtask

    // rst_n falls in the middle of a walk, once the given number of writebacks has left on
    // lane 0: tag 7 holds four dirty lines in each of sets 0 to 15 of every bank, so the walk
    // is in a burst of re-issues. The block must then work as after power-on, and a new
    // retire of tag 7 must complete with its new lines gone.
    task reset_in_walk(int writebacks, real phase);
      bit [22:0] line_atag [$];
      int        line_set [$];
      int        line_bank [$];

      step($sformatf("rst_n low after %0d writebacks of a walk", writebacks));
      map_tags(7, 8);
      for (int s = 0; s < 16; s++)
        for (int b = 0; b < NUM_BANKS; b++)
          for (int i = 0; i < 4; i++) send(b % 2, lookup_flit(1'b1, b, s, fresh_atag(), 7));
      wait_quiet();
      start_lane_log();
      send_any(retire_flit(7));
      for (int i = 0; lane_log_word[0].size() < writebacks; i++) begin
        if (i > 2000) bench_fail($sformatf("cycle %0d: walk of tag 7 sent no writebacks", cycle));
        tick();
      end
      lane_recording = 1'b0;
      #(phase);
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      #0.1;
      check_reset_outputs("rst_n low in a walk");
      tick(6);
      @(cycle_done);
      #0.2;
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      for (int t = 1; t < NUM_TAGS; t++) tag_vmid[t] = UNMAPPED_VMID;
      audit_after_reset();

      // Tag 7 is free again: map, fill, retire
      map_tags(7, 8);
      send_any(mask_flit(7, 16'hFFFF));
      for (int s = 0; s < 8; s++)
        for (int b = 0; b < NUM_BANKS; b++)
          for (int i = 0; i < 3; i++) send(b % 2, lookup_flit(i != 1, b, 254 + s, fresh_atag(), i == 2 ? 8 : 7));
      wait_quiet();
      for (int s = 0; s < 8; s++)
        for (int b = 0; b < NUM_BANKS; b++)
          for (int w = 0; w < NUM_WAYS; w++)
            if (model.bank[b].valid[8'(254 + s)][w] && model.bank[b].owner[8'(254 + s)][w] == 7) begin
              line_bank.push_back(b);
              line_set.push_back(8'(254 + s));
              line_atag.push_back(model.bank[b].atag[8'(254 + s)][w]);
            end
      send_any(retire_flit(7));
      wait_retire_idle(7);
      wait_quiet();
      foreach (line_bank[i]) send(i % 2, lookup_flit(1'b0, line_bank[i], line_set[i], line_atag[i], 7));
      wait_quiet();
      read_all_counts(7, 8);
      send_any(mask_flit(7, 16'hFFFF));
      wait_quiet();
    endtask

    // Every tag holds lines in every bank when rst_n falls, so each tag's line count has
    // something to clear, and every count must read 0 after the reset
    task counts_across_reset();
      step("rst_n low with lines of every tag in every bank");
      map_tags(1, NUM_TAGS - 1);
      unmask_all();
      for (int t = 0; t < NUM_TAGS; t++)
        for (int b = 0; b < NUM_BANKS; b++) send(b % 2, lookup_flit(1'(t), b, 200 + t / 4, fresh_atag(), t));
      wait_quiet();
      pulse_reset("rst_n low with lines of every tag");
      read_all_counts(0, NUM_TAGS - 1);
    endtask

    task run_reset();
      real phase;

      watchdog_us = 150.0;

      step("power on");
      power_on();
      link_queue0.delete();
      audit_after_reset();
      counts_across_reset();

      // rst_n falls in mid-traffic, once just after a core clock edge and once just before
      for (int k = 0; k < 2; k++) begin
        busy_state();
        if (k == 0) step("rst_n low just after an edge");
        else step("rst_n low just before an edge");
        phase = k == 0 ? 0.5 * core_ns + 0.05 : 0.5 * core_ns - 0.3;
        @(cycle_done);
        #(phase);
        to_dut.rst_n = 1'b0;
        -> inputs_changed;
        reset_entered();
        #0.1;
        check_reset_outputs($sformatf("rst_n low %0.2f ns after a falling edge", phase));
        tick(12);
        @(cycle_done);
        #0.2;
        to_dut.rst_n = 1'b1;
        -> inputs_changed;
        in_reset_known = 1'b0;
        audit_after_reset();
      end

      reset_in_walk(2, 0.5 * core_ns + 0.05);
      reset_in_walk(7, 0.5 * core_ns - 0.3);

      // Lock lost in mid-traffic: the reference stops
      step("lock lost: reference stopped");
      busy_state();
      to_dut.ref_run = 1'b0;
      -> inputs_changed;
      #(2.5 * period_ns);
      reset_entered();
      check_reset_outputs("reference stopped");
      #(3 * period_ns);
      check_reset_outputs("reference stopped");
      to_dut.ref_run = 1'b1;
      -> inputs_changed;
      #(28 * period_ns);
      in_reset_known = 1'b0;
      audit_after_reset();

      // Lock lost in mid-traffic: the multiplier strap changes
      step("lock lost: pll_mult changed");
      busy_state();
      @(cycle_done);
      #0.2;
      to_dut.pll_mult = 6'd16;
      -> inputs_changed;
      reset_entered();
      #0.1;
      check_reset_outputs("pll_mult changed");
      #(3 * period_ns);
      to_dut.pll_mult = 6'd17;
      -> inputs_changed;
      #(28 * period_ns);
      in_reset_known = 1'b0;
      audit_after_reset();
    endtask

    // ---------------------------------------------------------------------------
    // Run: PLL bypass, the core on scan_clk with the reference stopped

    task run_bypass();
      watchdog_us = 120.0;
      to_dut.ref_run = 1'b0;
      to_dut.bypass = 1'b1;
      to_dut.test_mode = 1'b1;
      to_dut.scan_en = 1'b0;
      to_dut.scan_in = '0;
      to_dut.pll_mult = 6'd17;
      to_dut.rst_n = 1'b1;
      to_dut.scan_run = 1'b1;
      -> inputs_changed;
      #1.0;
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      #24.0;
      judging = 1'b1;
      check_reset_outputs("test mode, rst_n low");
      #30.0;
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      wait_links_open();

      map_tags(1, 6);
      gen_tags = '{0, 1, 2, 3};
      gen_sets = 4;
      gen_hit_percent = 40;
      gen_write_percent = 50;
      full_load(400);
      for (int i = 0; i < 8; i++) send_any(random_packet(1'b0, 1'b0));
      wait_quiet();
      read_all_counts(0, 3);

      // rst_n alone resets the core in test mode
      busy_state();
      @(cycle_done);
      #2.0;
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      #0.1;
      check_reset_outputs("test mode, rst_n low in mid-traffic");
      tick(5);
      #1.0;
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      audit_after_reset();

      // scan_clk stops in mid-traffic, just after a lane credit has gone in on every
      // lane, and rst_n falls and rises before it runs again. The core leaves reset
      // only at the second edge after the restart, so nothing in flight before the
      // stop may reach a bank: every lane must again carry exactly its 16 credits' words.
      step("test mode: rst_n low and high while scan_clk is stopped");
      map_tags(1, 2);
      gen_tags = '{1, 2};
      gen_sets = 2;
      gen_hit_percent = 80;
      gen_write_percent = 20;
      for (int b = 0; b < NUM_BANKS; b++) credit_hold[b] = 1'b1;
      full_load(100);
      for (int b = 0; b < NUM_BANKS; b++) credit_hold[b] = 1'b0;
      full_load(1);
      for (int b = 0; b < NUM_BANKS; b++)
        if (credit_last[b] != cycle)
          bench_fail($sformatf("cycle %0d: lane %0d has no credit to return before the stop", cycle, b));
      full_load(1);
      to_dut.scan_run = 1'b0;
      -> inputs_changed;
      #2.0;
      to_dut.rst_n = 1'b0;
      -> inputs_changed;
      reset_entered();
      #0.1;
      check_reset_outputs("test mode, rst_n low with scan_clk stopped");
      #20.0;
      to_dut.rst_n = 1'b1;
      -> inputs_changed;
      in_reset_known = 1'b0;
      #20.0;
      to_dut.scan_run = 1'b1;
      -> inputs_changed;
      audit_after_reset();
    endtask

    // ---------------------------------------------------------------------------
    // Run: tag parity, error injection and the error log

    task run_parity();
      int        set;
      bit [22:0] line;
      bit [22:0] bad_line;
      int        flips [8] = '{0, 14, 15, 16, 24, 25, 30, 31};

      watchdog_us = 60.0;
      power_on();
      map_tags(1, 4);
      read_error_logs();

      for (int k = 0; k < 8; k++) begin
        int bank = k;
        // the injection waits for a fill: a write hit to a clean line is not one
        set = fresh_set();
        fill_set(bank, set, 2, 1, 1'b0);
        send_any(inject_flit(bank, flips[k] ^ 1));
        send_any(inject_flit(bank, flips[k]));
        wait_quiet();
        send_any(lookup_flit(1'b1, bank, set, filled[0], 1));
        wait_quiet();
        bad_line = fresh_atag();
        send_any(lookup_flit(1'b0, bank, set, bad_line, 2));
        wait_quiet();
        // the bad way is no hit and no victim, and stays bad when its word is written
        send_any(lookup_flit(1'b0, bank, set, bad_line, 2));
        send_any(lookup_flit(1'b1, bank, set, filled[1], 1));
        wait_quiet();
        send_any(error_read_flit(bank));
        send_any(error_read_flit((bank + 1) % NUM_BANKS));
        wait_quiet();
        send_any(lookup_flit(1'b0, bank, set, bad_line, 2));
        for (int i = 0; i < 3; i++) send_any(lookup_flit(chance(50), bank, set, fresh_atag(), 3));
        wait_quiet();
        send_any(error_read_flit(bank));
        wait_quiet();
        // a mask that offers only the bad way allocates nothing
        send_any(mask_flit(4, 16'h0001 << 2));
        send_any(lookup_flit(1'b0, bank, set, fresh_atag(), 4));
        send_any(mask_flit(4, 16'hFFFF));
        send_any(count_flit(2, bank, 1'b0));
        send_any(count_flit(4, bank, 1'b1));
        wait_quiet();
      end

      // Full sets with a bad way: age choice passes it over
      for (int k = 0; k < 4; k++) begin
        int bank = 2 * k;
        set = fresh_set();
        send_any(inject_flit(bank, random_in(0, 31)));
        wait_quiet();
        fill_set(bank, set, NUM_WAYS, 1, 1'b1);
        for (int i = 0; i < 20; i++)
          send(i % 2, lookup_flit(chance(50), bank, set, chance(50) ? fresh_atag() : filled[i % NUM_WAYS], 1 + i % 3));
        wait_quiet();
      end
      read_error_logs();
      read_all_counts(0, 4);

      // Every bit of the way entry, each flipped in one fill and then found by a lookup
      step("inject every bit");
      for (int flip = 0; flip < 32; flip += NUM_BANKS) begin
        set = fresh_set();
        for (int b = 0; b < NUM_BANKS; b++) begin
          send(b % 2, inject_flit(b, flip + b));
          send(b % 2, lookup_flit(1'(b), b, set, fresh_atag(), 1));
          send(b % 2, lookup_flit(1'b0, b, set, fresh_atag(), 2));
        end
        wait_quiet();
      end
      read_error_logs();

      // The error log keeps only the first bad way that a bank finds, so each round starts
      // from a reset. Bank b fills the ways below its chosen way, the injected fill takes that
      // way, and the next lookup finds it. A second bad way then follows in the set.
      for (int round = 0; round < 2; round++) begin
        int first_way [NUM_BANKS];
        step($sformatf("first bad way, round %0d", round));
        pulse_reset($sformatf("parity reset %0d", round));
        map_tags(1, 2);
        set = fresh_set();
        for (int b = 0; b < NUM_BANKS; b++) begin
          first_way[b] = round == 0 ? NUM_WAYS - 1 - b : NUM_WAYS / 2 - 1 - b;
          for (int i = 0; i < first_way[b]; i++) send(b % 2, lookup_flit(chance(50), b, set, fresh_atag(), 1));
          send(b % 2, inject_flit(b, random_in(0, 31)));
          send(b % 2, lookup_flit(1'b0, b, set, fresh_atag(), 2));
          send(b % 2, lookup_flit(1'b0, b, set, fresh_atag(), 1));
        end
        wait_quiet();
        for (int b = 0; b < NUM_BANKS; b++)
          if (!model.bank[b].bad[set][first_way[b]])
            bench_fail($sformatf("bench: bank %0d set %0d way %0d not bad as planned", b, set, first_way[b]));
        read_error_logs();
        for (int b = 0; b < NUM_BANKS; b++) begin
          send(b % 2, inject_flit(b, random_in(0, 31)));
          send(b % 2, lookup_flit(1'b1, b, set, fresh_atag(), 2));
          send(b % 2, lookup_flit(1'b0, b, set, fresh_atag(), 1));
        end
        wait_quiet();
        read_error_logs();
      end

      walk_error_count();
    endtask

    // A walk counts a set with a bad way once for each visit, however many dirty lines of the
    // retired tag its re-issues take. After a reset the walk starts at set 0 and visits set 7
    // once. In set 7 of bank b, way 9 has bad parity and tag 1 holds b % 4 dirty lines in ways
    // 2, 5 and 6. Set 8 holds two more dirty lines of tag 1 and no bad way. In banks 4 to 7 a
    // lookup has already logged the bad way, so the walk only adds to the count.
    task walk_error_count();
      int        line_bank [$];
      int        line_set [$];
      bit [22:0] line_atag [$];

      step("bad way in a walked set");
      pulse_reset("walk over a bad way");
      map_tags(1, 3);
      send_any(mask_flit(1, 16'h0064));
      send_any(mask_flit(2, 16'h0200));
      send_any(mask_flit(3, 16'h0000));
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < b % 4; i++) send(b % 2, lookup_flit(1'b1, b, 7, fresh_atag(), 1));
        for (int i = 0; i < 2; i++) send(b % 2, lookup_flit(1'b1, b, 8, fresh_atag(), 1));
        send(b % 2, inject_flit(b, random_in(0, 31)));
        send(b % 2, lookup_flit(1'b0, b, 7, fresh_atag(), 2));
      end
      wait_quiet();
      for (int b = 4; b < NUM_BANKS; b++) send(b % 2, lookup_flit(1'b0, b, 7, fresh_atag(), 3));
      wait_quiet();
      read_error_logs();
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!model.bank[b].bad[7][9])
          bench_fail($sformatf("bench: bank %0d set 7 way 9 not bad as planned", b));
        for (int s = 7; s <= 8; s++)
          for (int w = 0; w < NUM_WAYS; w++)
            if (model.bank[b].valid[s][w] && model.bank[b].owner[s][w] == 1) begin
              line_bank.push_back(b);
              line_set.push_back(s);
              line_atag.push_back(model.bank[b].atag[s][w]);
            end
      end

      send_any(retire_flit(1));
      wait_retire_idle(1);
      wait_quiet();
      for (int b = 0; b < NUM_BANKS; b++) model.bank[b].walk_visits(7, 1);
      read_error_logs();
      foreach (line_bank[i]) send(i % 2, lookup_flit(1'b0, line_bank[i], line_set[i], line_atag[i], 1));
      wait_quiet();
      read_all_counts(1, 3);
    endtask

    // ---------------------------------------------------------------------------
    // Run: egress stalls and slow or held lane credits

    task run_backpressure();
      watchdog_us = 120.0;
      power_on();
      map_tags(1, 8);
      gen_tags = '{0, 1, 2, 3, 4, 5};
      gen_sets = 8;
      gen_hit_percent = 40;
      gen_write_percent = 50;
      full_load(300);

      // Egress held low for long stretches with configuration traffic on both links
      for (int k = 0; k < 3; k++) begin
        eg_hold = 1'b1;
        for (int c = 0; c < 300; c++) begin
          for (int l = 0; l < 2; l++)
            if ((l == 0 ? link_queue0.size() : link_queue1.size()) < 2)
              send(l, chance(30) ? random_packet(1'b0, 1'b0) : gen_lookup());
          tick();
        end
        eg_hold = 1'b0;
        full_load(100);
      end
      wait_quiet();

      // Credits: one lane held, one slow, one late and uneven
      credit_hold[0] = 1'b1;
      credit_gap[3] = 5;
      credit_delay_min[7] = 2;
      credit_delay_max[7] = 9;
      full_load(400);
      credit_hold[0] = 1'b0;
      full_load(300);
      credit_hold[4] = 1'b1;
      credit_hold[6] = 1'b1;
      eg_ready_percent = 30;
      for (int c = 0; c < 300; c++) begin
        for (int l = 0; l < 2; l++)
          if ((l == 0 ? link_queue0.size() : link_queue1.size()) < 2)
            send(l, chance(10) ? random_packet(1'b0, 1'b0) : gen_lookup());
        tick();
      end
      credit_hold[4] = 1'b0;
      full_load(100);
      credit_hold[6] = 1'b0;
      eg_ready_percent = 100;
      default_policies();
      wait_quiet();

      // Both links offer to one stalled bank until its queue is full, after an even and after
      // an odd number of single requests, so that the last free entry is offered to both links
      step("full bank queues");
      for (int b = 0; b < NUM_BANKS; b++)
        for (int odd = 0; odd < 2; odd++) begin
          credit_hold[b] = 1'b1;
          for (int i = 0; i < LANE_CREDITS + 2; i++) send(0, lookup_flit(1'b0, b, 60 + i, fresh_atag(), 0));
          wait_links_empty();
          tick(20);
          if (odd) send(0, lookup_flit(1'b1, b, 59, fresh_atag(), 0));
          wait_links_empty();
          tick(4);
          for (int i = 0; i < 20; i++) begin
            send(0, lookup_flit(1'(i), b, 40 + i, fresh_atag(), 0));
            send(1, lookup_flit(1'(~i), b, 20 + i, fresh_atag(), 0));
          end
          tick(40);
          if (link_queue0.size() + link_queue1.size() == 0)
            bench_fail($sformatf("cycle %0d: ingress took %0d lookups for bank %0d, whose lane has no credit",
                                 cycle, LANE_CREDITS + 2 + odd + 40, b));
          credit_hold[b] = 1'b0;
          wait_quiet();
        end

      // A retire whose response waits behind a stalled egress
      step("retire behind a stalled egress");
      gen_tags = '{5};
      gen_hit_percent = 20;
      gen_write_percent = 100;
      full_load(200);
      gen_tags = '{0, 1, 2};
      gen_write_percent = 50;
      model.retire_bound_check = 1'b0;
      send(0, retire_flit(5));
      eg_hold = 1'b1;
      full_load(3000);
      eg_hold = 1'b0;
      wait_retire(5);
      wait_quiet();
      read_all_counts(0, 8);
      read_error_logs();
    endtask

    // ---------------------------------------------------------------------------
    // Run: constrained-random mix of everything

    // The tag a map write, mask write or retire names, else -1
    function int named_tag(bit [FLIT_W-1:0] flit);
      if (flit[32:28] == OP_MAP_WRITE) return int'(flit[4:0]);
      if (flit[32:28] == OP_MASK_WRITE || flit[32:28] == OP_RETIRE) return int'(flit[55:51]);
      return -1;
    endfunction

    function bit tag_queued(int tag);
      foreach (link_queue0[i]) if (named_tag(link_queue0[i]) == tag) return 1'b1;
      foreach (link_queue1[i]) if (named_tag(link_queue1[i]) == tag) return 1'b1;
      return 1'b0;
    endfunction

    task run_random();
      int     phase_cycles;
      int     lookup_percent;
      int     packet_percent;
      bit     inject_phase;
      int     reset_phase;

      watchdog_us = 250.0;
      // egress stalls can hold a retire's response, so the walk bound is left to the other runs
      model.retire_bound_check = 1'b0;
      power_on();
      reset_phase = random_in(3, 8);

      for (int phase = 0; phase < 12; phase++) begin
        if (phase == 0 || phase == reset_phase) begin
          for (int e = 0; e < 24; e++) begin
            int t = random_in(1, NUM_TAGS - 1);
            tag_vmid[t] = 16'h1000 + 16'(t * 37);
            tag_sec[t] = 2'(t);
            send_any(map_flit(e, tag_vmid[t], tag_sec[t], t, 1'b1));
          end
          for (int t = 0; t < NUM_TAGS; t++) if (chance(30)) send_any(mask_flit(t, 16'(random32()) | 16'h0300));
          for (int t = 0; t < NUM_TAGS; t++) if (chance(20)) send_any(limit_flit(t, random_in(0, 40)));
          wait_quiet();
        end

        gen_tags.delete();
        for (int i = 0; i < 8; i++) gen_tags.push_back(random_in(0, NUM_TAGS - 1));
        gen_sets = random_in(1, 24);
        gen_hit_percent = random_in(20, 90);
        gen_write_percent = random_in(0, 100);
        gen_bank = chance(15) ? random_in(0, 7) : -1;
        lookup_percent = random_in(50, 100);
        packet_percent = random_in(1, 8);
        inject_phase = phase >= 6;
        eg_ready_percent = chance(50) ? 100 : random_in(10, 100);
        for (int b = 0; b < NUM_BANKS; b++) begin
          credit_delay_min[b] = chance(70) ? 0 : random_in(0, 4);
          credit_delay_max[b] = credit_delay_min[b] + (chance(60) ? 1 : random_in(0, 10));
          credit_gap[b] = chance(80) ? 0 : random_in(1, 4);
          credit_hold[b] = 1'b0;
        end
        phase_cycles = random_in(300, 700);

        for (int c = 0; c < phase_cycles; c++) begin
          if (c == phase_cycles / 3 && chance(40)) credit_hold[random_in(0, 7)] = 1'b1;
          if (c == 2 * phase_cycles / 3) for (int b = 0; b < NUM_BANKS; b++) credit_hold[b] = 1'b0;
          if (c == phase_cycles / 2 && chance(25)) eg_hold = 1'b1;
          if (c == phase_cycles / 2 + 150) eg_hold = 1'b0;
          for (int l = 0; l < 2; l++) begin
            if ((l == 0 ? link_queue0.size() : link_queue1.size()) >= 2) continue;
            if (chance(packet_percent)) begin
              bit [FLIT_W-1:0] flit = random_packet(phase < 10, inject_phase);
              int tag = named_tag(flit);
              // A packet naming a tag waits for earlier packets naming it, and names a retiring
              // tag only early in its walk with the egress flowing, where BUSY is certain.
              if (tag >= 0 && tag_queued(tag)) continue;
              if (tag >= 0 && model.retiring[tag]
                  && !(cycle - model.retire_accepted[tag] < 40 && !eg_hold && eg_ready_percent == 100
                       && (l == 0 ? link_queue0.size() : link_queue1.size()) == 0)) continue;
              send(l, flit);
            end else if (chance(lookup_percent)) begin
              send(l, gen_lookup());
            end
          end
          tick();
        end
        eg_hold = 1'b0;

        if (phase == reset_phase - 1) begin
          // a reset in mid-traffic
          @(cycle_done);
          #(random_in(50, 1100) / 1000.0);
          to_dut.rst_n = 1'b0;
          -> inputs_changed;
          reset_entered();
          #0.1;
          check_reset_outputs("random reset");
          tick(random_in(1, 20));
          to_dut.rst_n = 1'b1;
          -> inputs_changed;
          in_reset_known = 1'b0;
          for (int t = 1; t < NUM_TAGS; t++) tag_vmid[t] = UNMAPPED_VMID;
          link_queue0.delete();
          link_queue1.delete();
              wait_links_open();
          continue;
        end
        if (chance(50)) begin
          wait_quiet(30000);
          read_all_counts(0, NUM_TAGS - 1);
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) credit_hold[b] = 1'b0;
      eg_hold = 1'b0;
      wait_quiet(30000);
      read_all_counts(0, NUM_TAGS - 1);
      read_error_logs();
    endtask

    // ---------------------------------------------------------------------------

    function new(virtual ptm_drive_if drive_if, virtual ptm_sense_if sense_if);
      to_dut = drive_if;
      from_dut = sense_if;
      for (int l = 0; l < 2; l++) begin
        offered[l] = 1'b0;
        offered_flit[l] = '0;
        ready_seen[l] = 1'b0;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits[b] = LANE_CREDITS;
        credit_last[b] = 0;
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_vmid[t] = UNMAPPED_VMID;
        tag_sec[t] = 2'd0;
      end
      default_policies();
      model = new();
    endfunction

    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      trace = $test$plusargs("trace");
      // A period under 5 ns names the core clock, as in the bank's own sign-off
      if (period_ns < 5.0)
        period_ns = period_ns * 17.0;
      core_ns = period_ns / 17.0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      repeat (4) void'(random32());
      $display("run %s, seed %0d, reference period %0.3f ns", test_name, seed, period_ns);
      fork
        monitor();
        watch_handshakes();
      join_none

      case (test_name)
        "smoke":        run_smoke();
        "workload":     run_workload();
        "hazards":      run_hazards();
        "retire":       run_retire();
        "limit":        run_limit();
        "config":       run_config();
        "reset":        run_reset();
        "bypass":       run_bypass();
        "parity":       run_parity();
        "backpressure": run_backpressure();
        "random":       run_random();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
