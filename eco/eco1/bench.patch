diff -ru a/tb/ptm_bench_pkg.sv b/tb/ptm_bench_pkg.sv
--- a/tb/ptm_bench_pkg.sv	2026-12-22 01:40:00.543343198 +0000
+++ b/tb/ptm_bench_pkg.sv	2026-12-22 02:07:06.951905100 +0000
@@ -64,6 +64,10 @@
     bit [FLIT_W-1:0] offered_flit [2];
     bit        ready_seen [2];
 
+    // Acceptance cycles of the flits on each link, kept while recording
+    bit        accept_recording = 1'b0;
+    longint    accept_log_cycle [2][$];
+
     // Lane words of a case, kept while recording
     bit        lane_recording = 1'b0;
     longint    lane_log_cycle [NUM_BANKS][$];
@@ -174,6 +178,7 @@
       else void'(link_queue1.pop_front());
       if (flit[32:28] == OP_READ || flit[32:28] == OP_WRITE) lookups_in++;
       else packets_in++;
+      if (accept_recording) accept_log_cycle[link].push_back(cycle);
       if (trace)
         $display("%0d: link %0d takes opcode 0x%02h src 0x%03h addr 0x%012h vmid 0x%04h sec %0d operand 0x%05h", cycle,
                  link, flit[32:28], flit[27:17], flit[95:51], flit[50:35], flit[34:33], flit[16:0]);
@@ -276,7 +281,7 @@
     endtask
 
     // rst_n low for a few cycles between two edges, with nothing in flight
