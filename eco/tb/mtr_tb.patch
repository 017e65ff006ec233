--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -376,6 +376,10 @@
     expect_equal(value, want, $sformatf("%s (register %h)", what, addr));
   endtask
 
+  function automatic logic [31:0] idle_status(bit seen);
+    return STATUS_IDLE | (seen ? STATUS_OVERFLOW_SEEN : 32'h0);
+  endfunction
+
   // acknowledge rules, checked at every rising cfg_clk edge
   // cfg_index counts rising edges since cfg_rst_n last changed, 0 being the
   // first edge that sees the new level; an access in flight when the reset
@@ -501,6 +505,7 @@
     int lossy_low [LINKS];
     int lossy_high [LINKS];
     int lossy_extra [LINKS];
+    logic [31:0] model_overflow [LINKS];
     int pos;
 
     for (int k = 0; k < CASE_WORDS; k++) begin
@@ -534,8 +539,10 @@
     ready_value = 1;
     wait_records_idle(400);
 
-    for (int n = 0; n < LINKS; n++)
+    for (int n = 0; n < LINKS; n++) begin
       lossy_low[n] = -1;
+      model_overflow[n] = 0;
+    end
     for (pos = 0; word_kind(expect_words[pos]) != 'h1F; pos++) begin
       logic [183:0] w = expect_words[pos];
       int n = word_link(w);
@@ -544,6 +551,8 @@
         high[n].push_back(w[95:64]);
         low[n].push_back(w[127:96]);
         flags[n].push_back(word_flags(w));
+      end else if (word_kind(w) == 'h12 && w[47:32] == link_addr(n, OVERFLOW_COUNT)) begin
+        model_overflow[n] = w[31:0];
       end else if (word_kind(w) == 'h13) begin
         lossy_low[n] = int'(w[15:0]);
         lossy_high[n] = int'(w[31:16]);
@@ -601,6 +610,7 @@
         reg_read(link_addr(n, OVERFLOW_COUNT), overflow);
         expect_equal(overflow, lossy_extra[n] + ordered - message_got.size(),
                      $sformatf("%s link %0d overflow count", name, n));
+        model_overflow[n] = lossy_extra[n] + ordered - message_got.size();
       end
     end
 
@@ -608,6 +618,9 @@
       if (word_kind(expect_words[pos]) == 'h12)
         reg_check(expect_words[pos][47:32], expect_words[pos][31:0], name);
     reg_check(REG_MERGE_BEATS, beats, $sformatf("%s beats sent", name));
+    for (int n = 0; n < LINKS; n++)
+      reg_check(link_addr(n, LINK_STATUS), idle_status(model_overflow[n] != 0),
+                $sformatf("%s link %0d LINK_STATUS", name, n));
   endtask
 
   // sustained workload: two requests and two responses per link and cycle,
@@ -1401,13 +1414,13 @@
     for (int n = 0; n < LINKS; n++) begin
       reg_check(link_addr(n, LINK_CTRL), 32'h1, $sformatf("link %0d LINK_CTRL after reset", n));
       reg_check(link_addr(n, TIMEOUT_LIMIT), DEFAULT_LIMIT, $sformatf("link %0d TIMEOUT_LIMIT after reset", n));
-      reg_check(link_addr(n, LINK_STATUS), 32'h5, $sformatf("link %0d LINK_STATUS idle", n));
+      reg_check(link_addr(n, LINK_STATUS), idle_status(0), $sformatf("link %0d LINK_STATUS idle", n));
       reg_write(link_addr(n, LINK_CTRL), 32'hFFFF_FFFF);
       reg_check(link_addr(n, LINK_CTRL), 32'hF1, $sformatf("link %0d LINK_CTRL bits", n));
       reg_write(link_addr(n, TIMEOUT_LIMIT), 32'hFFFF_FFFF);
       reg_check(link_addr(n, TIMEOUT_LIMIT), 32'h3FFF_FFFF, $sformatf("link %0d TIMEOUT_LIMIT bits", n));
       reg_write(link_addr(n, LINK_STATUS), 32'h0);
-      reg_check(link_addr(n, LINK_STATUS), 32'h5, $sformatf("link %0d LINK_STATUS after a write", n));
+      reg_check(link_addr(n, LINK_STATUS), idle_status(0), $sformatf("link %0d LINK_STATUS after a write", n));
       reg_check(link_addr(n, 9'h008), 32'h0, $sformatf("link %0d unused address", n));
       reg_check(link_addr(n, 9'h0FF), 32'h0, $sformatf("link %0d unused address", n));
       reg_write(link_addr(n, LINK_CTRL), 32'h1);
@@ -1434,8 +1447,11 @@
       reg_check(link_addr(n, RETIRE_COUNT), 0, $sformatf("link %0d retire count cleared", n));
     end
     reg_check(link_addr(5, OVERFLOW_COUNT), 1, "overflow from two violations in one cycle");
+    reg_check(link_addr(5, LINK_STATUS), idle_status(1), "overflow_seen after two violations in one cycle");
+    reg_check(link_addr(4, LINK_STATUS), idle_status(0), "overflow_seen of a link that lost nothing");
     reg_write(link_addr(5, OVERFLOW_COUNT), 32'h0);
     reg_check(link_addr(5, OVERFLOW_COUNT), 0, "overflow count cleared");
+    reg_check(link_addr(5, LINK_STATUS), idle_status(0), "overflow_seen cleared with the count");
     reg_read(link_addr(6, DROP_COUNT), value);
     if (value == 0)
       fail("conflicting groups dropped nothing on link 6");
@@ -1611,7 +1627,7 @@
     for (int n = 0; n < LINKS; n++) begin
       reg_check(link_addr(n, LINK_CTRL), 32'h1, $sformatf("%s: link %0d LINK_CTRL", when, n));
       reg_check(link_addr(n, TIMEOUT_LIMIT), DEFAULT_LIMIT, $sformatf("%s: link %0d TIMEOUT_LIMIT", when, n));
-      reg_check(link_addr(n, LINK_STATUS), 32'h5, $sformatf("%s: link %0d LINK_STATUS", when, n));
+      reg_check(link_addr(n, LINK_STATUS), idle_status(0), $sformatf("%s: link %0d LINK_STATUS", when, n));
       for (logic [8:0] a = DROP_COUNT; a <= RETIRE_COUNT; a++)
         reg_check(link_addr(n, a), 0, $sformatf("%s: link %0d counter %0d", when, n, a));
       for (int c = 1; c <= 5; c++)
@@ -1855,6 +1871,8 @@
     reg_check(REG_SCRATCH, 32'h5EED_0001, "SCRATCH kept through core reset");
     reg_check(link_addr(2, TIMEOUT_LIMIT), DEFAULT_LIMIT, "limit after core reset");
     reg_check(REG_MERGE_BEATS, beats, "beats after core reset");
+    for (int n = 0; n < LINKS; n++)
+      reg_check(link_addr(n, LINK_STATUS), idle_status(0), $sformatf("link %0d overflow_seen after a core reset alone", n));
     quiet_workload(300, "traffic after core reset");
 
     // cfg reset alone in traffic
@@ -2287,6 +2305,8 @@
       reg_read(viol_addr(n, NO_REQUEST), violations);
       expect_equal(drops + violations, noise_sent[n], $sformatf("link %0d drops and violations", n));
       expect_equal(got_records[n].size() + overflow, violations, $sformatf("link %0d records and overflow", n));
+      reg_check(link_addr(n, LINK_STATUS), idle_status(overflow != 0),
+                $sformatf("link %0d LINK_STATUS after a run with traffic", n));
       if (got_records[n].size() < 1 || got_records[n].size() > 5)
         fail($sformatf("link %0d delivered %0d records queued before the run", n, got_records[n].size()));
       for (int i = 0; i < got_records[n].size(); i++) begin
@@ -2418,6 +2438,9 @@
         fail($sformatf("link %0d: only %0d drops with a full input queue", n, drops));
       expect_equal(drops + violations + 1, flood_sent[n],
                    $sformatf("link %0d messages sent against drops and violations", n));
+      reg_read(link_addr(n, OVERFLOW_COUNT), count);
+      reg_check(link_addr(n, LINK_STATUS), idle_status(count != 0),
+                $sformatf("link %0d LINK_STATUS after a run with a full input queue", n));
     end
   endtask
 
@@ -2620,6 +2643,612 @@
     quiet_workload(200, "traffic after scan shift");
   endtask
 
+  // overflow_seen, LINK_STATUS bit 3
+
+  // one response without a request in every cycle on each link of single_stream,
+  // which makes a record and loses none, and two on each link of pair_stream, in
+  // two banks, which make one record and lose one to the one-per-cycle choice
+  logic [LINKS-1:0] single_stream = '0;
+  logic [LINKS-1:0] pair_stream = '0;
+  longint stream_records [LINKS];
+
+  always @(posedge core_clk)
+    for (int n = 0; n < LINKS; n++)
+      if (single_stream[n] || pair_stream[n]) begin
+        logic [9:0] tag;
+        tag = 10'(768 + 2 * (stream_records[n] % 64));
+        inject_link.push_back(n);
+        inject_slot.push_back(2);
+        inject_message.push_back(message(time_value, tag, 6'h33, 8'h1, 16'h0));
+        if (pair_stream[n]) begin
+          inject_link.push_back(n);
+          inject_slot.push_back(3);
+          inject_message.push_back(message(time_value, tag + 10'd1, 6'h33, 8'h1, 16'h0));
+        end
+        stream_records[n]++;
+      end
+
+  task automatic stream_reset();
+    single_stream = '0;
+    pair_stream = '0;
+    for (int n = 0; n < LINKS; n++)
+      stream_records[n] = 0;
+  endtask
+
+  // two responses without requests at one cycle, as make_pair_overflow sends them
+  task automatic schedule_pair(longint at, int n);
+    schedule(at, n, 2, 10'd600);
+    schedule(at, n, 3, 10'd601);
+  endtask
+
+  // LINK_STATUS of a quiet link, and the overflow count that the flag must follow
+  task automatic check_flag(int n, bit seen, string what);
+    logic [31:0] count;
+    reg_check(link_addr(n, LINK_STATUS), idle_status(seen), $sformatf("%s: link %0d LINK_STATUS", what, n));
+    reg_read(link_addr(n, OVERFLOW_COUNT), count);
+    if ((count != 0) != seen)
+      fail($sformatf("%s: link %0d OVERFLOW_COUNT %0d with overflow_seen expected %0d", what, n, count, seen));
+  endtask
+
+  task automatic check_flags(logic [LINKS-1:0] seen, string what);
+    for (int n = 0; n < LINKS; n++)
+      check_flag(n, seen[n], what);
+  endtask
+
+  // bit 3 alone, for a link whose FIFO holds records or whose macros are busy
+  task automatic check_flag_bit(int n, bit seen, string what);
+    logic [31:0] value;
+    reg_read(link_addr(n, LINK_STATUS), value);
+    if (value[3] !== seen)
+      fail($sformatf("%s: link %0d LINK_STATUS %h, overflow_seen expected %0d", what, n, value, seen));
+  endtask
+
+  task automatic wait_link_ready(int n);
+    logic [31:0] value;
+    int tries = 0;
+    do begin
+      reg_read(link_addr(n, LINK_STATUS), value);
+      tries++;
+    end while (!value[0] && tries < 400);
+    if (!value[0])
+      fail($sformatf("link %0d never reported ready", n));
+  endtask
+
+  task automatic core_reset_alone();
+    @(negedge core_clk);
+    core_rst_n = 0;
+    core_in_reset = 1;
+    core_cycles(32);
+    core_rst_n = 1;
+    release_cycle = cycle;
+    core_cycles(1);
+    core_in_reset = 0;
+    beats = 0;
+  endtask
+
+  task automatic flag_choice();
+    check_flags('0, "after reset");
+    clear_records();
+    for (int n = 0; n < LINKS; n += 2)
+      make_pair_overflow(n);
+    for (int n = 1; n < LINKS; n += 2)
+      make_violation(n, NO_REQUEST);
+    make_drops(3);
+    core_cycles(20);
+    for (int n = 0; n < LINKS; n++) begin
+      if (got_records[n].size() != 1)
+        fail($sformatf("link %0d: %0d records, expected one", n, got_records[n].size()));
+      reg_check(link_addr(n, OVERFLOW_COUNT), n % 2 ? 0 : 1, $sformatf("link %0d overflow count", n));
+    end
+    check_flags(8'h55, "one record lost to the one-per-cycle choice on the even links");
+    begin
+      logic [31:0] drops;
+      reg_read(link_addr(3, DROP_COUNT), drops);
+      if (drops == 0)
+        fail("link 3 dropped nothing");
+    end
+  endtask
+
+  // records of links 0 to 3 held by rec_ready low, first below the FIFO's depth,
+  // then past it
+  task automatic flag_full();
+    logic [31:0] value;
+    clear_records();
+    stream_reset();
+    ready_value = 0;
+    single_stream = 8'h0F;
+    core_cycles(40);
+    single_stream = '0;
+    core_cycles(20);
+    for (int n = 0; n < 4; n++) begin
+      reg_read(link_addr(n, LINK_STATUS), value);
+      if (value[3:0] != 4'b0001 || value[10:4] == 0)
+        fail($sformatf("link %0d LINK_STATUS %h with records held and none lost", n, value));
+      reg_check(link_addr(n, OVERFLOW_COUNT), 0, $sformatf("link %0d overflow count with records held", n));
+    end
+    single_stream = 8'h0F;
+    core_cycles(60);
+    single_stream = '0;
+    core_cycles(20);
+    for (int n = 0; n < 4; n++)
+      reg_check(link_addr(n, LINK_STATUS), 32'h409, $sformatf("link %0d LINK_STATUS with its FIFO full", n));
+    for (int n = 4; n < LINKS; n++)
+      check_flag(n, 0, "links without traffic");
+    ready_value = 1;
+    wait_records_idle(100);
+    for (int n = 0; n < 4; n++) begin
+      logic [31:0] count;
+      reg_read(link_addr(n, OVERFLOW_COUNT), count);
+      if (count == 0 || got_records[n].size() + count != stream_records[n])
+        fail($sformatf("link %0d: %0d records delivered and %0d lost of %0d", n, got_records[n].size(),
+                       count, stream_records[n]));
+      check_flag(n, 1, "after a full FIFO");
+    end
+  endtask
+
+  // a run that finds every FIFO empty, then one that flushes held records
+  task automatic flag_flush();
+    logic [1:0] control;
+    logic [31:0] value;
+    mbist_control(1, control);
+    wait_mbist_busy(1);
+    reg_read(link_addr(0, LINK_STATUS), value);
+    expect_equal(value[3:0], 4'b0110, "link 0 LINK_STATUS while MBIST owns empty macros");
+    mbist_wait();
+    check_mbist_pass("run with empty FIFOs");
+    wait_mbist_busy(0);
+    wait_ready();
+    check_flags('0, "after a run with empty FIFOs");
+
+    clear_records();
+    stream_reset();
+    ready_value = 0;
+    single_stream = '1;
+    core_cycles(20);
+    single_stream = '0;
+    core_cycles(20);
+    for (int n = 0; n < LINKS; n++) begin
+      reg_read(link_addr(n, LINK_STATUS), value);
+      if (value[3:0] != 4'b0001)
+        fail($sformatf("link %0d LINK_STATUS %h with records held before a run", n, value));
+    end
+    mbist_control(0, control);
+    mbist_control(1, control);
+    wait_mbist_busy(1);
+    for (int n = 0; n < LINKS; n += 5)
+      check_flag_bit(n, 1, "while MBIST owns the macros after the flush");
+    mbist_wait();
+    check_mbist_pass("run with records held");
+    wait_mbist_busy(0);
+    wait_ready();
+    ready_value = 1;
+    wait_records_idle(100);
+    for (int n = 0; n < LINKS; n++) begin
+      logic [31:0] count;
+      reg_read(link_addr(n, OVERFLOW_COUNT), count);
+      if (count == 0 || got_records[n].size() + count != stream_records[n])
+        fail($sformatf("link %0d: %0d records delivered and %0d flushed of %0d", n, got_records[n].size(),
+                       count, stream_records[n]));
+    end
+    check_flags('1, "after the flush at MBIST start");
+    mbist_control(0, control);
+  endtask
+
+  // writes to every other register, other links' clears, traffic and idle time
+  task automatic flag_idle();
+    logic [31:0] value;
+    make_pair_overflow(0);
+    make_pair_overflow(3);
+    core_cycles(20);
+    check_flags(8'h09, "after one loss each on links 0 and 3");
+
+    reg_write(link_addr(0, LINK_CTRL), 32'h1);
+    reg_write(link_addr(0, TIMEOUT_LIMIT), DEFAULT_LIMIT);
+    reg_write(link_addr(0, LINK_STATUS), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, DROP_COUNT), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, HIST_LOST0), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, HIST_LOST1), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, RETIRE_COUNT), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, 9'h00C), 32'hFFFF_FFFF);
+    reg_write(link_addr(0, 9'h0FC), 32'hFFFF_FFFF);
+    reg_write(hist_addr(0, 1, 4, 0), 32'hFFFF_FFFF);
+    reg_write(viol_addr(0, NO_REQUEST), 32'h0);
+    for (int n = 1; n < LINKS; n++)
+      if (n != 3)
+        reg_write(link_addr(n, OVERFLOW_COUNT), 32'hFFFF_FFFF);
+    reg_read(link_addr(0, OVERFLOW_COUNT), value);
+    check_flags(8'h09, "after writes to other registers and other links' counters");
+
+    quiet_workload(300, "traffic with flags set");
+    check_flags(8'h09, "after traffic that lost nothing");
+    for (int k = 0; k < 4; k++) begin
+      core_cycles(1500);
+      check_flag(0, 1, $sformatf("idle for %0d cycles", 1500 * (k + 1)));
+      check_flag(3, 1, $sformatf("idle for %0d cycles", 1500 * (k + 1)));
+      check_flag(5, 0, $sformatf("idle for %0d cycles", 1500 * (k + 1)));
+    end
+  endtask
+
+  // a write of any value clears one link's flag and count, and nothing else
+  task automatic flag_clear();
+    logic [31:0] clear_values [LINKS] = '{32'h0, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h1, 32'h8, 32'h8000_0000,
+                                           32'h0000_0002, 32'h1234_5678};
+    for (int n = 0; n < LINKS; n++)
+      make_pair_overflow(n);
+    core_cycles(20);
+    check_flags('1, "after one loss on every link");
+    for (int n = 0; n < LINKS; n++) begin
+      reg_write(link_addr(n, OVERFLOW_COUNT), clear_values[n]);
+      check_flag(n, 0, $sformatf("after a write of %h", clear_values[n]));
+      reg_check(link_addr(n, OVERFLOW_COUNT), 0, "count cleared with the flag");
+      if (n + 1 < LINKS)
+        check_flag(n + 1, 1, "next link before its clear");
+    end
+    core_cycles(1000);
+    check_flags('0, "idle after the clears");
+    reg_write(link_addr(2, OVERFLOW_COUNT), 32'hFFFF_FFFF);
+    check_flag(2, 0, "after a clear of a clear flag");
+    make_pair_overflow(2);
+    core_cycles(20);
+    reg_check(link_addr(2, OVERFLOW_COUNT), 1, "one loss after the clears");
+    check_flags(8'h04, "after a loss on link 2 alone");
+  endtask
+
+  // A write of OVERFLOW_COUNT driven from the cfg falling edge at core cycle
+  // clear_cycle. The cfg clock is exactly a quarter of the core clock, so its
+  // falling edges come every four core cycles at one phase, and the clear
+  // reaches the partition a fixed number of cycles after the request.
+  longint clear_cycle;
+
+  task automatic plan_clear(int lead);
+    @(negedge cfg_clk);
+    clear_cycle = cycle + 4 * lead;
+  endtask
+
+  task automatic issue_clear(int n);
+    int waited = 0;
+    while (cycle < clear_cycle)
+      @(negedge cfg_clk);
+    if (cycle != clear_cycle)
+      fail($sformatf("clear request in cycle %0d, planned for %0d", cycle, clear_cycle));
+    reg_req = 1;
+    reg_we = 1;
+    reg_addr = link_addr(n, OVERFLOW_COUNT);
+    reg_wdata = 32'hC1EA_C1EA;
+    @(negedge cfg_clk);
+    reg_req = 0;
+    while (reg_ack !== 1'b1 && waited < REG_ACK_BOUND) begin
+      @(negedge cfg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b1)
+      fail("no acknowledge for a timed clear");
+    reg_we = 0;
+  endtask
+
+  // the clear with a loss `offset` cycles from the one that meets it, which the
+  // count alone must show
+  task automatic clear_beside_loss(int n, int meet, int offset, bit seen_before);
+    string what = $sformatf("link %0d, loss %0d cycles after the one that meets the clear, flag %0d before",
+                            n, offset, seen_before);
+    reg_write(link_addr(n, OVERFLOW_COUNT), 32'h0);
+    if (seen_before)
+      make_pair_overflow(n);
+    core_cycles(20);
+    check_flag(n, seen_before, {what, ", before the clear"});
+    plan_clear(16);
+    schedule_pair(clear_cycle + meet + offset, n);
+    issue_clear(n);
+    core_cycles(40);
+    reg_check(link_addr(n, OVERFLOW_COUNT), offset >= 0 ? 1 : 0, {what, ": count"});
+    check_flag(n, offset >= 0, what);
+  endtask
+
+  task automatic flag_clear_loss();
+    for (int n = 0; n < LINKS; n += 5) begin
+      logic [31:0] count;
+      int meet;
+
+      // one loss in each of 41 cycles around the clear; the count keeps those
+      // from the one that meets the clear on
+      plan_clear(16);
+      for (int d = -20; d <= 20; d++)
+        schedule_pair(clear_cycle + d, n);
+      issue_clear(n);
+      core_cycles(60);
+      reg_read(link_addr(n, OVERFLOW_COUNT), count);
+      if (count < 5 || count > 36) begin
+        fail($sformatf("link %0d: %0d of 41 losses around a clear were kept", n, count));
+        continue;
+      end
+      meet = 21 - int'(count);
+      $display("link %0d: a clear requested in cycle c meets the loss of the pair sent in cycle c %s %0d", n,
+               meet < 0 ? "-" : "+", meet < 0 ? -meet : meet);
+
+      clear_beside_loss(n, meet, 0, 1);
+      clear_beside_loss(n, meet, 0, 0);
+      clear_beside_loss(n, meet, -1, 1);
+      clear_beside_loss(n, meet, 1, 0);
+    end
+  endtask
+
+  // The counter cannot be brought near its ceiling from the ports, so this run
+  // takes a preset of link 0's OVERFLOW_COUNT, which only the RTL build provides
+  // (tb/link_regs_probe.sv); without it the run fails.
+  bit preset_present = 0;
+  bit preset_request = 0;
+  logic [31:0] preset_value;
+
+  task automatic preset_overflow_count(logic [31:0] value);
+    preset_value = value;
+    preset_request = 1;
+    wait (preset_request == 0);
+    reg_check(link_addr(0, OVERFLOW_COUNT), value, "preset count");
+  endtask
+
+  task automatic flag_saturated();
+    if (!preset_present) begin
+      fail("flag_saturated needs the counter preset of tb/link_regs_probe.sv");
+      return;
+    end
+    make_pair_overflow(0);
+    core_cycles(20);
+    check_flag(0, 1, "before the preset");
+    preset_overflow_count(32'hFFFF_FFFD);
+    for (int k = 0; k < 5; k++)
+      make_pair_overflow(0);
+    core_cycles(20);
+    reg_check(link_addr(0, OVERFLOW_COUNT), 32'hFFFF_FFFF, "count after five losses from 0xFFFFFFFD");
+    reg_check(link_addr(0, LINK_STATUS), idle_status(1), "overflow_seen with the count saturated");
+    core_cycles(1000);
+    reg_check(link_addr(0, LINK_STATUS), idle_status(1), "overflow_seen with the count saturated, idle");
+    reg_write(link_addr(0, OVERFLOW_COUNT), 32'h0);
+    check_flag(0, 0, "after a clear of the saturated count");
+
+    // no input sequence leaves the count at its ceiling with the flag clear,
+    // but the rule sets the flag on any loss, whether the count moves or not
+    preset_overflow_count(32'hFFFF_FFFF);
+    reg_check(link_addr(0, LINK_STATUS), idle_status(0), "overflow_seen after the preset to the ceiling");
+    make_pair_overflow(0);
+    core_cycles(20);
+    reg_check(link_addr(0, OVERFLOW_COUNT), 32'hFFFF_FFFF, "count after a loss at the ceiling");
+    reg_check(link_addr(0, LINK_STATUS), idle_status(1), "overflow_seen after a loss at the ceiling");
+    reg_write(link_addr(0, OVERFLOW_COUNT), 32'h0);
+    check_flag(0, 0, "after the last clear");
+  endtask
+
+  // flags set on links 1 to 7, records without loss on link 0 and losses in every
+  // cycle on link 1 up to a core reset alone, then records without loss on links
+  // 0 and 1 through it and through the clear pass
+  task automatic flag_core_reset();
+    logic [31:0] drops;
+    for (int n = 2; n < LINKS; n++)
+      make_pair_overflow(n);
+    clear_records();
+    stream_reset();
+    single_stream = 8'h01;
+    pair_stream = 8'h02;
+    core_cycles(50);
+    check_flag_bit(0, 0, "records without loss in traffic");
+    check_flag_bit(1, 1, "losses in traffic");
+    @(negedge core_clk);
+    pair_stream = '0;
+    single_stream = 8'h03;
+    core_reset_alone();
+    core_cycles(READY_CYCLE + 60);
+    single_stream = '0;
+    wait_records_idle(50);
+    for (int n = 0; n < 2; n++) begin
+      reg_read(link_addr(n, DROP_COUNT), drops);
+      if (drops == 0)
+        fail($sformatf("link %0d dropped nothing in the clear pass", n));
+    end
+    check_flags('0, "after a core reset alone in traffic");
+    make_pair_overflow(1);
+    core_cycles(20);
+    check_flags(8'h02, "after a loss that follows the core reset");
+  endtask
+
+  // LINK_STATUS reads from the first cfg cycle after a core reset, at each
+  // phase of the release against the cfg clock, until the core takes one; and
+  // reads through a core reset that starts in each cycle of the transfer
+  task automatic flag_first_read();
+    logic [31:0] value;
+    int waited;
+    int span;
+    for (int phase = 0; phase < 12; phase++) begin
+      longint taken = -1;
+      make_pair_overflow(0);
+      make_pair_overflow(6);
+      core_cycles(20);
+      check_flag_bit(0, 1, "before the core reset");
+      @(negedge cfg_clk);
+      core_cycles(phase % 4);
+      core_reset_alone();
+      cfg_cycles(phase / 4);
+      for (int k = 0; k < 20 && taken < 0; k++) begin
+        reg_access(0, link_addr(6 * (k % 2), LINK_STATUS), 0, value, waited);
+        if (value != 0) begin
+          taken = cycle - release_cycle;
+          if (value[3:0] != 4'b0100 && value[3:0] != 4'b0101)
+            fail($sformatf("first LINK_STATUS taken after a core reset, phase %0d: %h", phase, value));
+        end
+      end
+      if (taken < 0)
+        fail($sformatf("phase %0d: no LINK_STATUS read taken after a core reset", phase));
+      else if (phase == 0)
+        $display("first LINK_STATUS read taken %0d core cycles after the release", taken);
+      wait_link_ready(0);
+      wait_link_ready(6);
+    end
+    check_flags('0, "after the core resets");
+
+    begin
+      longint start = cycle;
+      reg_read(link_addr(0, LINK_STATUS), value);
+      span = int'(cycle - start);
+    end
+    for (int delay = 0; delay <= span + 4; delay++) begin
+      make_pair_overflow(0);
+      core_cycles(20);
+      fork
+        reg_access(0, link_addr(0, LINK_STATUS), 0, value, waited);
+        begin
+          @(posedge reg_req);
+          repeat (delay) @(posedge core_clk);
+          core_reset_alone();
+        end
+      join
+      if (value != 0 && value != idle_status(1))
+        fail($sformatf("LINK_STATUS read through a core reset %0d cycles in returned %h", delay, value));
+      wait_link_ready(0);
+      reg_check(link_addr(0, LINK_STATUS), idle_status(0),
+                $sformatf("LINK_STATUS after a core reset %0d cycles into a read", delay));
+    end
+  endtask
+
+  // LINK_STATUS next to histogram reads, with the lanes idle and with every lane
+  // updating in every cycle, so that a read waits for its port; bin 1 stays
+  // empty, because no latency is below 20
+  task automatic flag_hist_read();
+    logic [LINKS-1:0] seen = 8'h25;
+    int links [4] = '{0, 1, 2, 5};
+    set_link_control(0, 1);
+    for (int n = 0; n < LINKS; n++)
+      wl_min_latency[n] = 20;
+    for (int n = 0; n < LINKS; n++)
+      if (seen[n])
+        make_pair_overflow(n);
+    core_cycles(20);
+    check_flags(seen, "before the histogram reads");
+    clear_records();
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        workload_start();
+        core_cycles(100);
+      end
+      foreach (links[i])
+        for (int lane = 0; lane < 2; lane++) begin
+          int n = links[i];
+          string what = $sformatf("link %0d lane %0d, %s", n, lane, pass ? "lanes busy" : "lanes idle");
+          reg_check(link_addr(n, LINK_STATUS), idle_status(seen[n]), {what, ", before"});
+          reg_check(hist_addr(n, lane, 1, 0), 0, {what, ", empty bin word 0"});
+          reg_check(link_addr(n, LINK_STATUS), idle_status(seen[n]), {what, ", after word 0"});
+          reg_check(hist_addr(n, lane, 1, 1), 0, {what, ", empty bin word 1"});
+          reg_check(link_addr(n, LINK_STATUS), idle_status(seen[n]), {what, ", after word 1"});
+        end
+    end
+    workload_finish();
+    wait_records_idle(30);
+    check_no_records("histogram reads");
+    for (int lane = 0; lane < 2; lane++) begin
+      logic [31:0] lost;
+      reg_read(link_addr(0, HIST_LOST0 + 9'(lane)), lost);
+      check_histogram(0, lane, lost);
+    end
+    check_flags(seen, "after the histogram reads");
+  endtask
+
+  // a LINK_STATUS request in cfg cycle `at` after a cfg reset alone; from cycle 2
+  // on it is answered, with the flag as it was
+  task automatic status_after_cfg_reset(int at, int n, logic [31:0] want);
+    int waited = 0;
+    @(negedge cfg_clk);
+    cfg_rst_n = 0;
+    cfg_cycles(8);
+    cfg_rst_n = 1;
+    cfg_cycles(at);
+    reg_req = 1;
+    reg_we = 0;
+    reg_addr = link_addr(n, LINK_STATUS);
+    @(negedge cfg_clk);
+    reg_req = 0;
+    while (reg_ack !== 1'b1 && waited < 40) begin
+      @(negedge cfg_clk);
+      waited++;
+    end
+    if (at < 2 && reg_ack === 1'b1)
+      fail($sformatf("LINK_STATUS request in cfg cycle %0d after a cfg reset was acknowledged", at));
+    if (at >= 2 && (reg_ack !== 1'b1 || reg_rdata !== want))
+      fail($sformatf("LINK_STATUS request in cfg cycle %0d after a cfg reset: ack %b, data %h, expected %h",
+                     at, reg_ack, reg_rdata, want));
+  endtask
+
+  task automatic flag_cfg_reset();
+    logic [31:0] counts [LINKS];
+    for (int n = 0; n < LINKS; n += 2)
+      make_pair_overflow(n);
+    core_cycles(20);
+    check_flags(8'h55, "before the cfg resets");
+    for (int n = 0; n < LINKS; n++)
+      reg_read(link_addr(n, OVERFLOW_COUNT), counts[n]);
+
+    clear_records();
+    set_link_control(-1, 1);
+    for (int n = 0; n < LINKS; n++)
+      wl_min_latency[n] = 12 + 4 * n;
+    workload_start();
+    core_cycles(100);
+    for (int at = 0; at <= 3; at++) begin
+      status_after_cfg_reset(at, 0, idle_status(1));
+      status_after_cfg_reset(at, 1, idle_status(0));
+    end
+    core_cycles(100);
+    workload_finish();
+    wait_records_idle(30);
+    check_no_records("traffic through cfg resets");
+    check_flags(8'h55, "after cfg resets alone in traffic");
+    for (int n = 0; n < LINKS; n++)
+      reg_check(link_addr(n, OVERFLOW_COUNT), counts[n], $sformatf("link %0d count through cfg resets", n));
+
+    // a clear cut by a cfg reset either happens whole or not at all
+    for (int delay = 0; delay <= 6; delay++) begin
+      logic [31:0] count;
+      @(negedge cfg_clk);
+      reg_req = 1;
+      reg_we = 1;
+      reg_addr = link_addr(2, OVERFLOW_COUNT);
+      reg_wdata = 32'h0;
+      @(negedge cfg_clk);
+      reg_req = 0;
+      if (delay > 0)
+        cfg_cycles(delay - 1);
+      cfg_rst_n = 0;
+      cfg_cycles(8);
+      cfg_rst_n = 1;
+      cfg_cycles(2);
+      reg_we = 0;
+      core_cycles(20);
+      reg_read(link_addr(2, OVERFLOW_COUNT), count);
+      if (count != 0 && count != 1)
+        fail($sformatf("count %0d after a clear cut by a cfg reset %0d cycles in", count, delay));
+      check_flag(2, count != 0, $sformatf("after a clear cut by a cfg reset %0d cycles in", delay));
+      if (count == 0) begin
+        make_pair_overflow(2);
+        core_cycles(20);
+      end
+    end
+  endtask
+
+  task automatic run_flag(string name);
+    case (name)
+      "flag_choice": flag_choice();
+      "flag_full": flag_full();
+      "flag_flush": flag_flush();
+      "flag_idle": flag_idle();
+      "flag_clear": flag_clear();
+      "flag_clear_loss": flag_clear_loss();
+      "flag_saturated": flag_saturated();
+      "flag_core_reset": flag_core_reset();
+      "flag_first_read": flag_first_read();
+      "flag_hist_read": flag_hist_read();
+      "flag_cfg_reset": flag_cfg_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+    ready_value = 1;
+    stream_reset();
+  endtask
+
   initial begin
     int watchdog_us;
     watchdog_us = 400;
@@ -2680,12 +3309,42 @@
     end
   end
 
+  // A run may name several tests joined by commas, which then follow one another.
+  // Sign-off takes at most twelve runs, so the model's cases share one run, and
+  // the overflow_seen tests three.
+  function automatic void split_names(string list, output string names [$]);
+    int start = 0;
+    names.delete();
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic bit is_case(string name);
+    return name == "rules" || name == "conflict" || name == "overflow" || name == "counterexamples";
+  endfunction
+
+  function automatic bit is_flag_test(string name);
+    return name == "flag_choice" || name == "flag_full" || name == "flag_flush" || name == "flag_idle" ||
+           name == "flag_clear" || name == "flag_clear_loss" || name == "flag_saturated" ||
+           name == "flag_core_reset" || name == "flag_first_read" || name == "flag_hist_read" ||
+           name == "flag_cfg_reset";
+  endfunction
+
   initial begin
+    string names [$];
+    bit all_cases;
     wait (go);
-    if (test_name == "rules" || test_name == "conflict" || test_name == "overflow" ||
-        test_name == "counterexamples") begin
+    all_cases = 1;
+    split_names(test_name, names);
+    foreach (names[i])
+      all_cases &= is_case(names[i]);
+    if (all_cases) begin
       known = 1;
-      run_case(test_name);
+      foreach (names[i])
+        run_case(names[i]);
       finish_run();
     end
   end
@@ -2743,6 +3402,26 @@
       finish_run();
     end
   end
+
+  initial begin
+    string names [$];
+    bit all_flag;
+    wait (go);
+    all_flag = 1;
+    split_names(test_name, names);
+    foreach (names[i])
+      all_flag &= is_flag_test(names[i]);
+    if (all_flag) begin
+      known = 1;
+      foreach (names[i]) begin
+        $display("test %s", names[i]);
+        if (i > 0)
+          reset_all();
+        run_flag(names[i]);
+      end
+      finish_run();
+    end
+  end
 
 endmodule
 
--- a/tb/mtr_tb_pkg.sv
+++ b/tb/mtr_tb_pkg.sv
@@ -30,6 +30,10 @@
   localparam logic [8:0] HIST_LOST1 = 9'h006;
   localparam logic [8:0] RETIRE_COUNT = 9'h007;
 
+  // LINK_STATUS of a ready link with an empty FIFO, and bit 3, overflow_seen
+  localparam logic [31:0] STATUS_IDLE = 32'h0000_0005;
+  localparam logic [31:0] STATUS_OVERFLOW_SEEN = 32'h0000_0008;
+
   // tap instructions
   localparam logic [3:0] IR_EXTEST = 4'h0;
   localparam logic [3:0] IR_IDCODE = 4'h1;
