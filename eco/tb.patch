--- a/design.json
+++ b/design.json
@@ -53,15 +53,15 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=reduced +seed=2",
-      "+test=merge +seed=3",
+      "+test=merge +seed=3 +then=prefetch_off",
       "+test=pressure +seed=4",
       "+test=completions +seed=5",
       "+test=reopen +seed=6",
       "+test=crossing +seed=7",
       "+test=reset_core +seed=8",
       "+test=reset_hif +seed=9",
-      "+test=reset_cfg +seed=10",
-      "+test=clock +seed=11",
+      "+test=reset_cfg +seed=10 +then=prefetch_off_resets",
+      "+test=clock +seed=11 +then=prefetch_off_rate",
       "+test=registers +seed=12"
     ]
   },
--- a/tb/atp_tb.sv
+++ b/tb/atp_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of atp, one test per run (+test=NAME +seed=N)
+// Top-level testbench of atp, one test per run (+test=NAME +seed=N), optionally another after it (+then=NAME)
 module atp_tb;
   import atp_tb_pkg::*;
 
@@ -219,6 +219,44 @@
 
   // register access
 
+  // CONTROL.prefetch_off as last written, and every change of it. A change reaches the predictor on
+  // some core edge after first and before every packet sampled after sure, and count is the number of
+  // descriptors accepted up to first. For a write, first and sure are both the core cycle in which
+  // cfg_ack rises: a packet sampled on the next edge reaches the predictor's update three edges later,
+  // on the 4th edge after cfg_ack, which is the bound of the interface specification.
+  typedef struct {
+    longint first;
+    longint sure;
+    longint count;
+    bit value;
+  } prefetch_change_t;
+
+  bit prefetch_off = 0;
+  bit prefetch_off_at_watch = 0;
+  prefetch_change_t prefetch_changes[$];
+  longint ack_cycle = 0;
+  longint ack_count = 0;
+
+  // descriptors accepted with a cycle up to this one
+  function automatic longint accepted_by(longint at);
+    return board.accepted_count - (board.last_at > at ? 1 : 0);
+  endfunction
+
+  always @(posedge cfg_ack) begin
+    ack_cycle = cycle;
+    ack_count = accepted_by(cycle);
+  end
+
+  function automatic void prefetch_change(longint first, longint sure, longint count, bit value);
+    prefetch_change_t change;
+    change.first = first;
+    change.sure = sure;
+    change.count = count;
+    change.value = value;
+    prefetch_changes.push_back(change);
+    prefetch_off = value;
+  endfunction
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
     bit ok;
     regs.access(0, address, 0, data, ok);
@@ -236,11 +274,12 @@
     dma.available = dma.limit - dma.due.size();
   endfunction
 
-  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit at_once = 0);
     logic [31:0] ignored;
     bit ok;
-    regs.access(1, address, data, ignored, ok);
+    regs.access(1, address, data, ignored, ok, at_once);
     if (!ok) error($sformatf("write of %h abandoned", address));
+    if (ok && address == REG_CONTROL) prefetch_change(ack_cycle, ack_cycle, ack_count, data[2]);
     if (ok && address == REG_DMA_CREDITS) credits_register = int'(data[7:0]);
     if (ok && address == REG_CONTROL && data[0]) begin
       if (quiesced) take_limit();
@@ -336,8 +375,10 @@
     else if (phase > 1.9) #(2.2 - phase);
   endtask
 
-  // Asserted at any phase and held for the length given, in ns.
-  task automatic core_reset(real length_ns, bit junk = 1);
+  // Asserted at any phase and held for the length given, in ns. With on_drive_point the release waits
+  // for the register driver's drive point, 1 ns after a ck_cfg edge, so that an access started at once
+  // is sampled on the first ck_cfg edge after the reset.
+  task automatic core_reset(real length_ns, bit junk = 1, bit on_drive_point = 0);
     clear_of_hif_edge();
     rst_core_n = 0;
     if (show) $display("SHOW %0.3f rst_core_n falls for %0.1f ns", $realtime, length_ns);
@@ -346,11 +387,15 @@
     #(length_ns - 0.3);
     transport.junk = 0;
     #0.3;
+    if (on_drive_point) begin
+      @(posedge ck_cfg);
+      #1;
+    end
     rst_core_n = 1;
   endtask
 
   // Requests still in the crossing FIFO are lost, so the request count is no longer exact.
-  task automatic hif_reset(real length_ns);
+  task automatic hif_reset(real length_ns, bit on_drive_point = 0);
     clear_of_hif_edge();
     rst_hif_n = 0;
     if (show) $display("SHOW %0.3f rst_hif_n falls for %0.1f ns", $realtime, length_ns);
@@ -361,17 +406,25 @@
     if (ats_req_valid !== 1'b0 || ats_cpl_ready !== 1'b0)
       error($sformatf("ats_req_valid %b, ats_cpl_ready %b right after rst_hif_n falls", ats_req_valid, ats_cpl_ready));
     #(length_ns - 0.01);
+    if (on_drive_point) begin
+      @(posedge ck_cfg);
+      #1;
+    end
     rst_hif_n = 1;
   endtask
 
-  // The register port reset returns enable to 1 and DMA_CREDITS to 32, and the core keeps its limit.
+  // The register port reset returns enable to 1, prefetch_off to 0 and DMA_CREDITS to 32, and the core
+  // keeps its limit.
   task automatic cfg_reset(real length_ns);