-    task pulse_reset(string where);
+    task pulse_reset(string where, bit wait_open = 1'b1);
       wait_quiet();
       @(cycle_done);
       #(0.3 * core_ns);
@@ -290,7 +295,7 @@
       -> inputs_changed;
       in_reset_known = 1'b0;
       for (int t = 1; t < NUM_TAGS; t++) tag_vmid[t] = UNMAPPED_VMID;
-      wait_links_open();
+      if (wait_open) wait_links_open();
     endtask
 
     function void default_policies();
@@ -2655,7 +2660,7 @@
       bit [22:0] bad_line;
       int        flips [8] = '{0, 14, 15, 16, 24, 25, 30, 31};
 
-      watchdog_us = 60.0;
+      watchdog_us = 200.0;
       power_on();
       map_tags(1, 4);
       read_error_logs();
@@ -2752,13 +2757,19 @@
       end
 
       walk_error_count();
+
+      read_at_open();
+      reads_and_lookups();
+      read_at_saturation();
+      read_during_walk();
+      walk_start_set();
     endtask
 
     // A walk counts a set with a bad way once for each visit, however many dirty lines of the
     // retired tag its re-issues take. After a reset the walk starts at set 0 and visits set 7
     // once. In set 7 of bank b, way 9 has bad parity and tag 1 holds b % 4 dirty lines in ways
     // 2, 5 and 6. Set 8 holds two more dirty lines of tag 1 and no bad way. In banks 4 to 7 a
-    // lookup has already logged the bad way, so the walk only adds to the count.
+    // lookup has logged the bad way, and the read before the retire clears it again.
     task walk_error_count();
       int        line_bank [$];
       int        line_set [$];
@@ -2796,7 +2807,11 @@
       send_any(retire_flit(1));
       wait_retire_idle(1);
       wait_quiet();
-      for (int b = 0; b < NUM_BANKS; b++) model.bank[b].walk_visits(7, 1);
+      // the model takes the start set as unknown, so set 7 may count twice
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        model.bank[b].walk_visits(7, 1);
+        model.bank[b].walk_may_revisit(7);
+      end
       read_error_logs();
       foreach (line_bank[i]) send(i % 2, lookup_flit(1'b0, line_bank[i], line_set[i], line_atag[i], 1));
       wait_quiet();
@@ -2804,6 +2819,421 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // Error reads that clear the log (ECO 1)
+
+    function int flit_bank(bit [FLIT_W-1:0] flit);
+      return int'(flit[64:62]);
+    endfunction
+
+    function bit [31:0] log_word(int way, int set, int count);
+      return {1'b1, 4'(way), 8'(set), 3'b000, 16'(count)};
+    endfunction
+
+    function int log_count(bit [31:0] value);
+      return int'(value[15:0]);
+    endfunction
+
+    // READ of a new line of tag 3, whose mask is 0 in these cases, so nothing is allocated
+    function bit [FLIT_W-1:0] probe_lookup(int bank, int set);
+      return lookup_flit(1'b0, bank, set, fresh_atag(), 3);
+    endfunction
+
+    // Value of an answered error read, as the model has checked it
+    function bit [31:0] read_value(bit [FLIT_W-1:0] flit);
+      int key = response_key_of(flit);
+      if (!model.error_values.exists(key))
+        bench_fail($sformatf("cycle %0d: error read of bank %0d has no value", cycle, flit_bank(flit)));
+      return model.error_values[key];
+    endfunction
+
+    task check_values(string name, bit [FLIT_W-1:0] reads [$], bit [31:0] values [$]);
+      wait_quiet();
+      foreach (reads[i])
+        if (read_value(reads[i]) !== values[i])
+          bench_fail($sformatf("case %s: read %0d of bank %0d returned 0x%08h, expected 0x%08h", name, i,
+                               flit_bank(reads[i]), read_value(reads[i]), values[i]));
+    endtask
+
+    // Both lists start in one cycle, each back to back on its link; anything else fails the case
+    task send_lined(string name, bit [FLIT_W-1:0] flits0 [$], bit [FLIT_W-1:0] flits1 [$]);
+      longint first;
+      wait_links_empty();
+      while (!(ready_seen[0] && ready_seen[1])) tick();
+      for (int l = 0; l < 2; l++) accept_log_cycle[l].delete();
+      accept_recording = 1'b1;
+      foreach (flits0[i]) send(0, flits0[i]);
+      foreach (flits1[i]) send(1, flits1[i]);
+      wait_links_empty();
+      accept_recording = 1'b0;
+      first = accept_log_cycle[0].size() != 0 ? accept_log_cycle[0][0] : accept_log_cycle[1][0];
+      for (int l = 0; l < 2; l++)
+        foreach (accept_log_cycle[l][i])
+          if (accept_log_cycle[l][i] != first + i)
+            bench_fail($sformatf("case %s: flit %0d of link %0d accepted at cycle %0d, not %0d", name, i, l,
+                                 accept_log_cycle[l][i], first + i));
+    endtask
+
+    // Way `way` of an empty set made bad: the ways below it are filled first, then an
+    // injection corrupts the next fill
+    task make_bad_way(int bank, int set, int way);
+      for (int i = 0; i < way; i++) send(0, lookup_flit(1'b0, bank, set, fresh_atag(), 2));
+      send(0, inject_flit(bank, random_in(0, 31)));
+      send(0, lookup_flit(1'b0, bank, set, fresh_atag(), 2));
+      wait_quiet();
+      if (model.bank[bank].lowest_bad(set) != way)
+        bench_fail($sformatf("bench: bank %0d set %0d has lowest bad way %0d, not %0d", bank, set,
+                             model.bank[bank].lowest_bad(set), way));
+    endtask
+
+    // Reads queued while the core leaves reset are the first flits accepted when the links
+    // open after the tag clear, two of bank 0 in that cycle and the other banks behind them.
+    // Every log held errors before the reset and must read 0.
+    task read_at_open();
+      bit [FLIT_W-1:0] reads0 [$];
+      bit [FLIT_W-1:0] reads1 [$];
+      bit [31:0]       zeros [$];
+      longint          open_cycle;
+
+      step("case read_at_open");
+      for (int b = 0; b < NUM_BANKS; b++) send(b % 2, lookup_flit(1'b0, b, 7, fresh_atag(), 0));
+      wait_quiet();
+      pulse_reset("read_at_open", 1'b0);
+      reads0 = '{error_read_flit(0), error_read_flit(2), error_read_flit(4), error_read_flit(6), error_read_flit(0)};
+      reads1 = '{error_read_flit(0), error_read_flit(1), error_read_flit(3), error_read_flit(5), error_read_flit(7)};
+      for (int l = 0; l < 2; l++) accept_log_cycle[l].delete();
+      accept_recording = 1'b1;
+      foreach (reads0[i]) send(0, reads0[i]);
+      foreach (reads1[i]) send(1, reads1[i]);
+      wait_links_open();
+      open_cycle = cycle;
+      wait_links_empty();
+      accept_recording = 1'b0;
+      for (int l = 0; l < 2; l++)
+        foreach (accept_log_cycle[l][i])
+          if (accept_log_cycle[l][i] != open_cycle + 1 + i)
+            bench_fail($sformatf("case read_at_open: read %0d of link %0d accepted at cycle %0d, the links opened at %0d",
+                                 i, l, accept_log_cycle[l][i], open_cycle));
+      foreach (reads0[i]) zeros.push_back(32'h0);
+      check_values("read_at_open", reads0, zeros);
+      check_values("read_at_open", reads1, zeros);
+    endtask
+
+    // Reads and lookups that find a bad way, in one cycle and back to back, in banks 2 and 0.
+    // Set 5 holds bad way 3 and set 9 bad way 0, so a lookup to set 5 alone reads 0x9828_0001.
+    task reads_and_lookups();
+      int              banks [2] = '{2, 0};
+      bit [31:0]       in5;
+      bit [31:0]       in9;
+      bit [FLIT_W-1:0] read [4];
+
+      map_tags(1, 3);
+      send_any(mask_flit(3, 16'h0000));
+      wait_quiet();
+      in5 = log_word(3, 5, 1);
+      in9 = log_word(0, 9, 1);
+      if (in5 != 32'h9828_0001) bench_fail($sformatf("bench: log word 0x%08h for way 3 of set 5", in5));
+
+      foreach (banks[k]) begin
+        int b = banks[k];
+        make_bad_way(b, 5, 3);
+        make_bad_way(b, 9, 0);
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_any(read[0]);
+        check_values("empty log", '{read[0]}, '{32'h0});
+
+        step($sformatf("case lookup_link0_read_link1, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_lined("lookup_link0_read_link1", '{probe_lookup(b, 5)}, '{read[0]});
+        send_any(read[1]);
+        check_values("lookup_link0_read_link1", '{read[0], read[1]}, '{in5, 32'h0});
+
+        step($sformatf("case read_link0_lookup_link1, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_lined("read_link0_lookup_link1", '{read[0]}, '{probe_lookup(b, 5)});
+        send_any(read[1]);
+        check_values("read_link0_lookup_link1", '{read[0], read[1]}, '{32'h0, in5});
+        // with an error already in the log, the lookup behind the read is the new first error
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_any(probe_lookup(b, 5));
+        wait_quiet();
+        send_lined("read_link0_lookup_link1", '{read[0]}, '{probe_lookup(b, 9)});
+        send_any(read[1]);
+        check_values("read_link0_lookup_link1", '{read[0], read[1]}, '{in5, in9});
+
+        step($sformatf("case lookup_read_back_to_back, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_lined("lookup_read_back_to_back", '{probe_lookup(b, 9), read[0]}, '{});
+        send_any(read[1]);
+        check_values("lookup_read_back_to_back", '{read[0], read[1]}, '{in9, 32'h0});
+
+        step($sformatf("case read_lookup_back_to_back, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_any(probe_lookup(b, 9));
+        wait_quiet();
+        send_lined("read_lookup_back_to_back", '{read[0], probe_lookup(b, 5)}, '{});
+        send_any(read[1]);
+        check_values("read_lookup_back_to_back", '{read[0], read[1]}, '{in9, in5});
+
+        step($sformatf("case same_bad_way_again, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_any(probe_lookup(b, 5));
+        wait_quiet();
+        send_any(read[0]);
+        wait_quiet();
+        send_any(probe_lookup(b, 5));
+        wait_quiet();
+        send_any(read[1]);
+        check_values("same_bad_way_again", '{read[0], read[1]}, '{in5, in5});
+
+        step($sformatf("case two_reads_one_cycle, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_lined("two_reads_one_cycle", '{probe_lookup(b, 5), probe_lookup(b, 9)}, '{});
+        send_lined("two_reads_one_cycle", '{read[0]}, '{read[1]});
+        check_values("two_reads_one_cycle", '{read[0], read[1]}, '{log_word(3, 5, 2), 32'h0});
+
+        step($sformatf("case two_reads_back_to_back, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_lined("two_reads_back_to_back", '{probe_lookup(b, 9)}, '{probe_lookup(b, 5)});
+        send_lined("two_reads_back_to_back", '{read[0], read[1]}, '{});
+        check_values("two_reads_back_to_back", '{read[0], read[1]}, '{log_word(0, 9, 2), 32'h0});
+
+        // a lookup on link 1 between two reads on link 0, and the reverse
+        step($sformatf("case read_lookup_read, bank %0d", b));
+        foreach (read[i]) read[i] = error_read_flit(b);
+        send_any(probe_lookup(b, 5));
+        wait_quiet();
+        send_lined("read_lookup_read", '{read[0], read[1]}, '{probe_lookup(b, 9)});
+        send_lined("read_lookup_read", '{probe_lookup(b, 9), read[2]}, '{read[3]});
+        check_values("read_lookup_read", '{read[0], read[1], read[2], read[3]}, '{in5, in9, 32'h0, in9});
+      end
+
+      // a read of bank 0 leaves bank 2's log alone, and a read of a clean bank reads 0
+      step("case other_bank");
+      foreach (read[i]) read[i] = error_read_flit(i == 1 ? 1 : i == 2 ? 2 : 0);
+      send_lined("other_bank", '{probe_lookup(2, 5)}, '{probe_lookup(0, 9)});
+      send_lined("other_bank", '{read[0]}, '{read[1]});
+      send_lined("other_bank", '{read[2]}, '{read[3]});
+      check_values("other_bank", '{read[0], read[1], read[2], read[3]}, '{in9, 32'h0, in5, 32'h0});
+    endtask
+
+    // Lookups to bad ways on both links back to back drive the counts of banks 0 and 2 past
+    // 0xFFFF. The first error in set 9 stays the first, the read clears the log, and the next
+    // error counts 1.
+    task read_at_saturation();
+      int              errors = 32'hFFFF + 6;
+      int              sent [2] = '{1, 1};
+      bit [FLIT_W-1:0] read [2][3];
+
+      step($sformatf("case read_at_saturation: %0d errors in banks 0 and 2", errors));
+      for (int k = 0; k < 2; k++) foreach (read[k][i]) read[k][i] = error_read_flit(2 * k);
+      send_lined("read_at_saturation", '{probe_lookup(0, 9)}, '{probe_lookup(2, 9)});
+      while (sent[0] < errors || sent[1] < errors) begin
+        for (; link_queue0.size() < 2 && sent[0] < errors; sent[0]++) send(0, probe_lookup(0, 5));
+        for (; link_queue1.size() < 2 && sent[1] < errors; sent[1]++) send(1, probe_lookup(2, 5));
+        tick();
+      end
+      wait_quiet();
+      for (int k = 0; k < 2; k++)
+        if (model.bank[2 * k].log_count != 32'hFFFF)
+          bench_fail($sformatf("bench: bank %0d count %0d, not saturated", 2 * k, model.bank[2 * k].log_count));
+      send_lined("read_at_saturation", '{read[0][0], read[0][1]}, '{read[1][0], read[1][1]});
+      send_lined("read_at_saturation", '{probe_lookup(0, 5)}, '{probe_lookup(2, 5)});
+      send_lined("read_at_saturation", '{read[0][2]}, '{read[1][2]});
+      for (int k = 0; k < 2; k++)
+        check_values("read_at_saturation", '{read[k][0], read[k][1], read[k][2]},
+                     '{log_word(0, 9, 32'hFFFF), 32'h0, log_word(3, 5, 1)});
+    endtask
+
+    // Bad ways in sets spread over banks 0 and 5, each set also holding one dirty line of
+    // tag 1, so that the writebacks of tag 1's walk show the order of the visits. During the
+    // walk, reads follow writebacks from a bad set at 0 to 5 cycles, bank 0 takes pairs of
+    // lookups to bad sets followed by pairs of reads in one cycle, and bank 5 takes a read
+    // with a lookup beside it. Reads are sent in the cycle the retire is answered. Every
+    // visit must be in exactly one read, and the counts of all reads must add up to the
+    // lookups that found a bad way plus the visits.
+    task read_during_walk();
+      int              bad_sets [$] = '{6, 40, 41, 97, 150, 151, 200, 254};
+      int              walk_banks [2] = '{0, 5};
+      bit [FLIT_W-1:0] reads [NUM_BANKS][$];
+      int              lookup_errors [NUM_BANKS];
+      int              seen_words [NUM_BANKS];
+      longint          read_due [$];
+      int              read_bank [$];
+      int              offset = 0;
+      int              order [$];
+      int              last;
+      int              total;
+      string           split;
+      bit [FLIT_W-1:0] read;
+
+      step("case read_during_walk");
+      pulse_reset("read_during_walk");
+      map_tags(1, 3);
+      send_any(mask_flit(3, 16'h0000));
+      wait_quiet();
+      foreach (walk_banks[k]) begin
+        int b = walk_banks[k];
+        foreach (bad_sets[i]) begin
+          send(k, lookup_flit(1'b1, b, bad_sets[i], fresh_atag(), 1));
+          send(k, inject_flit(b, random_in(0, 31)));
+          send(k, lookup_flit(1'b0, b, bad_sets[i], fresh_atag(), 2));
+        end
+        send(k, lookup_flit(1'b1, b, 7, fresh_atag(), 1));
+        send(k, lookup_flit(1'b1, b, 100, fresh_atag(), 1));
+      end
+      wait_quiet();
+      foreach (walk_banks[k])
+        foreach (bad_sets[i])
+          if (model.bank[walk_banks[k]].lowest_bad(bad_sets[i]) != 1)
+            bench_fail($sformatf("bench: bank %0d set %0d has no bad way 1", walk_banks[k], bad_sets[i]));
+      read_error_logs();
+
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        lookup_errors[b] = 0;
+        seen_words[b] = 0;
+      end
+      start_lane_log();
+      send_any(retire_flit(1));
+      for (int i = 0; !model.retire_open[1]; i++) begin
+        if (i > 100) bench_fail($sformatf("cycle %0d: retire of tag 1 not accepted", cycle));
+        tick();
+      end
+
+      for (int c = 0; model.retire_open[1]; c++) begin
+        if (c > 6000) bench_fail($sformatf("cycle %0d: retire of tag 1 not answered", cycle));
+        foreach (walk_banks[k]) begin
+          int b = walk_banks[k];
+          for (; seen_words[b] < lane_log_word[b].size(); seen_words[b]++)
+            if (lane_log_word[b][seen_words[b]][55:54] == LANE_WRITEBACK
+                && model.bank[b].lowest_bad(lane_log_word[b][seen_words[b]][46:39]) >= 0) begin
+              read_due.push_back(cycle + offset);
+              read_bank.push_back(b);
+              offset = (offset + 1) % 6;
+            end
+        end
+        for (int i = read_due.size() - 1; i >= 0; i--)
+          if (read_due[i] <= cycle) begin
+            read = error_read_flit(read_bank[i]);
+            reads[read_bank[i]].push_back(read);
+            send(read_bank[i] == 0 ? 0 : 1, read);
+            read_due.delete(i);
+            read_bank.delete(i);
+          end
+        if (c % 53 == 20 && link_queue0.size() + link_queue1.size() == 0) begin
+          if (c == 20) step("case two_reads_in_walk, bank 0");
+          send(0, probe_lookup(0, bad_sets[c % bad_sets.size()]));
+          send(1, probe_lookup(0, bad_sets[(c + 3) % bad_sets.size()]));
+          lookup_errors[0] += 2;
+          for (int l = 0; l < 2; l++) begin
+            read = error_read_flit(0);
+            reads[0].push_back(read);
+            send(l, read);
+          end
+        end
+        if (c % 71 == 35) begin
+          read = error_read_flit(5);
+          reads[5].push_back(read);
+          send(0, read);
+          send(1, probe_lookup(5, bad_sets[c % bad_sets.size()]));
+          lookup_errors[5]++;
+        end
+        tick();
+      end
+
+      // All writebacks have left by the response: declare the visits and read at once
+      step("case read_after_retire");
+      foreach (walk_banks[k]) begin
+        int b = walk_banks[k];
+        order.delete();
+        last = -1;
+        foreach (lane_log_word[b][i])
+          if (lane_log_word[b][i][55:54] == LANE_WRITEBACK) begin
+            if (lane_log_word[b][i][46:39] != last && lane_log_word[b][i][46:39] inside {bad_sets})
+              order.push_back(lane_log_word[b][i][46:39]);
+            last = lane_log_word[b][i][46:39];
+          end
+        if (order.size() != bad_sets.size())
+          bench_fail($sformatf("bench: bank %0d's walk wrote back %0d visits to bad sets, not %0d", b, order.size(),
+                               bad_sets.size()));
+        foreach (order[i]) model.bank[b].walk_visits(order[i], 1);
+        model.bank[b].walk_may_revisit(order[0]);
+        for (int i = 0; i < 2; i++) begin
+          read = error_read_flit(b);
+          reads[b].push_back(read);
+          send(k, read);
+        end
+      end
+      wait_quiet();
+      lane_recording = 1'b0;
+
+      foreach (walk_banks[k]) begin
+        int b = walk_banks[k];
+        total = 0;
+        foreach (reads[b][i]) total += log_count(read_value(reads[b][i]));
+        split = "";
+        foreach (model.bank[b].walk_split[i]) split = {split, $sformatf(" %0d", model.bank[b].walk_split[i])};
+        $display("read_during_walk: bank %0d, %0d reads during the walk and 2 after, %0d lookup errors, %0d visits to bad sets, %0d errors read",
+                 b, reads[b].size() - 2, lookup_errors[b], bad_sets.size(), total);
+        $display("  walker errors by read, since reset:%s", split);
+        if (total != lookup_errors[b] + bad_sets.size() && total != lookup_errors[b] + bad_sets.size() + 1)
+          bench_fail($sformatf("case read_during_walk: bank %0d's reads count %0d errors, with %0d lookup errors and %0d visits",
+                               b, total, lookup_errors[b], bad_sets.size()));
+        if (log_count(read_value(reads[b][reads[b].size() - 1])) != 0)
+          bench_fail($sformatf("case read_after_retire: bank %0d's second read after the response is not empty", b));
+      end
+    endtask
+
+    // After reset a retire walks banks 0 and 1, whose set 0 holds a bad way, while bank 1's
+    // queue is kept busy with lookups to set 1. The walk starts at its own start set, which
+    // the ports do not show, so set 0 counts once or twice. The first read after the response
+    // is also the first after reset, and no lookup has found the bad way.
+    task walk_start_set();
+      bit [FLIT_W-1:0] read [2][2];
+      bit [31:0]       value;
+
+      step("case walk_start_set, first_read_after_walk");
+      pulse_reset("walk_start_set");
+      map_tags(1, 3);
+      send_any(mask_flit(3, 16'h0000));
+      wait_quiet();
+      for (int b = 0; b < 2; b++) begin
+        send(b, inject_flit(b, random_in(0, 31)));
+        send(b, lookup_flit(1'b0, b, 0, fresh_atag(), 2));
+      end
+      wait_quiet();
+      for (int b = 0; b < 2; b++)
+        if (model.bank[b].lowest_bad(0) != 0) bench_fail($sformatf("bench: bank %0d set 0 has no bad way 0", b));
+      foreach (read[b, i]) read[b][i] = error_read_flit(b);
+
+      send(0, retire_flit(1));
+      for (int i = 0; !model.retire_open[1]; i++) begin
+        if (i > 100) bench_fail($sformatf("cycle %0d: retire of tag 1 not accepted", cycle));
+        tick();
+      end
+      for (int i = 0; model.retire_open[1]; i++) begin
+        if (i > 6000) bench_fail($sformatf("cycle %0d: retire of tag 1 not answered", cycle));
+        if (link_queue1.size() < 2) send(1, probe_lookup(1, 1));
+        tick();
+      end
+      for (int b = 0; b < 2; b++) begin
+        model.bank[b].walk_visits(0, 1);
+        model.bank[b].walk_may_revisit(0);
+      end
+      send_lined("first_read_after_walk", '{read[0][0], read[0][1]}, '{read[1][0], read[1][1]});
+      wait_quiet();
+      for (int b = 0; b < 2; b++) begin
+        value = read_value(read[b][0]);
+        $display("walk_start_set: bank %0d (%s) read 0x%08h after the walk", b, b == 0 ? "idle" : "busy", value);
+        if (value != log_word(0, 0, 1) && value != log_word(0, 0, 2))
+          bench_fail($sformatf("case walk_start_set: bank %0d read 0x%08h, expected 0x%08h or 0x%08h", b, value,
+                               log_word(0, 0, 1), log_word(0, 0, 2)));
+        if (read_value(read[b][1]) != 0)
+          bench_fail($sformatf("case first_read_after_walk: bank %0d's second read returned 0x%08h", b,
+                               read_value(read[b][1])));
+      end
+    endtask
+
+    // ---------------------------------------------------------------------------
     // Run: egress stalls and slow or held lane credits
 
     task run_backpressure();
diff -ru a/tb/ptm_ref_pkg.sv b/tb/ptm_ref_pkg.sv
--- a/tb/ptm_ref_pkg.sv	2026-12-22 01:40:00.543430035 +0000
+++ b/tb/ptm_ref_pkg.sv	2026-12-22 02:20:11.727570399 +0000
@@ -29,16 +29,38 @@
     bit         counter;
     bit [4:0]   flip;
     int         key;
+    int unsigned walk_seen;
     longint     cycle;
   } bank_item_t;
 
+  // An error read as its bank met it in ingress order: the lookups' part of the log that it
+  // takes, and the walker errors counted since reset that it and the reads before it must
+  // hold (walk_min) and may hold (walk_max, or any number while a walk is open)
+  typedef struct {
+    int          key;
+    bit          seen;
+    bit [3:0]    way;
+    bit [7:0]    set;
+    int unsigned count;
+    int unsigned walk_min;
+    int unsigned walk_max;
+    bit          walk_open;
+  } error_read_t;
+
+  // A walker error that a read gave as its first one: the walk's step number since reset
+  typedef struct {
+    int unsigned step;
+    int          set;
+    longint      cycle;
+  } walk_claim_t;
+
   // Expected egress response
   typedef struct {
     bit [63:0] word;
     bit        known;
     bit        count_range;
     int unsigned count_max;
-    bit        log_loose;
+    bit        log_read;
     int        bank;
     bit        got;
     bit [63:0] seen;
@@ -91,14 +113,35 @@
     bit          retiring [NUM_TAGS];
     // Line count when the retire reached the bank: a read during the walk may return up to it
     int unsigned lines_before_retire [NUM_TAGS];
-    // A walk ran while the bank held a bad way, so walker steps may be in the error log
-    bit          walk_saw_bad;
 
+    // Errors found by lookups since the last error read
     bit          log_seen;
     bit [3:0]    log_way;
     bit [7:0]    log_set;
     int unsigned log_count;
 
+    // Walker errors. Their timing is not seen at the ports, so the bench declares a walk's
+    // visits to sets with a bad way, in walker order, once the retire is answered, with the
+    // start set's second visit as one that may or may not have been made. Until then the
+    // walk is open and a read may take any number of them.
+    bit          walk_open;
+    int unsigned walk_required;
+    int unsigned walk_possible;
+    int unsigned walk_dropped;
+    int          walk_order[$];
+    int unsigned walk_taken;
+    walk_claim_t walk_claims[$];
+    // A saturated read left the number of walker errors taken unknown
+    bit          walk_lost;
+    error_read_t reads[$];
+    int          walk_split[$];
+    // Visits to sets with a bad way that a walker writeback has shown, each set counted once
+    // a walk, so never more than were made. Only the first writeback of a visit counts: it is
+    // the set op's, and a re-issue after it may see a bad way that a later fill made.
+    int unsigned walk_seen;
+    bit          walk_seen_set [NUM_SETS];
+    int          walk_last_set;
+
     bit          inject_armed;
     bit [4:0]    inject_bit;
 
@@ -109,6 +152,7 @@
     int unsigned stat_no_alloc;
     int unsigned stat_writebacks;
     int unsigned stat_resolved;
+    int unsigned stat_error_reads;
 
     function new(int bank_id);
       id = bank_id;
@@ -133,11 +177,20 @@
         retiring[t] = 1'b0;
         lines_before_retire[t] = 0;
       end
-      walk_saw_bad = 1'b0;
-      log_seen = 1'b0;
-      log_way = '0;
-      log_set = '0;
-      log_count = 0;
+      clear_log();
+      walk_open = 1'b0;
+      walk_required = 0;
+      walk_possible = 0;
+      walk_dropped = 0;
+      walk_order.delete();
+      walk_taken = 0;
+      walk_claims.delete();
+      walk_lost = 1'b0;
+      reads.delete();
+      walk_split.delete();
+      walk_seen = 0;
+      foreach (walk_seen_set[s]) walk_seen_set[s] = 1'b0;
+      walk_last_set = -1;
       inject_armed = 1'b0;
       inject_bit = '0;
       stream.delete();
@@ -146,6 +199,14 @@
       stat_no_alloc = 0;
       stat_writebacks = 0;
       stat_resolved = 0;
+      stat_error_reads = 0;
+    endfunction
+
+    function void clear_log();
+      log_seen = 1'b0;
+      log_way = '0;
+      log_set = '0;
+      log_count = 0;
     endfunction
 
     function int pending_lookups();
@@ -262,7 +323,7 @@
         bad[s][victim] = 1'b1;
         bad_lines[item.tag]++;
         inject_armed = 1'b0;
-        if (walking()) walk_saw_bad = 1'b1;
+        if (walking()) walk_open = 1'b1;
       end
       stat_fills++;
       return word;
@@ -303,6 +364,11 @@
                               valid[s][w], dirty[s][w], doomed[s][w], owner[s][w], atag[s][w])});
       invalidate(s, w);
       stat_writebacks++;
+      if (s != walk_last_set && lowest_bad(s) >= 0 && !walk_seen_set[s]) begin
+        walk_seen_set[s] = 1'b1;
+        walk_seen++;
+      end
+      walk_last_set = s;
     endfunction
 
     function bit walking();
@@ -311,9 +377,10 @@
     endfunction
 
     function void retire_start(bit [4:0] tag);
+      if (!walking()) foreach (walk_seen_set[s]) walk_seen_set[s] = 1'b0;
       retiring[tag] = 1'b1;
       lines_before_retire[tag] = lines[tag];
-      if (has_bad_way()) walk_saw_bad = 1'b1;
+      if (has_bad_way()) walk_open = 1'b1;
       for (int s = 0; s < NUM_SETS; s++)
         for (int w = 0; w < NUM_WAYS; w++)
           if (valid[s][w] && !bad[s][w] && owner[s][w] == tag) doomed[s][w] = 1'b1;
@@ -336,23 +403,131 @@
       bad_lines[tag] = 0;
     endfunction
 
-    // The walk visited set s, which holds a bad way, the given number of times. Each visit
-    // counts as a lookup would, and the log is exact again.
+    // The walks are over, and set s, which holds a bad way, was visited the given number of
+    // times next in walker order
     function void walk_visits(int s, int visits);
-      int first_bad = -1;
-      for (int w = NUM_WAYS - 1; w >= 0; w--) if (bad[s][w]) first_bad = w;
-      if (first_bad < 0) bench_fail($sformatf("bench: bank %0d set %0d holds no bad way", id, s));
-      if (visits > 0 && !log_seen) begin
-        log_seen = 1'b1;
-        log_way = first_bad[3:0];
-        log_set = s;
+      if (lowest_bad(s) < 0) bench_fail($sformatf("bench: bank %0d set %0d holds no bad way", id, s));
+      repeat (visits) walk_order.push_back(s);
+      walk_required += visits;
+      walk_possible += visits;
+      walk_open = 1'b0;
+    endfunction
+
+    // The walk may have visited set s once more at its end
+    function void walk_may_revisit(int s);
+      if (lowest_bad(s) < 0) bench_fail($sformatf("bench: bank %0d set %0d holds no bad way", id, s));
+      walk_order.push_back(s);
+      walk_possible++;
+    endfunction
+
+    function int lowest_bad(int s);
+      for (int w = 0; w < NUM_WAYS; w++) if (bad[s][w]) return w;
+      return -1;
+    endfunction
+
+    // An error read reaches the bank: it takes the log, which starts again empty. Walker
+    // errors declared by now, and those whose writeback had left before the read was
+    // accepted, must be in this read or an earlier one.
+    function void error_read(int key, int unsigned seen_at_accept);
+      error_read_t read;
+      read.key = key;
+      read.seen = log_seen;
+      read.way = log_way;
+      read.set = log_set;
+      read.count = log_count;
+      read.walk_min = walk_required > seen_at_accept ? walk_required : seen_at_accept;
+      read.walk_max = walk_possible;
+      read.walk_open = walk_open;
+      reads.push_back(read);
+      clear_log();
+    endfunction
+
+    function string read_text(error_read_t read);
+      string walk;
+      if (walk_lost || read.walk_open) walk = $sformatf("at least %0d", read.walk_min > walk_taken ? read.walk_min - walk_taken : 0);
+      else walk = $sformatf("%0d to %0d", read.walk_min > walk_taken ? read.walk_min - walk_taken : 0,
+                            longint'(read.walk_max) - walk_dropped - walk_taken);
+      return $sformatf("lookups' errors 0x%08h with %s walker errors",
+                       {read.seen, read.way, read.set, 3'b000, 16'(read.count)}, walk);
+    endfunction
+
+    // Checks the value of the oldest error read, in ingress order. A read's value holds the
+    // lookups' errors since the previous read and the next walker errors in walker order:
+    // at least those declared before the read, and none beyond them unless a walk was open.
+    function string check_read(error_read_t read, bit [31:0] value, longint cycle);
+      int unsigned count = value[15:0];
+      longint      low;
+      longint      high;
+      longint      taken;
+      bit          lookup_first;
+      bit          walker_first;
+      int          walker_set = -1;
+      int          s = value[26:19];
+      int          w = value[30:27];
+
+      low = read.walk_min > walk_taken ? read.walk_min - walk_taken : 0;
+      high = read.walk_open || walk_lost ? 64'd1 << 40 : longint'(read.walk_max) - walk_dropped - walk_taken;
+      if (walk_lost) low = 0;
+      if (high < 0)
+        return $sformatf("%0d walker errors were read before this one, but only %0d were made",
+                         walk_taken, longint'(read.walk_max) - walk_dropped);
+      if (low > high)
+        return $sformatf("bench: %0d walker errors must be in this read, but at most %0d may", low, high);
+      if (value[18:16] != 0) return "bits 18 to 16 of the log are not 0";
+      if (count == 0) begin
+        if (value != 0) return "an empty log must read 0";
+        if (read.count != 0 || low != 0) return "the log reads empty, but errors stand in it";
+        taken = 0;
+      end else begin
+        if (!value[31]) return "the count is not 0 but bit 31 is clear";
+        if (count < read.count) return "the count leaves out lookups before the read";
+        if (count < 16'hFFFF) begin
+          taken = count - read.count;
+          if (taken < low || taken > high) begin
+            if (low == high) return $sformatf("the count is %0d, not %0d", count, read.count + low);
+            return $sformatf("the count is %0d, which leaves %0d for walker errors", count, taken);
+          end
+        end else begin
+          if (longint'(read.count) + high < 16'hFFFF) begin
+            if (low == high) return $sformatf("the count is 65535, not %0d", read.count + low);
+            return $sformatf("the count is 65535, but at most %0d errors stand in the log", read.count + high);
+          end
+          taken = low;
+          if (low != high) walk_lost = 1'b1;
+        end
+        // the window's first error: the lookups' first one, or the first walker error it takes
+        lookup_first = read.seen && w == read.way && s == read.set;
+        if (taken > 0 || walk_lost) begin
+          if (walk_taken < walk_order.size() && !walk_lost) walker_set = walk_order[walk_taken];
+          walker_first = bad[s][w] && (walker_set < 0 || walker_set == s);
+          if (walker_first && walker_set >= 0 && lowest_bad(s) != w) walker_first = 1'b0;
+        end
+        if (!lookup_first && !walker_first) begin
+          if (walker_set >= 0) return $sformatf("the first error is neither the lookups' nor the walker's at set %0d", walker_set);
+          return "the first error is not one that the window holds";
+        end
+        if (!lookup_first && walker_set < 0 && !walk_lost)
+          walk_claims.push_back('{step: walk_taken + 1, set: s, cycle: cycle});
+      end
+      walk_taken += taken;
+      walk_split.push_back(int'(taken));
+      stat_error_reads++;
+
+      // A read after the walks were declared ends them: a step that it does not hold was never made
+      if (!read.walk_open && !walk_lost && longint'(read.walk_max) - walk_dropped > walk_taken) begin
+        for (longint i = longint'(read.walk_max) - walk_dropped - 1; i >= walk_taken; i--) walk_order.delete(i);
+        walk_dropped = read.walk_max - walk_taken;
+      end
+
+      // claims made while a walk was open, once its order is declared
+      while (walk_claims.size() != 0 && walk_claims[0].step <= walk_order.size() && !walk_lost) begin
+        if (walk_order[walk_claims[0].step - 1] != walk_claims[0].set)
+          return $sformatf("a read at cycle %0d gave set %0d as the first error, but walker error %0d was in set %0d",
+                           walk_claims[0].cycle, walk_claims[0].set, walk_claims[0].step,
+                           walk_order[walk_claims[0].step - 1]);
+        void'(walk_claims.pop_front());
       end
-      log_count = log_count + visits > 16'hFFFF ? 16'hFFFF : log_count + visits;
-      walk_saw_bad = 1'b0;
-    endfunction
-
-    function bit [31:0] error_log();
-      return {log_seen, log_way, log_set, 3'b000, 16'(log_count)};
+      return "";
     endfunction
   endclass
 
@@ -368,6 +543,8 @@
 
     ptm_bank_ref bank [NUM_BANKS];
     response_t   expect_rsp [int];
+    // Values of the error reads checked since reset, by response key, for the bench's own sums
+    bit [31:0]   error_values [int];
 
     // Retire walk records, by tag
     bit          retire_open      [NUM_TAGS];
@@ -431,6 +608,7 @@
         lane_words_of[b] = 0;
       end
       expect_rsp.delete();
+      error_values.delete();
       accepted_lookups = 0;
       accepted_packets = 0;
       lane_words = 0;
@@ -557,8 +735,10 @@
         end
         OP_ERROR_READ: begin
           item.kind = IT_ERROR_READ;
+          item.walk_seen = bank[bank_no].walk_seen;
           bank[bank_no].stream.push_back(item);
           response.known = 1'b0;
+          response.log_read = 1'b1;
         end
         OP_ERROR_INJECT: begin
           item.kind = IT_ERROR_INJECT;
@@ -596,10 +776,8 @@
             try_match(item.key);
           end
           IT_ERROR_READ: begin
-            expect_rsp[item.key].word[31:0] = bank[b].error_log();
-            expect_rsp[item.key].log_loose = bank[b].walk_saw_bad;
-            expect_rsp[item.key].known = 1'b1;
-            try_match(item.key);
+            bank[b].error_read(item.key, item.walk_seen);
+            check_error_reads(b);
           end
           default: ;
         endcase
@@ -708,21 +886,20 @@
       bit        ok;
       if (!expect_rsp.exists(key)) return;
       response = expect_rsp[key];
+      if (response.log_read) begin
+        check_error_reads(response.bank);
+        return;
+      end
       if (!response.got || !response.known) return;
       ok = response.seen[63:32] === response.word[63:32];
       value = response.seen[31:0];
       if (response.count_range) ok = ok && value <= response.count_max;
-      else if (response.log_loose) ok = ok && log_plausible(response.bank, value, response.word[31:0]);
       else ok = ok && value === response.word[31:0];
       if (!ok) begin
         if (response.count_range)
           bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s (line count 0 to %0d)\n  seen     %s",
                                response.seen_cycle, response.accept_cycle, response_text(response.word),
                                response.count_max, response_text(response.seen)));
-        else if (response.log_loose)
-          bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s (or more from walker steps)\n  seen     %s",
-                               response.seen_cycle, response.accept_cycle, response_text(response.word),
-                               response_text(response.seen)));
         else
           bench_fail($sformatf("egress cycle %0d: packet accepted at cycle %0d\n  expected %s\n  seen     %s",
                                response.seen_cycle, response.accept_cycle, response_text(response.word),
@@ -731,13 +908,26 @@
       expect_rsp.delete(key);
     endfunction
 
-    // After a walk, walker steps may have found a bad way first and added to the count
-    function bit log_plausible(int b, bit [31:0] value, bit [31:0] lookups_only);
-      if (lookups_only[31] && !value[31]) return 1'b0;
-      if (value[18:16] != 0) return 1'b0;
-      if (value[15:0] < lookups_only[15:0]) return 1'b0;
-      if (!value[31]) return value == 0;
-      return bank[b].bad[value[26:19]][value[30:27]];
+    // Error reads of bank b, oldest first, as their responses arrive
+    function void check_error_reads(int b);
+      error_read_t read;
+      response_t   response;
+      string       fault;
+      while (bank[b].reads.size() != 0) begin
+        read = bank[b].reads[0];
+        response = expect_rsp[read.key];
+        if (!response.got) return;
+        if (response.seen[63:32] !== response.word[63:32])
+          fault = $sformatf("the fields differ from %s (value aside)", response_text(response.word));
+        else fault = bank[b].check_read(read, response.seen[31:0], response.seen_cycle);
+        if (fault != "")
+          bench_fail($sformatf("egress cycle %0d: error read of bank %0d accepted at cycle %0d: %s\n  expected %s\n  seen     %s",
+                               response.seen_cycle, b, response.accept_cycle, fault, bank[b].read_text(read),
+                               response_text(response.seen)));
+        error_values[read.key] = response.seen[31:0];
+        void'(bank[b].reads.pop_front());
+        expect_rsp.delete(read.key);
+      end
     endfunction
 
     function string pending_text();
