// Reference model of Coney-PTM for the top-level testbench
package ptm_ref_pkg;
  import ptm_pkg::*;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "BENCH FAIL");
  endfunction

  typedef enum int {
    IT_LOOKUP,
    IT_RETIRE_START,
    IT_RETIRE_DONE,
    IT_COUNT_READ,
    IT_ERROR_READ,
    IT_ERROR_INJECT
  } item_kind_e;

  // One entry of a bank's stream, in ingress order
  typedef struct {
    item_kind_e kind;
    bit         write;
    bit [7:0]   set;
    bit [22:0]  atag;
    bit [10:0]  src;
    bit [4:0]   tag;
    bit [15:0]  mask;
    bit [12:0]  limit;
    bit         counter;
    bit [4:0]   flip;
    int         key;
    longint     cycle;
  } bank_item_t;

  // Expected egress response
  typedef struct {
    bit [63:0] word;
    bit        known;
    bit        count_range;
    int unsigned count_max;
    bit        log_loose;
    int        bank;
    bit        got;
    bit [63:0] seen;
    longint    seen_cycle;
    longint    accept_cycle;
  } response_t;

  function automatic string lane_text(bit [55:0] word);
    return $sformatf("kind %0d alloc %0d hit %0d dirty %0d way %0d set %0d ptag %0d vtag 0x%06h src 0x%03h",
                     word[55:54], word[53], word[52], word[51], word[50:47], word[46:39],
                     word[38:34], word[33:11], word[10:0]);
  endfunction

  function automatic string op_name(bit write);
    string name;
    if (write) name = "WRITE";
    else name = "READ";
    return name;
  endfunction

  function automatic string missing_name(bit got_response);
    string name;
    if (got_response) name = "its value";
    else name = "a response";
    return name;
  endfunction

  function automatic string response_text(bit [63:0] word);
    return $sformatf("opcode 0x%02h src 0x%03h status %0d tag %0d bank %0d zero %0d value 0x%08h",
                     word[63:59], word[58:48], word[47:45], word[44:40], word[39:37], word[36:32],
                     word[31:0]);
  endfunction

  // One tag bank: way state, counters, error log and the stream of work in ingress order
  class ptm_bank_ref;
    int id;

    bit [22:0] atag   [NUM_SETS][NUM_WAYS];
    bit        valid  [NUM_SETS][NUM_WAYS];
    bit        dirty  [NUM_SETS][NUM_WAYS];
    bit [4:0]  owner  [NUM_SETS][NUM_WAYS];
    bit [2:0]  age    [NUM_SETS][NUM_WAYS];
    bit        bad    [NUM_SETS][NUM_WAYS];
    // Line of a retiring tag that the walker has not been seen to take yet
    bit        doomed [NUM_SETS][NUM_WAYS];

    int unsigned lines  [NUM_TAGS];
    int unsigned misses [NUM_TAGS];
    int unsigned bad_lines [NUM_TAGS];
    bit          retiring [NUM_TAGS];
    // Line count when the retire reached the bank: a read during the walk may return up to it
    int unsigned lines_before_retire [NUM_TAGS];
    // A walk ran while the bank held a bad way, so walker steps may be in the error log
    bit          walk_saw_bad;

    bit          log_seen;
    bit [3:0]    log_way;
    bit [7:0]    log_set;
    int unsigned log_count;

    bit          inject_armed;
    bit [4:0]    inject_bit;

    bank_item_t  stream[$];

    int unsigned stat_hits;
    int unsigned stat_fills;
    int unsigned stat_no_alloc;
    int unsigned stat_writebacks;
    int unsigned stat_resolved;

    function new(int bank_id);
      id = bank_id;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++) begin
          atag[s][w] = '0;
          valid[s][w] = 1'b0;
          dirty[s][w] = 1'b0;
          owner[s][w] = '0;
          age[s][w] = '0;
          bad[s][w] = 1'b0;
          doomed[s][w] = 1'b0;
        end
      for (int t = 0; t < NUM_TAGS; t++) begin
        lines[t] = 0;
        misses[t] = 0;
        bad_lines[t] = 0;
        retiring[t] = 1'b0;
        lines_before_retire[t] = 0;
      end
      walk_saw_bad = 1'b0;
      log_seen = 1'b0;
      log_way = '0;
      log_set = '0;
      log_count = 0;
      inject_armed = 1'b0;
      inject_bit = '0;
      stream.delete();
      stat_hits = 0;
      stat_fills = 0;
      stat_no_alloc = 0;
      stat_writebacks = 0;
      stat_resolved = 0;
    endfunction

    function int pending_lookups();
      int n = 0;
      foreach (stream[i]) if (stream[i].kind == IT_LOOKUP) n++;
      return n;
    endfunction

    function bit has_bad_way();
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          if (bad[s][w]) return 1'b1;
      return 1'b0;
    endfunction

    function void invalidate(int s, int w);
      if (lines[owner[s][w]] == 0)
        bench_fail($sformatf("model: bank %0d line count of tag %0d below 0", id, owner[s][w]));
      lines[owner[s][w]]--;
      valid[s][w] = 1'b0;
      dirty[s][w] = 1'b0;
      doomed[s][w] = 1'b0;
    endfunction

    // Lookup as the specification orders it, lines of retiring tags taken as still valid
    function bit [55:0] lookup(bank_item_t item);
      bit [55:0] word;
      int        s = item.set;
      int        hit_way = -1;
      bit        found_bad = 1'b0;
      int        first_bad = -1;
      bit [15:0] candidate;
      int        victim = -1;
      bit [2:0]  oldest;

      word = '0;
      word[55:54] = item.write ? LANE_WRITE : LANE_READ;
      word[46:39] = item.set;
      word[10:0] = item.src;

      for (int w = 0; w < NUM_WAYS; w++)
        if (bad[s][w]) begin
          found_bad = 1'b1;
          if (first_bad < 0) first_bad = w;
        end
      if (found_bad) begin
        if (!log_seen) begin
          log_seen = 1'b1;
          log_way = first_bad[3:0];
          log_set = item.set;
        end
        if (log_count < 16'hFFFF) log_count++;
      end

      for (int w = 0; w < NUM_WAYS; w++)
        if (valid[s][w] && !bad[s][w] && atag[s][w] == item.atag) begin
          if (hit_way >= 0)
            bench_fail($sformatf("model: bank %0d set %0d holds address tag 0x%06h twice", id, s, item.atag));
          hit_way = w;
        end

      if (hit_way >= 0) begin
        word[52] = 1'b1;
        word[51] = dirty[s][hit_way];
        word[50:47] = hit_way[3:0];
        word[38:34] = owner[s][hit_way];
        age[s][hit_way] = 3'd0;
        if (item.write) dirty[s][hit_way] = 1'b1;
        stat_hits++;
        return word;
      end

      misses[item.tag]++;
      word[38:34] = item.tag;

      for (int w = 0; w < NUM_WAYS; w++) begin
        if (lines[item.tag] >= item.limit)
          candidate[w] = item.mask[w] && valid[s][w] && !bad[s][w] && owner[s][w] == item.tag;
        else
          candidate[w] = item.mask[w] && !bad[s][w];
      end
      if (candidate == '0) begin
        stat_no_alloc++;
        return word;
      end

      for (int w = 0; w < NUM_WAYS; w++)
        if (victim < 0 && candidate[w] && !valid[s][w]) victim = w;
      if (victim < 0) begin
        oldest = 3'd0;
        for (int w = 0; w < NUM_WAYS; w++)
          if (candidate[w] && age[s][w] > oldest) oldest = age[s][w];
        for (int w = 0; w < NUM_WAYS; w++)
          if (candidate[w]) age[s][w] = age[s][w] + (3'd7 - oldest);
        for (int w = 0; w < NUM_WAYS; w++)
          if (victim < 0 && candidate[w] && age[s][w] == 3'd7) victim = w;
      end

      word[53] = 1'b1;
      word[50:47] = victim[3:0];
      if (valid[s][victim]) begin
        word[51] = dirty[s][victim];
        word[33:11] = atag[s][victim];
        invalidate(s, victim);
      end
      atag[s][victim] = item.atag;
      valid[s][victim] = 1'b1;
      dirty[s][victim] = item.write;
      owner[s][victim] = item.tag;
      age[s][victim] = 3'd6;
      doomed[s][victim] = 1'b0;
      lines[item.tag]++;
      if (inject_armed) begin
        bad[s][victim] = 1'b1;
        bad_lines[item.tag]++;
        inject_armed = 1'b0;
        if (walking()) walk_saw_bad = 1'b1;
      end
      stat_fills++;
      return word;
    endfunction

    // The walker's clean invalidations are not seen on the lane, so a lookup that
    // meets a clean line of a retiring tag is resolved from the design's answer:
    // only the invalidations that the answer implies are applied, and the answer
    // must then equal the exact prediction.
    function void resolve(bank_item_t item, bit [55:0] seen);
      int s = item.set;
      int w;
      for (int v = 0; v < NUM_WAYS; v++)
        if (valid[s][v] && !bad[s][v] && doomed[s][v] && !dirty[s][v] && atag[s][v] == item.atag)
          if (!(seen[52] && seen[50:47] == v)) begin
            invalidate(s, v);
            stat_resolved++;
          end
      if (!seen[52] && seen[53] && seen[33:11] == '0 && !seen[51]) begin
        w = seen[50:47];
        if (valid[s][w] && !bad[s][w] && doomed[s][w] && !dirty[s][w]) begin
          invalidate(s, w);
          stat_resolved++;
        end
      end
    endfunction

    function void writeback(bit [55:0] seen, longint cycle);
      int s = seen[46:39];
      int w = seen[50:47];
      if (seen[53] || seen[52] || !seen[51] || seen[10:0] != '0)
        bench_fail($sformatf("lane %0d cycle %0d: writeback with bad fields: %s", id, cycle, lane_text(seen)));
      if (!(valid[s][w] && !bad[s][w] && doomed[s][w] && dirty[s][w]
            && owner[s][w] == seen[38:34] && atag[s][w] == seen[33:11]))
        bench_fail({$sformatf("lane %0d cycle %0d: writeback of a line that is not a dirty line of a retiring tag: %s;",
                              id, cycle, lane_text(seen)),
                    $sformatf(" model has valid %0d dirty %0d retiring %0d owner %0d address tag 0x%06h",
                              valid[s][w], dirty[s][w], doomed[s][w], owner[s][w], atag[s][w])});
      invalidate(s, w);
      stat_writebacks++;
    endfunction

    function bit walking();
      for (int t = 0; t < NUM_TAGS; t++) if (retiring[t]) return 1'b1;
      return 1'b0;
    endfunction

    function void retire_start(bit [4:0] tag);
      retiring[tag] = 1'b1;
      lines_before_retire[tag] = lines[tag];
      if (has_bad_way()) walk_saw_bad = 1'b1;
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          if (valid[s][w] && !bad[s][w] && owner[s][w] == tag) doomed[s][w] = 1'b1;
    endfunction

    function void retire_done(bit [4:0] tag);
      for (int s = 0; s < NUM_SETS; s++)
        for (int w = 0; w < NUM_WAYS; w++)
          if (doomed[s][w] && owner[s][w] == tag) begin
            if (dirty[s][w])
              bench_fail({$sformatf("bank %0d: retire of tag %0d answered before its dirty line", id, tag),
                          $sformatf(" in set %0d way %0d (address tag 0x%06h) was written back", s, w, atag[s][w])});
            invalidate(s, w);
          end
      retiring[tag] = 1'b0;
      if (lines[tag] != bad_lines[tag])
        bench_fail($sformatf("model: bank %0d tag %0d keeps %0d lines after its retire", id, tag, lines[tag]));
      // A bad way of the tag stays in its set, but the count reads 0 after the retire
      lines[tag] = 0;
      bad_lines[tag] = 0;
    endfunction

    // The walk visited set s, which holds a bad way, the given number of times. Each visit
    // counts as a lookup would, and the log is exact again.
    function void walk_visits(int s, int visits);
      int first_bad = -1;
      for (int w = NUM_WAYS - 1; w >= 0; w--) if (bad[s][w]) first_bad = w;
      if (first_bad < 0) bench_fail($sformatf("bench: bank %0d set %0d holds no bad way", id, s));
      if (visits > 0 && !log_seen) begin
        log_seen = 1'b1;
        log_way = first_bad[3:0];
        log_set = s;
      end
      log_count = log_count + visits > 16'hFFFF ? 16'hFFFF : log_count + visits;
      walk_saw_bad = 1'b0;
    endfunction

    function bit [31:0] error_log();
      return {log_seen, log_way, log_set, 3'b000, 16'(log_count)};
    endfunction
  endclass

  // Head tables, the eight banks and the expected responses
  class ptm_ref;
    bit          map_valid [MAP_ENTRIES];
    bit [15:0]   map_vmid  [MAP_ENTRIES];
    bit [1:0]    map_sec   [MAP_ENTRIES];
    bit [4:0]    map_tag   [MAP_ENTRIES];
    bit [15:0]   mask      [NUM_TAGS];
    bit [12:0]   limit     [NUM_TAGS];
    bit          retiring  [NUM_TAGS];

    ptm_bank_ref bank [NUM_BANKS];
    response_t   expect_rsp [int];

    // Retire walk records, by tag
    bit          retire_open      [NUM_TAGS];
    longint      retire_accepted  [NUM_TAGS];
    longint      retire_answered_at [NUM_TAGS];
    int unsigned retire_writebacks[NUM_TAGS][NUM_BANKS];
    int unsigned retire_no_credit [NUM_TAGS][NUM_BANKS];
    // Writeback slots, two cycles each, left out of the walk figure of every retire open at
    // the time. A walker writeback is a slot when it leaves at most 8 cycles after the
    // previous walker writeback of its set, cycles without lane credit not counted.
    int unsigned retire_slots     [NUM_TAGS][NUM_BANKS];
    longint      set_writeback_cycle [NUM_BANKS][NUM_SETS];
    longint      set_writeback_stall [NUM_BANKS][NUM_SETS];
    longint      no_credit_cycles [NUM_BANKS];
    bit          retire_bound_check;
    int          walk_net[$];
    int          walk_total[$];

    // Traffic statistics
    longint      accepted_lookups;
    longint      accepted_packets;
    longint      lane_words;
    longint      responses;
    int          latency_max;
    int          latency_last;
    longint      lane_words_of [NUM_BANKS];

    function new();
      for (int b = 0; b < NUM_BANKS; b++) bank[b] = new(b);
      retire_bound_check = 1'b1;
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        map_valid[e] = 1'b0;
        map_vmid[e] = '0;
        map_sec[e] = '0;
        map_tag[e] = '0;
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        mask[t] = 16'hFFFF;
        limit[t] = 13'd4096;
        retiring[t] = 1'b0;
        retire_open[t] = 1'b0;
        retire_accepted[t] = 0;
        retire_answered_at[t] = 0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          retire_writebacks[t][b] = 0;
          retire_no_credit[t][b] = 0;
          retire_slots[t][b] = 0;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < NUM_SETS; s++) begin
          set_writeback_cycle[b][s] = -1;
          set_writeback_stall[b][s] = 0;
        end
        no_credit_cycles[b] = 0;
        bank[b].reset();
        lane_words_of[b] = 0;
      end
      expect_rsp.delete();
      accepted_lookups = 0;
      accepted_packets = 0;
      lane_words = 0;
      responses = 0;
      latency_max = 0;
      latency_last = 0;
    endfunction

    function bit [4:0] map_lookup(bit [15:0] vmid, bit [1:0] sec);
      for (int e = 0; e < MAP_ENTRIES; e++)
        if (map_valid[e] && map_vmid[e] == vmid && map_sec[e] == sec) return map_tag[e];
      return 5'd0;
    endfunction

    function int response_key(bit [4:0] opcode, bit [10:0] src);
      return int'({opcode, src});
    endfunction

    function bit key_busy(bit [4:0] opcode, bit [10:0] src);
      return expect_rsp.exists(response_key(opcode, src));
    endfunction

    function bit quiet();
      for (int b = 0; b < NUM_BANKS; b++)
        if (bank[b].pending_lookups() != 0) return 1'b0;
      return expect_rsp.num() == 0;
    endfunction

    function int open_retires();
      int n = 0;
      for (int t = 0; t < NUM_TAGS; t++) if (retire_open[t]) n++;
      return n;
    endfunction

    // Ingress, in ingress order
    function void accept(bit [FLIT_W-1:0] flit, longint cycle);
      bit [44:0]  addr    = flit[95:51];
      bit [15:0]  vmid    = flit[50:35];
      bit [1:0]   sec     = flit[34:33];
      bit [4:0]   opcode  = flit[32:28];
      bit [10:0]  src     = flit[27:17];
      bit [16:0]  operand = flit[16:0];
      bit [2:0]   bank_no = addr[13:11];
      bit [4:0]   tag_field = addr[4:0];
      bit [2:0]   status = ST_OK;
      bank_item_t item;
      response_t  response;
      int         key;

      item = '{kind: IT_LOOKUP, default: '0};
      item.cycle = cycle;

      if (opcode == OP_READ || opcode == OP_WRITE) begin
        item.write = opcode == OP_WRITE;
        item.set = addr[21:14];
        item.atag = addr[44:22];
        item.src = src;
        item.tag = map_lookup(vmid, sec);
        item.mask = mask[item.tag];
        item.limit = limit[item.tag];
        bank[bank_no].stream.push_back(item);
        accepted_lookups++;
        return;
      end

      accepted_packets++;
      key = response_key(opcode, src);
      if (expect_rsp.exists(key))
        bench_fail($sformatf("bench: source ID 0x%03h reused for opcode 0x%02h while its response is due", src, opcode));
      response = '{default: '0};
      response.known = 1'b1;
      response.bank = bank_no;
      response.accept_cycle = cycle;
      item.key = key;
      item.tag = tag_field;

      case (opcode)
        OP_MAP_WRITE: begin
          tag_field = operand[4:0];
          if (operand[5] && (operand[4:0] == 0 || int'(operand[4:0]) >= NUM_TAGS)) status = ST_BAD_TAG;
          else if (operand[5] && retiring[operand[4:0]]) status = ST_BUSY;
          else begin
            map_valid[addr[4:0]] = operand[5];
            map_vmid[addr[4:0]] = vmid;
            map_sec[addr[4:0]] = sec;
            map_tag[addr[4:0]] = operand[4:0];
          end
        end
        OP_MASK_WRITE: begin
          if (int'(tag_field) >= NUM_TAGS) status = ST_BAD_TAG;
          else if (retiring[tag_field]) status = ST_BUSY;
          else mask[tag_field] = operand[15:0];
        end
        OP_LIMIT_WRITE: begin
          if (int'(tag_field) >= NUM_TAGS) status = ST_BAD_TAG;
          else limit[tag_field] = operand[12:0];
        end
        OP_RETIRE: begin
          if (tag_field == 0 || int'(tag_field) >= NUM_TAGS) status = ST_BAD_TAG;
          else if (retiring[tag_field]) status = ST_BUSY;
          else begin
            mask[tag_field] = '0;
            retiring[tag_field] = 1'b1;
            retire_open[tag_field] = 1'b1;
            retire_accepted[tag_field] = cycle;
            for (int b = 0; b < NUM_BANKS; b++) begin
              retire_writebacks[tag_field][b] = 0;
              retire_no_credit[tag_field][b] = 0;
              retire_slots[tag_field][b] = 0;
            end
            item.kind = IT_RETIRE_START;
            for (int b = 0; b < NUM_BANKS; b++) bank[b].stream.push_back(item);
            response.known = 1'b0;
          end
        end
        OP_COUNT_READ: begin
          if (int'(tag_field) >= NUM_TAGS) status = ST_BAD_TAG;
          else begin
            item.kind = IT_COUNT_READ;
            item.counter = operand[0];
            bank[bank_no].stream.push_back(item);
            response.known = 1'b0;
          end
        end
        OP_ERROR_READ: begin
          item.kind = IT_ERROR_READ;
          bank[bank_no].stream.push_back(item);
          response.known = 1'b0;
        end
        OP_ERROR_INJECT: begin
          item.kind = IT_ERROR_INJECT;
          item.flip = operand[4:0];
          bank[bank_no].stream.push_back(item);
        end
        default: status = ST_BAD_OPCODE;
      endcase

      response.word = {opcode, src, status, tag_field, bank_no, 5'b00000, 32'h0};
      expect_rsp[key] = response;
      for (int b = 0; b < NUM_BANKS; b++) settle(b);
    endfunction

    // Markers at the head of a bank's stream take effect once every lookup before them is done
    function void settle(int b);
      bank_item_t item;
      while (bank[b].stream.size() != 0 && bank[b].stream[0].kind != IT_LOOKUP) begin
        item = bank[b].stream.pop_front();
        case (item.kind)
          IT_RETIRE_START: bank[b].retire_start(item.tag);
          IT_RETIRE_DONE: bank[b].retire_done(item.tag);
          IT_ERROR_INJECT: begin
            bank[b].inject_armed = 1'b1;
            bank[b].inject_bit = item.flip;
          end
          IT_COUNT_READ: begin
            if (item.counter) expect_rsp[item.key].word[31:0] = bank[b].misses[item.tag];
            else expect_rsp[item.key].word[31:0] = bank[b].lines[item.tag];
            if (!item.counter && bank[b].retiring[item.tag]) begin
              expect_rsp[item.key].count_range = 1'b1;
              expect_rsp[item.key].count_max = bank[b].lines_before_retire[item.tag];
            end
            expect_rsp[item.key].known = 1'b1;
            try_match(item.key);
          end
          IT_ERROR_READ: begin
            expect_rsp[item.key].word[31:0] = bank[b].error_log();
            expect_rsp[item.key].log_loose = bank[b].walk_saw_bad;
            expect_rsp[item.key].known = 1'b1;
            try_match(item.key);
          end
          default: ;
        endcase
      end
    endfunction

    // Result lane of bank b
    function void lane(int b, bit [55:0] seen, longint cycle);
      bank_item_t item;
      bit [55:0]  predicted;
      lane_words++;
      lane_words_of[b]++;
      settle(b);
      if (seen[55:54] == LANE_WRITEBACK) begin
        if (!retire_open[seen[38:34]])
          bench_fail($sformatf("lane %0d cycle %0d: writeback of tag %0d, whose retire is not running: %s",
                               b, cycle, seen[38:34], lane_text(seen)));
        bank[b].writeback(seen, cycle);
        retire_writebacks[seen[38:34]][b]++;
        note_walker_writeback(b, seen[46:39], cycle);
        settle(b);
        return;
      end
      if (seen[55:54] == 2'd3)
        bench_fail($sformatf("lane %0d cycle %0d: word of kind 3: %s", b, cycle, lane_text(seen)));
      if (bank[b].stream.size() == 0)
        bench_fail($sformatf("lane %0d cycle %0d: word with no lookup outstanding: %s", b, cycle, lane_text(seen)));
      item = bank[b].stream.pop_front();
      bank[b].resolve(item, seen);
      predicted = bank[b].lookup(item);
      if (predicted !== seen)
        bench_fail({$sformatf("lane %0d cycle %0d: lookup accepted at cycle %0d", b, cycle, item.cycle),
                    $sformatf(" (%s set %0d address tag 0x%06h ptag %0d mask 0x%04h limit %0d)\n",
                              op_name(item.write), item.set, item.atag, item.tag, item.mask, item.limit),
                    $sformatf("  expected %s\n  seen     %s", lane_text(predicted), lane_text(seen))});
      latency_last = int'(cycle - item.cycle);
      if (latency_last > latency_max) latency_max = latency_last;
      settle(b);
    endfunction

    function void note_walker_writeback(int b, int s, longint cycle);
      longint gap;
      if (set_writeback_cycle[b][s] >= 0) begin
        gap = cycle - set_writeback_cycle[b][s] - (no_credit_cycles[b] - set_writeback_stall[b][s]);
        if (gap <= 8)
          for (int t = 0; t < NUM_TAGS; t++) if (retire_open[t]) retire_slots[t][b]++;
      end
      set_writeback_cycle[b][s] = cycle;
      set_writeback_stall[b][s] = no_credit_cycles[b];
    endfunction

    function void note_credit(int b, bit has_credit);
      if (has_credit) return;
      no_credit_cycles[b]++;
      for (int t = 0; t < NUM_TAGS; t++)
        if (retire_open[t]) retire_no_credit[t][b]++;
    endfunction

    // Egress
    function void egress(bit [63:0] seen, longint cycle);
      int key = response_key(seen[63:59], seen[58:48]);
      responses++;
      if (!expect_rsp.exists(key))
        bench_fail($sformatf("egress cycle %0d: response with no packet outstanding: %s", cycle, response_text(seen)));
      if (expect_rsp[key].got)
        bench_fail($sformatf("egress cycle %0d: second response for one packet: %s", cycle, response_text(seen)));
      expect_rsp[key].got = 1'b1;
      expect_rsp[key].seen = seen;
      expect_rsp[key].seen_cycle = cycle;
      if (seen[63:59] == OP_RETIRE && !expect_rsp[key].known) retire_answered(key, seen, cycle);
      try_match(key);
    endfunction

    function void retire_answered(int key, bit [63:0] seen, longint cycle);
      bit [4:0] tag = expect_rsp[key].word[44:40];
      bank_item_t item;
      int excluded = 0;
      int total;
      expect_rsp[key].known = 1'b1;
      if (seen[47:45] != ST_OK) return;
      retiring[tag] = 1'b0;
      retire_open[tag] = 1'b0;
      item = '{kind: IT_RETIRE_DONE, default: '0};
      item.tag = tag;
      item.cycle = cycle;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank[b].stream.push_back(item);
        settle(b);
        if (int'(2 * retire_slots[tag][b] + retire_no_credit[tag][b]) > excluded)
          excluded = 2 * retire_slots[tag][b] + retire_no_credit[tag][b];
      end
      retire_answered_at[tag] = cycle;
      total = int'(cycle - retire_accepted[tag]);
      walk_total.push_back(total);
      walk_net.push_back(total - excluded);
      $display("retire of tag %0d: %0d cycles, %0d without writeback slots and credit stalls", tag, total,
               total - excluded);
      if (retire_bound_check && total - excluded > 2200)
        bench_fail($sformatf("retire of tag %0d took %0d cycles without writeback slots and credit stalls (bound 2200)",
                             tag, total - excluded));
    endfunction

    function void try_match(int key);
      response_t response;
      bit [31:0] value;
      bit        ok;
      if (!expect_rsp.exists(key)) return;
      response = expect_rsp[key];
      if (!response.got || !response.known) return;
      ok = response.seen[63:32] === response.word[63:32];
      value = response.seen[31:0];
      if (response.count_range) ok = ok && value <= response.count_max;
      else if (response.log_loose) ok = ok && log_plausible(response.bank, value, response.word[31:0]);
      else ok = ok && value === response.word[31:0];
      if (!ok) begin
        if (response.count_range)
          bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s (line count 0 to %0d)\n  seen     %s",
                               response.seen_cycle, response.accept_cycle, response_text(response.word),
                               response.count_max, response_text(response.seen)));
        else if (response.log_loose)
          bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s (or more from walker steps)\n  seen     %s",
                               response.seen_cycle, response.accept_cycle, response_text(response.word),
                               response_text(response.seen)));
        else
          bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s\n  seen     %s",
                               response.seen_cycle, response.accept_cycle, response_text(response.word),
                               response_text(response.seen)));
      end
      expect_rsp.delete(key);
    endfunction

    // After a walk, walker steps may have found a bad way first and added to the count
    function bit log_plausible(int b, bit [31:0] value, bit [31:0] lookups_only);
      if (lookups_only[31] && !value[31]) return 1'b0;
      if (value[18:16] != 0) return 1'b0;
      if (value[15:0] < lookups_only[15:0]) return 1'b0;
      if (!value[31]) return value == 0;
      return bank[b].bad[value[26:19]][value[30:27]];
    endfunction

    function string pending_text();
      string text = "";
      for (int b = 0; b < NUM_BANKS; b++)
        if (bank[b].pending_lookups() != 0)
          text = {text, $sformatf(" bank %0d: %0d lookups without a lane word (first accepted at cycle %0d);",
                                  b, bank[b].pending_lookups(), bank[b].stream[0].cycle)};
      foreach (expect_rsp[key])
        text = {text, $sformatf(" packet accepted at cycle %0d without %s: %s;", expect_rsp[key].accept_cycle,
                                missing_name(expect_rsp[key].got), response_text(expect_rsp[key].word))};
      return text;
    endfunction
  endclass

endpackage