+    longint first = cycle;
+    longint count = accepted_by(cycle);
     rst_cfg_n = 0;
     credits_register = 32;
     quiesced = 0;
     if (!rst_core_n) dma.limit = 32;
     #(length_ns);
     rst_cfg_n = 1;
+    prefetch_change(first, cycle, count, 0);
   endtask
 
   localparam real CORE_RESET_NS = 64.0;
@@ -385,7 +438,7 @@
     bit followed = 0;
     quiesce_port();
     either_source = 1;
-    write_register(REG_CONTROL, {30'd0, full, 1'b0});
+    write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b0});
     for (int tries = 0; tries < 40 && !followed; tries++) begin
       read_register(REG_STATUS, status);
       followed = status[1] == full;
@@ -393,13 +446,13 @@
     if (!followed) error($sformatf("STATUS.active_rate does not follow CONTROL.rate = %0d", full));
     use_core = full;
     either_source = 0;
-    write_register(REG_CONTROL, {30'd0, full, 1'b1});
+    write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b1});
   endtask
 
   // Everything drains, enable clears and idle reads 1.
   task automatic quiesce_port();
     wait_idle();
-    write_register(REG_CONTROL, {30'd0, use_core, 1'b0});
+    write_register(REG_CONTROL, {29'd0, prefetch_off, use_core, 1'b0});
     wait_idle();
     quiesced = 1;
   endtask
@@ -1618,20 +1671,22 @@
     check_stats("core reset with ck_core stopped");
   endtask
 
-  // Rate writes racing traffic, six each way. Each round parks its packets behind held answers and
-  // releases them around the rate write, so completions cross, parked packets replay and commands
-  // leave while the switch hands over. The bench does not see the switch output, so from just before
-  // the write until STATUS.active_rate follows, transport sends nothing, the DMA engine returns no
-  // credit and commands are taken on any change of the DMA port.
-  task automatic case_rate_racing();
+  // Rate writes racing traffic, six each way by default. Each round parks its packets behind held
+  // answers and releases them around the rate write, so completions cross, parked packets replay and
+  // commands leave while the switch hands over. The bench does not see the switch output, so from just
+  // before the write until STATUS.active_rate follows, transport sends nothing, the DMA engine returns
+  // no credit and commands are taken on any change of the DMA port. With toggle the same access also
+  // flips prefetch_off, whose effect is checked once the round has drained.
+  task automatic case_rate_racing(int rounds = 12, bit toggle = 0);
     logic [31:0] status;
     int window_commands = 0;
     int window_completions = 0;
     int racing_parked = 0;
     host.latency_min = 2;
     host.latency_max = 30;
-    for (int round = 0; round < 12; round++) begin
+    for (int round = 0; round < rounds; round++) begin
       bit full = !use_core;
+      bit value = toggle ? !prefetch_off : prefetch_off;
       bit followed = 0;
       longint commands, completions, credits;
 
@@ -1663,7 +1718,7 @@
         end
       join_none
       #($urandom_range(3000) / 100.0);
-      write_register(REG_CONTROL, {30'd0, full, 1'b1});
+      write_register(REG_CONTROL, {29'd0, value, full, 1'b1});
       for (int tries = 0; tries < 40 && !followed; tries++) begin
         read_register(REG_STATUS, status);
         followed = status[1] == full;
@@ -1683,12 +1738,16 @@
       window_completions += host.beats_accepted - int'(completions);
       host.release_all();
       wait_idle(100000);
+      if (toggle) begin
+        expect_register(REG_CONTROL, {29'd0, value, full, 1'b1}, $sformatf("rate race %0d: CONTROL", round));
+        check_prefetch_steps($sformatf("rate race %0d, prefetch_off %0d written with rate", round, value), 53, '{0, 0}, 16);
+      end
     end
     if (window_commands == 0 || window_completions == 0)
       error($sformatf("rate races: %0d commands and %0d completions during the handovers, so nothing raced",
                       window_commands, window_completions));
-    note($sformatf("rate races: 12 writes with %0d packets parked in all, %0d commands and %0d completions between write and active_rate",
-                   racing_parked, window_commands, window_completions));
+    note($sformatf("rate races: %0d writes with %0d packets parked in all, %0d commands and %0d completions between write and active_rate",
+                   rounds, racing_parked, window_commands, window_completions));
     check_stats("after rate writes racing traffic");
   endtask
 
@@ -1804,6 +1863,17 @@
     expect_register(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");
     expect_register(REG_DMA_CREDITS, 32'd32, "DMA_CREDITS after unmapped writes");
 
+    // prefetch_off reads back beside enable and is cleared by the register port reset
+    write_register(REG_CONTROL, 32'h5);
+    expect_register(REG_CONTROL, 32'h5, "CONTROL with prefetch_off set");
+    write_register(REG_CONTROL, 32'h4);
+    expect_register(REG_CONTROL, 32'h4, "CONTROL with prefetch_off set and enable cleared");
+    write_register(REG_CONTROL, 32'h1);
+    expect_register(REG_CONTROL, 32'h1, "CONTROL with prefetch_off cleared");
+    write_register(REG_CONTROL, 32'h5);
+    cfg_reset(CFG_RESET_NS);
+    expect_register(REG_CONTROL, 32'h1, "CONTROL after a register port reset with prefetch_off set");
+
     // enable holds descriptors in the intake
     write_register(REG_CONTROL, 32'h0);
     expect_register(REG_CONTROL, 32'h0, "CONTROL with enable cleared");
@@ -2571,23 +2641,541 @@
     wait_idle(200000);
   endtask
 
+  // prefetch disable (CONTROL.prefetch_off)
+
+  task automatic write_prefetch_off(bit value);
+    write_register(REG_CONTROL, {29'd0, value, use_core, 1'b1});
+  endtask
+
+  // Packets of the messages watched from here on are kept with their cycles for check_prefetch_requests.
+  function automatic void watch_begin();
+    foreach (board.watch[m]) board.watch[m] = 0;
+    board.watched.delete();
+    prefetch_changes.delete();
+    prefetch_off_at_watch = prefetch_off;
+  endfunction
+
+  function automatic void watch_end();
+    foreach (board.watch[m]) board.watch[m] = 0;
+    board.watched.delete();
+    prefetch_changes.delete();
+  endfunction
+
+  // Descriptors between the port and the predictor's update: the intake holds one per descriptor
+  // credit, and S1 and S2 one each, with one more for margin.
+  localparam int BEFORE_UPDATE = INTAKE_CREDITS + 3;
+
+  // Whether a packet saw prefetch_off at 1 for certain. It sees the value of the last change that is
+  // sure to reach it, and may also see a later change that lands while it is still ahead of the update.
+  function automatic bit surely_off(watched_t packet);
+    bit value = prefetch_off_at_watch;
+    bit may_see_0;
+    foreach (prefetch_changes[k]) if (packet.at > prefetch_changes[k].sure) value = prefetch_changes[k].value;
+    may_see_0 = !value;
+    foreach (prefetch_changes[k])
+      if (packet.at <= prefetch_changes[k].sure && packet.index > prefetch_changes[k].count - BEFORE_UPDATE
+          && !prefetch_changes[k].value)
+        may_see_0 = 1;
+    return !may_see_0;
+  endfunction
+
+  // Every request of a watched message asks for a page at or below the highest frontier that the
+  // reference predictor reaches on the packets accepted before it, where every packet advances that may
+  // have seen prefetch_off at 0. A demand miss lies at or below the highest page, which is at or below
+  // the frontier. Returns the requests taken after the cycle given whose page lies above the highest
+  // page at the time, which only a prefetch asks for.
+  function automatic int check_prefetch_requests(string what, int first_request, longint after);
+    context_t states[int];
+    int message_of[int];
+    int next = 0;
+    int beyond = 0;
+    for (int index = first_request; index < host.log.size(); index++) begin
+      request_t request = host.log[index];
+      while (next < board.watched.size() && board.watched[next].at < request.at) begin
+        watched_t packet = board.watched[next];
+        next++;
+        if (packet.open) begin
+          states[packet.msg] = packet.state;
+          message_of[packet.state.pasid] = packet.msg;
+        end else begin
+          context_t state = states[packet.msg];
+          void'(predict(state, packet.va, packet.length, surely_off(packet)));
+          states[packet.msg] = state;
+        end
+      end
+      if (message_of.exists(request.pasid)) begin
+        context_t state = states[message_of[request.pasid]];
+        if (request.vpn > state.frontier)
+          error($sformatf("%s: msg %0d asks for page %0d at cycle %0d, beyond the frontier %0d that prefetch_off allows (highest page %0d)",
+                          what, message_of[request.pasid], request.vpn - page_of(state.base, 0), request.at,
+                          state.frontier - page_of(state.base, 0), state.highest - page_of(state.base, 0)));
+        if (request.vpn > state.highest && request.at > after) beyond++;
+      end
+    end
+    return beyond;
+  endfunction
+
+  // With no reset, flush or eviction, a message asks for each of its pages once.
+  function automatic void check_no_repeats(string what, int first_request, int pasids[$]);
+    for (int index = first_request; index < host.log.size(); index++)
+      if (host.log[index].pasid inside {pasids})
+        for (int other = first_request; other < index; other++)
+          if (host.log[other].pasid == host.log[index].pasid && host.log[other].vpn == host.log[index].vpn)
+            error($sformatf("%s: pasid %h vpn %h requested again at cycle %0d, first at cycle %0d", what,
+                            host.log[index].pasid, host.log[index].vpn, host.log[index].at, host.log[other].at));
+  endfunction
+
+  // Packets on the pages given, one at a time with every answer taken before the next, and writes of
+  // prefetch_off between them (STEP_OFF, STEP_ON). The requests must be the demand misses and the pages
+  // that the reference predictor asks for, each once. Prefetches are not checked against the cache, so
+  // a frontier that fell would show as a second request for a cached page.
+  localparam int STEP_OFF = -1;
+  localparam int STEP_ON = -2;
+
+  task automatic check_prefetch_steps(string name, int msg, int steps[$], int message_pages);
+    int pasid = make_pasid(MAP_4K);
+    longint base = random_base(0);
+    context_t state = open_context(base, pasid, message_pages * 4096, 0);
+    longint wanted[$];
+    longint seen[$];
+    int first_request;
+    host.latency_min = 4;
+    host.latency_max = 20;
+    push_open(msg, base, pasid, message_pages * 4096, 0);
+    wait_idle(4000, 0);
+    first_request = host.log.size();
+    foreach (steps[index]) begin
+      if (steps[index] == STEP_OFF || steps[index] == STEP_ON) begin
+        write_prefetch_off(steps[index] == STEP_OFF);
+      end else begin
+        longint offset = steps[index] * 4096 + (index % 32) * 128;
+        longint prefetch;
+        if (!(((base + offset) >> 12) inside {wanted})) wanted.push_back((base + offset) >> 12);
+        prefetch = predict(state, base + offset, 128, prefetch_off);
+        if (prefetch >= 0) wanted.push_back(prefetch);
+        push_write(msg, offset, 128);
+        wait_idle(4000, 0);
+        wait_host_quiet();
+      end
+    end
+    for (int index = first_request; index < host.log.size(); index++)
+      if (host.log[index].pasid == pasid) seen.push_back(host.log[index].vpn);
+    foreach (wanted[index])
+      if (!(wanted[index] inside {seen}))
+        error($sformatf("%s: page %0d was not requested", name, wanted[index] - (base >> 12)));
+    foreach (seen[index]) begin
+      if (!(seen[index] inside {wanted}))
+        error($sformatf("%s: page %0d requested, which neither a demand miss nor the predictor asks for", name,
+                        seen[index] - (base >> 12)));
+      for (int other = 0; other < index; other++)
+        if (seen[other] == seen[index]) error($sformatf("%s: page %0d requested twice", name, seen[index] - (base >> 12)));
+    end
+  endtask
+
+  // A fresh message's first packet asks for its page and prefetches the next one unless prefetch_off
+  // is 1. The packet is sent at a range of core edges around the write's cfg_ack, and must follow the
+  // new value from PREFETCH_SEES_FROM on. The cycles measured are from cfg_ack to the packet's sample
+  // edge, and from that edge to the prefetch request at the ATS port.
+  localparam int PREFETCH_SEES_FROM = 1;
+
+  task automatic case_prefetch_bound();
+    string rate = use_core ? "full" : "reduced";
+    int last_delay = use_core ? 16 : 11;
+    longint new_from = 1 << 30;
+    longint old_until = -(1 << 30);
+    longint swept_min = 1 << 30;
+    longint swept_max = -(1 << 30);
+    longint port_min = 1 << 30;
+    longint port_max = 0;
+    longint ack_to_port = 0;
+    host.latency_min = 4;
+    host.latency_max = 20;
+    for (int clear = 0; clear < 2; clear++) begin
+      for (int delay = 0; delay <= last_delay; delay++) begin
+        int pasid = make_pasid(MAP_4K);
+        longint base = random_base(0);
+        longint acknowledged, offset;
+        int request;
+        bit new_value;
+        wait_idle(4000, 0);
+        if (prefetch_off != clear[0]) write_prefetch_off(clear[0]);
+        push_open(49, base, pasid, 64'd16 << 12, 0);
+        wait_idle(4000, 0);
+        fork
+          write_prefetch_off(!clear[0]);
+          begin
+            @(posedge ck_cfg);
+            repeat (delay) @(posedge core_clock);
+            #0.05;
+            push_write(49, 0, 128);
+          end
+        join
+        acknowledged = ack_cycle;
+        wait_idle(4000, 0);
+        wait_host_quiet();
+        offset = board.last_at - acknowledged;
+        request = host.request_of(pasid, base + 4096, 0);
+        new_value = clear ? request >= 0 : request < 0;
+        if (offset < swept_min) swept_min = offset;
+        if (offset > swept_max) swept_max = offset;
+        if (new_value && offset < new_from) new_from = offset;
+        if (!new_value && offset > old_until) old_until = offset;
+        if (!new_value && offset >= PREFETCH_SEES_FROM)
+          error($sformatf("prefetch_off %0d at %s rate: a packet sampled %0d core cycles after cfg_ack saw the old value",
+                          !clear, rate, offset));
+        if (request >= 0) begin
+          if (host.log[request].at - board.last_at < port_min) port_min = host.log[request].at - board.last_at;
+          if (host.log[request].at - board.last_at > port_max) port_max = host.log[request].at - board.last_at;
+          if (!clear && host.log[request].at - acknowledged > ack_to_port) ack_to_port = host.log[request].at - acknowledged;
+        end
+      end
+    end
+    if (swept_min > -2 || swept_max < PREFETCH_SEES_FROM + 2)
+      error($sformatf("prefetch_off bound at %s rate: packets swept from %0d to %0d cycles after cfg_ack only", rate,
+                      swept_min, swept_max));
+    note($sformatf("prefetch_off bound at %s rate: new value from packets sampled %0d cycles after cfg_ack, %s%0d (swept %0d to %0d)",
+                   rate, new_from, "old value up to ", old_until, swept_min, swept_max));
+    note($sformatf("prefetch_off bound at %s rate: prefetch request at the ATS port %0d to %0d cycles after its packet, %s%0d %s",
+                   rate, port_min, port_max, "the last one under the old value ", ack_to_port, "cycles after cfg_ack"));
+  endtask
+
+  // prefetch_off set and cleared under a stream of 128-byte packets on four messages, at the rate in use.
+  // Every page of the stream is asked for once, and no request goes beyond the frontier allowed by the
+  // bit as each packet may have seen it. While the bit is set the prefetch counters stand still and
+  // warm pages hit at one per cycle in 6 cycles.
+  task automatic case_prefetch_traffic();
+    string rate = use_core ? "full" : "reduced";
+    int pasids[$];
+    longint offsets[4];
+    int first_request;
+    int resumed;
+    longint hits;
+    longint sent, from, cleared;
+    logic [31:0] pf_set, dropped_set, pf_held, dropped_held, pf_end, miss_before, miss_after;
+    host.latency_min = 8;
+    host.latency_max = 24;
+    wait_idle();
+    flush();
+    watch_begin();
+    first_request = host.log.size();
+    for (int msg = 0; msg < 4; msg++) begin
+      pasids.push_back(make_pasid(MAP_4K));
+      board.watch[msg] = 1;
+      push_open(msg, random_base(0), pasids[msg], 64'd64 << 12, 0);
+      offsets[msg] = 0;
+    end
+    sent = transport.sent;
+    for (int index = 0; index < 2000; index++) begin
+      int msg = $urandom_range(3);
+      push_write(msg, offsets[msg], 128);
+      offsets[msg] += 128;
+    end
+
+    // set under the stream, counters still once the bound has passed
+    while (transport.sent < sent + 500) wait_cycles(1);
+    write_prefetch_off(1);
+    wait_cycles(100);
+    read_register(REG_STAT_PF, pf_set);
+    read_register(REG_STAT_PF_DROPPED, dropped_set);
+    if (transport.queue.size() == 0) error($sformatf("prefetch_off at %s rate: the stream ended before the counters were read", rate));
+    wait_idle();
+    read_register(REG_STAT_PF, pf_held);
+    read_register(REG_STAT_PF_DROPPED, dropped_held);
+    if (pf_held != pf_set || dropped_held != dropped_set)
+      error($sformatf("prefetch_off at %s rate: STAT_PF went from %0d to %0d and STAT_PF_DROPPED from %0d to %0d with the bit set",
+                      rate, pf_set, pf_held, dropped_set, dropped_held));
+
+    // hits on warm pages with the bit set
+    for (int index = 0; index < 700; index++) begin
+      int msg = index % 4;
+      push_write(msg, (64'($urandom_range(int'(offsets[msg] >> 12) - 1)) << 12) + 128 * $urandom_range(31), 128);
+    end
+    read_register(REG_STAT_MISS, miss_before);
+    from = cycle + 2;
+    board.set_window(from, from + 500);
+    board.window_hits_only = 1;
+    while (cycle < from + 500) wait_cycles(8);
+    wait_idle();
+    read_register(REG_STAT_MISS, miss_after);
+    board.window_hits_only = 0;
+    if (board.window_accepted != 500)
+      error($sformatf("prefetch_off at %s rate: %0d of 500 cycles accepted a hit", rate, board.window_accepted));
+    if (miss_after != miss_before) error($sformatf("prefetch_off at %s rate: %0d warm pages missed", rate, miss_after - miss_before));
+    hits = board.window_accepted;
+    board.set_window(-1, -1);
+    board.probe = 1;
+    board.probe_latency_min = 1 << 30;
+    board.probe_latency_max = 0;
+    for (int index = 0; index < 8; index++) begin
+      push_write(index % 4, (64'($urandom_range(int'(offsets[index % 4] >> 12) - 1)) << 12) + 64, 128);
+      send_spaced(24);
+    end
+    wait_idle();
+    board.probe = 0;
+    if (board.probe_latency_min != HIT_LATENCY || board.probe_latency_max != HIT_LATENCY)
+      error($sformatf("prefetch_off at %s rate: hit latency %0d to %0d cycles, the specification gives %0d", rate,
+                      board.probe_latency_min, board.probe_latency_max, HIT_LATENCY));
+    note($sformatf("prefetch_off at %s rate: %0d of 500 cycles accepted a hit, latency %0d cycles", rate, hits,
+                   board.probe_latency_max));
+
+    // cleared under the stream
+    sent = transport.sent;
+    for (int index = 0; index < 900; index++) begin
+      int msg = $urandom_range(3);
+      push_write(msg, offsets[msg], 128);
+      offsets[msg] += 128;
+    end
+    while (transport.sent < sent + 300) wait_cycles(1);
+    write_prefetch_off(0);
+    cleared = ack_cycle;
+    wait_idle();
+    read_register(REG_STAT_PF, pf_end);
+    resumed = check_prefetch_requests($sformatf("prefetch_off at %s rate", rate), first_request, cleared);
+    check_no_repeats($sformatf("prefetch_off at %s rate", rate), first_request, pasids);
+    note($sformatf("prefetch_off at %s rate: %0d prefetches while the bit was set, %0d after it cleared, %0d of them %s",
+                   rate, pf_held - pf_set, pf_end - pf_held, resumed, "above the highest page"));
+    if (resumed < 4 || pf_end == pf_held)
+      error($sformatf("prefetch_off at %s rate: prefetching did not resume once the bit cleared (%0d requests above the highest page)",
+                      rate, resumed));
+    watch_end();
+  endtask
+
+  // E4: prefetches allocated with ats_req_ready low wait across the write of prefetch_off. They are sent
+  // and counted once ready rises, and the packets after the write, whose highest page rises past pages
+  // that are pending, allocate and drop nothing. Cleared again, the predictor goes on from its frontier.
+  task automatic case_prefetch_waiting();
+    int pasid = make_pasid(MAP_4K);
+    longint base = random_base(0);
+    context_t state = open_context(base, pasid, 64'd32 << 12, 0);
+    int pages[$] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, STEP_OFF, 2, 3, 4, 5};
+    longint wanted[$];
+    longint seen[$];
+    int first, prefetches = 0;
+    logic [31:0] pf_start, dropped_start, requests_start, pf_waiting, dropped_off, pf_end, dropped_end, requests_end;
+    host.latency_min = 4;
+    host.latency_max = 20;
+    wait_idle();
+    if (prefetch_off) write_prefetch_off(0);
+    push_open(48, base, pasid, 64'd32 << 12, 0);
+    wait_idle(4000, 0);
+    read_register(REG_STAT_PF, pf_start);
+    read_register(REG_STAT_PF_DROPPED, dropped_start);
+    read_register(REG_STAT_ATS_REQ, requests_start);
+    first = host.log.size();
+    host.ready_pct = 0;
+    foreach (pages[index]) begin
+      if (pages[index] == STEP_OFF) begin
+        wait_cycles(100);
+        read_register(REG_STAT_PF, pf_waiting);
+        write_prefetch_off(1);
+      end else begin
+        longint offset = pages[index] * 4096 + index * 128;
+        longint prefetch;
+        if (!(((base + offset) >> 12) inside {wanted})) wanted.push_back((base + offset) >> 12);
+        prefetch = predict(state, base + offset, 128, prefetch_off);
+        if (prefetch >= 0) begin
+          wanted.push_back(prefetch);
+          prefetches++;
+        end
+        push_write(48, offset, 128);
+        send_spaced(3);
+      end
+    end
+    wait_cycles(100);
+    read_register(REG_STAT_PF_DROPPED, dropped_off);
+    if (host.log.size() != first) error("E4: requests were taken with ats_req_ready low");
+    host.ready_pct = 100;
+    wait_idle();
+    wait_host_quiet();
+    read_register(REG_STAT_PF, pf_end);
+    read_register(REG_STAT_PF_DROPPED, dropped_end);
+    read_register(REG_STAT_ATS_REQ, requests_end);
+    for (int index = first; index < host.log.size(); index++) seen.push_back(host.log[index].vpn);
+    if (seen.size() != wanted.size())
+      error($sformatf("E4: %0d requests, the reference predictor and demand misses make %0d", seen.size(), wanted.size()));
+    foreach (wanted[index])
+      if (!(wanted[index] inside {seen})) error($sformatf("E4: page %0d was not requested", wanted[index] - (base >> 12)));
+    foreach (seen[index])
+      if (!(seen[index] inside {wanted}))
+        error($sformatf("E4: page %0d requested after prefetch_off was set, which no packet before it asks for",
+                        seen[index] - (base >> 12)));
+    if (pf_end - pf_start != prefetches)
+      error($sformatf("E4: STAT_PF rose by %0d, %0d prefetches were allocated before the write", pf_end - pf_start, prefetches));
+    if (dropped_off != dropped_start || dropped_end != dropped_start)
+      error($sformatf("E4: STAT_PF_DROPPED rose by %0d with prefetch_off set", dropped_end - dropped_start));
+    if (requests_end - requests_start != wanted.size())
+      error($sformatf("E4: STAT_ATS_REQ rose by %0d for %0d requests", requests_end - requests_start, wanted.size()));
+    note($sformatf("E4: %0d prefetches waited with ats_req_ready low, %0d of them counted in STAT_PF before the write, %s%0d",
+                   prefetches, pf_waiting - pf_start, "after ready rose ", pf_end - pf_start));
+
+    // cleared, the next packet that raises the highest page asks for the page after the frontier
+    write_prefetch_off(0);
+    begin
+      longint prefetch = predict(state, base + 6 * 4096, 128, 0);
+      string pages = "";
+      push_write(48, 6 * 4096, 128);
+      wait_idle();
+      wait_host_quiet();
+      for (int index = first + seen.size(); index < host.log.size(); index++)
+        pages = {pages, $sformatf(" %0d", host.log[index].vpn - (base >> 12))};
+      if (prefetch < 0 || host.requests_for(pasid, prefetch) != 1 || host.log.size() - first != seen.size() + 1)
+        error($sformatf("E4: after prefetch_off cleared, a packet on page 6 asked for pages%s, the reference predictor for page %0d",
+                        pages, prefetch - (base >> 12)));
+    end
+  endtask
+
+  task automatic run_prefetch_off();
+    // the bench's predictor on pages 0, 0, then 0 with the bit set, then 0 with it cleared
+    begin
+      context_t state = open_context(0, 1, 16 * 4096, 0);
+      bit off[4] = '{0, 0, 1, 0};
+      longint example[$] = '{1, 2, -1, 3};
+      longint asked[$];
+      foreach (off[index]) asked.push_back(predict(state, 0, 128, off[index]));
+      if (asked != example) error("the bench's predictor does not resume from the frontier after prefetch_off");
+    end
+
+    for (int full = 0; full < 2; full++) begin
+      if (full != use_core) set_rate(full);
+      case_prefetch_bound();
+      case_prefetch_traffic();
+      check_prefetch_steps("E5: pages 0, 0, bit set, 0, bit cleared, 0, 0", 56, '{0, 0, STEP_OFF, 0, STEP_ON, 0, 0}, 16);
+      check_prefetch_steps("highest page raised with prefetch_off set", 56, '{0, STEP_OFF, 1, 5, 3, STEP_ON, 2, 5, 6}, 16);
+      check_prefetch_steps("prefetch_off near the message's last page", 56, '{0, STEP_OFF, 0, STEP_ON, 0, 0, 0, 0}, 4);
+    end
+    case_prefetch_waiting();
+    check_stats("prefetch_off");
+  endtask
+
+  // rst_cfg_n alone with prefetch_off set, under a stream on four watched messages and random traffic
+  // on others. The bit reads 0 after the reset and prefetching resumes.
+  task automatic case_prefetch_port_reset();
+    string rate = use_core ? "full" : "reduced";
+    int pasids[$];
+    longint offsets[4];
+    int first_request, resumed;
+    longint sent, released;
+    wait_idle();
+    watch_begin();
+    first_request = host.log.size();
+    for (int msg = 0; msg < 4; msg++) begin
+      pasids.push_back(make_pasid(MAP_4K));
+      board.watch[msg] = 1;
+      push_open(msg, random_base(0), pasids[msg], 64'd64 << 12, 0);
+      offsets[msg] = 0;
+    end
+    sent = transport.sent;
+    for (int index = 0; index < 1600; index++) begin
+      if ($urandom_range(3) == 0) begin
+        random_traffic(1, 8, 8);
+      end else begin
+        int msg = $urandom_range(3);
+        push_write(msg, offsets[msg], 128);
+        offsets[msg] += 128;
+      end
+    end
+    while (transport.sent < sent + 300) wait_cycles(1);
+    write_prefetch_off(1);
+    while (transport.sent < sent + 800) wait_cycles(1);
+    #($urandom_range(999) / 100.0);
+    cfg_reset(CFG_RESET_NS);
+    released = cycle;
+    expect_register(REG_CONTROL, {29'd0, 1'b0, use_core, 1'b1}, "CONTROL after a register port reset with prefetch_off set");
+    if (transport.queue.size() == 0) error($sformatf("rst_cfg_n with prefetch_off set at %s rate: the stream ended first", rate));
+    wait_idle(100000);
+    resumed = check_prefetch_requests($sformatf("rst_cfg_n with prefetch_off set at %s rate", rate), first_request, released);
+    note($sformatf("rst_cfg_n with prefetch_off set at %s rate: %0d requests above the highest page after the reset", rate, resumed));
+    if (resumed == 0) error($sformatf("rst_cfg_n with prefetch_off set at %s rate: prefetching did not resume", rate));
+    watch_end();
+  endtask
+
+  // A write of prefetch_off in the first ck_cfg cycle after a reset ends, the bit at the other value
+  // before the reset.
+  task automatic case_prefetch_after_reset(int kind, bit value);
+    string name = kind == 0 ? "core" : kind == 1 ? "ck_hif" : "register port";
+    string what = $sformatf("prefetch_off %0d written in the first cycle after the %s reset", value, name);
+    wait_idle();
+    if (prefetch_off == value) write_prefetch_off(!value);
+    case (kind)
+      0: core_reset(CORE_RESET_NS, 1, 1);
+      1: hif_reset(HIF_RESET_NS, 1);
+      default: cfg_reset(CFG_RESET_NS);
+    endcase
+    write_register(REG_CONTROL, {29'd0, value, use_core, 1'b1}, 1);
+    if (kind == 0) wait_credits(2000);
+    expect_register(REG_CONTROL, {29'd0, value, use_core, 1'b1}, what);
+    if (value) check_prefetch_steps(what, 51, '{0, 0, 2, STEP_ON, 2}, 16);
+    else check_prefetch_steps(what, 51, '{0, 0, STEP_OFF, 0, STEP_ON, 0}, 16);
+  endtask
+
+  task automatic run_prefetch_off_resets();
+    host.latency_min = 4;
+    host.latency_max = 40;
+
+    // a core reset keeps the bit
+    wait_idle();
+    write_prefetch_off(1);
+    core_reset(CORE_RESET_NS);
+    wait_credits(2000);
+    expect_register(REG_CONTROL, 32'h5, "CONTROL after a core reset with prefetch_off set");
+    check_prefetch_steps("prefetch_off kept by a core reset", 50, '{0, 0, 1}, 16);
+
+    for (int full = 0; full < 2; full++) begin
+      set_rate(full);
+      case_prefetch_port_reset();
+    end
+    for (int kind = 0; kind < 3; kind++) begin
+      case_prefetch_after_reset(kind, 1);
+      case_prefetch_after_reset(kind, 0);
+    end
+    check_stats("after prefetch_off across resets");
+  endtask
+
+  // The bit written during a handover after quiesce, in the access that writes rate or in the next one,
+  // then in the access that writes rate while traffic races the handover.
+  task automatic run_prefetch_off_rate();
+    logic [31:0] status;
+    core_running = 1;
+    wait_ns(50);
+    host.latency_min = 2;
+    host.latency_max = 30;
+    for (int round = 0; round < 4; round++) begin
+      bit full = !use_core;
+      bit value = !prefetch_off;
+      bit followed = 0;
+      string what = $sformatf("prefetch_off %0d written %s rate %0d", value, round % 2 ? "right after" : "with", full);
+      quiesce_port();
+      either_source = 1;
+      if (round % 2 == 0) begin
+        write_register(REG_CONTROL, {29'd0, value, full, 1'b0});
+      end else begin
+        write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b0});
+        write_register(REG_CONTROL, {29'd0, value, full, 1'b0}, 1);
+      end
+      for (int tries = 0; tries < 40 && !followed; tries++) begin
+        read_register(REG_STATUS, status);
+        followed = status[1] == full;
+      end
+      if (!followed) error($sformatf("%s: STATUS.active_rate does not follow", what));
+      use_core = full;
+      either_source = 0;
+      write_register(REG_CONTROL, {29'd0, value, full, 1'b1});
+      expect_register(REG_CONTROL, {29'd0, value, full, 1'b1}, what);
+      check_prefetch_steps(what, 52, '{0, 0}, 16);
+    end
+    case_rate_racing(6, 1);
+    if (prefetch_off) write_prefetch_off(0);
+    check_stats("after prefetch_off across rate changes");
+  endtask
+
   // run selection
 
   string test = "workload";
+  string then_test = "";
   int seed = 1;
 
-  initial begin
-    void'($value$plusargs("test=%s", test));
-    void'($value$plusargs("seed=%d", seed));
-    show = $test$plusargs("show");
-    void'($value$plusargs("error_limit=%d", error_limit));
-    void'($urandom(seed));
-    board.trace_msg = -1;
-    closed_all();
-    if (test == "reduced" || test == "clock" || test == "reset_hif") core_running = 0;
-    note($sformatf("test %s, seed %0d", test, seed));
-    power_up();
-    case (test)
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload(1);
       "reduced": run_workload(0);
       "merge": run_merge();
@@ -2600,8 +3188,31 @@
       "reset_cfg": run_reset_cfg();
       "clock": run_clock();
       "registers": run_registers();
-      default: error($sformatf("no test named %s", test));
+      "prefetch_off": run_prefetch_off();
+      "prefetch_off_resets": run_prefetch_off_resets();
+      "prefetch_off_rate": run_prefetch_off_rate();
+      default: error($sformatf("no test named %s", name));
     endcase
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then_test));
+    void'($value$plusargs("seed=%d", seed));
+    show = $test$plusargs("show");
+    void'($value$plusargs("error_limit=%d", error_limit));
+    void'($urandom(seed));
+    board.trace_msg = -1;
+    closed_all();
+    if (test == "reduced" || test == "clock" || test == "reset_hif") core_running = 0;
+    note($sformatf("test %s, seed %0d", test, seed));
+    power_up();
+    run_test(test);
+    if (then_test != "") begin
+      wait_idle();
+      note($sformatf("test %s", then_test));
+      run_test(then_test);
+    end
     wait_idle();
     note($sformatf("%0d descriptors sent, %0d commands, %0d ATS requests; register accesses took up to %0d ck_cfg cycles",
                    transport.sent, dma.received, host.log.size(), regs.cycles_max));
--- a/tb/atp_tb_pkg.sv
+++ b/tb/atp_tb_pkg.sv
@@ -225,7 +225,8 @@
 
   // Returns the page to prefetch, in hint units, or -1. Pages are absolute here, which counts the same
   // as from the message's first page. After a change of hint both counts restart at the packet's page.
-  function automatic longint predict(ref context_t state, input longint va, input int length);
+  // With off (CONTROL.prefetch_off as the packet sees it) both counts are raised and nothing is asked.
+  function automatic longint predict(ref context_t state, input longint va, input int length, input bit off = 0);
     longint last_page = page_of(state.base + (state.msg_length > 0 ? state.msg_length - 1 : 0), state.hint);
     longint top = page_of(va + length - 1, state.hint);
     longint limit;
@@ -236,6 +237,7 @@
     end
     if (top > state.highest) state.highest = top;
     if (state.frontier < state.highest) state.frontier = state.highest;
+    if (off) return -1;
     limit = state.highest + PREFETCH_AHEAD;
     if (last_page < limit) limit = last_page;
     if (state.frontier < limit) begin
@@ -332,6 +334,18 @@
 
   range_t opened[int][$];
 
+  // An open or an error-free write packet of a message whose prefetches are checked against the writes
+  // of CONTROL.prefetch_off. index counts every descriptor accepted since the core reset.
+  typedef struct {
+    bit open;
+    int msg;
+    context_t state;
+    longint va;
+    int length;
+    longint at;
+    longint index;
+  } watched_t;
+
   // A 2 MB page is allowed where a message starts or ends inside it.
   function automatic bit inside_a_message(int pasid, longint vpn);
     longint low = (vpn << 12) & ~64'h1F_FFFF;
@@ -369,6 +383,10 @@
     int trace_msg = -1;
     int trace[$];
     longint lookups_min = 0;
+    // messages whose opens and packets are kept for the prefetch checks
+    bit watch[128];
+    watched_t watched[$];
+    longint last_at = -1;
 
     function new();
       foreach (contexts[m]) contexts[m].valid = 0;
@@ -391,6 +409,7 @@
     // A core reset loses every packet in the block and closes every message.
     function void core_reset();
       packets.delete();
+      watched.delete();
       foreach (contexts[m]) contexts[m].valid = 0;
       reset_counts();
     endfunction
@@ -398,6 +417,7 @@
     function void accept(logic [127:0] word, longint at);
       int msg = int'(word[125:119]);
       accepted_count++;
+      last_at = at;
       if (show) $display("SHOW %0.3f cycle %0d descriptor %h", $realtime, at, word);
       if (at >= window_from && at < window_to) begin
         if (window_last >= 0 && at != window_last + 1 && window_gaps < 8)
@@ -408,6 +428,15 @@
       if (word[127:126] == 2'b10) begin
         range_t range;
         contexts[msg] = open_context(longint'(word[118:71]), int'(word[70:51]), longint'(word[50:19]), word[18]);
+        if (watch[msg]) begin
+          watched_t item;
+          item.open = 1;
+          item.msg = msg;
+          item.state = contexts[msg];
+          item.at = at;
+          item.index = accepted_count;
+          watched.push_back(item);
+        end
         range.first = longint'(word[118:71]);
         range.last = range.first + longint'(word[50:19]) - 1;
         opened[int'(word[70:51])].push_back(range);
@@ -446,6 +475,16 @@
         packet.is_hit_probe = probe;
         if (packet.in_window) window_writes++;
         packets[key] = packet;
+        if (watch[msg] && write_fault(state.valid, state.msg_length, packet.offset, packet.length) == 0) begin
+          watched_t item;
+          item.open = 0;
+          item.msg = msg;
+          item.va = (state.base + packet.offset) & VA_MASK;
+          item.length = packet.length;
+          item.at = at;
+          item.index = accepted_count;
+          watched.push_back(item);
+        end
       end
       if (at >= window_from && at < window_to) window_accepted++;
     endfunction
