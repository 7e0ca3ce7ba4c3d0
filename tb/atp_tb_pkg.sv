// Checker rules, host page table and the models behind the bench's port drivers
package atp_tb_pkg;

  localparam longint VA_MASK = 64'hFFFF_FFFF_FFFF;
  localparam int MERGE_DEPTH = 16;
  localparam int PREFETCH_RESERVE = 4;
  localparam int PREFETCH_AHEAD = 8;
  localparam int INTAKE_CREDITS = 8;
  localparam int HIT_LATENCY_LIMIT = 8;
  localparam int HIT_LATENCY = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DMA_CREDITS = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_STAT_DESC = 12'h020;
  localparam logic [11:0] REG_STAT_CMD = 12'h024;
  localparam logic [11:0] REG_STAT_HIT = 12'h028;
  localparam logic [11:0] REG_STAT_MISS = 12'h02C;
  localparam logic [11:0] REG_STAT_MERGE = 12'h030;
  localparam logic [11:0] REG_STAT_ATS_REQ = 12'h034;
  localparam logic [11:0] REG_STAT_PF = 12'h038;
  localparam logic [11:0] REG_STAT_PF_DROPPED = 12'h03C;
  localparam logic [11:0] REG_STAT_CPL_DROPPED = 12'h040;
  localparam logic [11:0] REG_STAT_FAULT = 12'h044;
  localparam logic [11:0] REG_STAT_DROPPED = 12'h048;
  localparam logic [11:0] REG_FAULT_LOG = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h4154_5001;

  // host page-table modes, PASID bits 18:16
  localparam int MAP_4K = 0;
  localparam int MAP_2M = 1;
  localparam int MAP_MIXED = 2;
  localparam int MAP_SOME_FAIL = 3;
  localparam int MAP_ALL_FAIL = 4;
  localparam int MAP_MIXED_FAIL = 5;

  // reporting
  int errors = 0;
  int error_limit = 30;

  function automatic void error(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("INFO %0.3f ns: %s", $realtime, text);
  endfunction

  // core cycles counted by the bench on the clock it follows
  longint cycle = 0;

  // +show prints every transfer at the ports
  bit show = 0;

  // The rules from here to the scoreboard mirror model/atp_model.py: descriptor and command layouts,
  // write checks in their order, va = base + offset, the page-crossing split, the physical address,
  // the predictor and the host's page table. Expected commands are worked out when a descriptor is
  // accepted, from the context at that moment.

  // descriptor words

  function automatic logic [127:0] write_word(int msg, int seq, longint offset, int length, int handle);
    logic [127:0] word = '0;
    word[127:126] = 2'b01;
    word[125:119] = msg[6:0];
    word[118:105] = seq[13:0];
    word[104:73] = offset[31:0];
    word[72:60] = length[12:0];
    word[59:44] = handle[15:0];
    return word;
  endfunction

  function automatic logic [127:0] open_word(int msg, longint base, int pasid, longint msg_length, bit hint);
    logic [127:0] word = '0;
    word[127:126] = 2'b10;
    word[125:119] = msg[6:0];
    word[118:71] = base[47:0];
    word[70:51] = pasid[19:0];
    word[50:19] = msg_length[31:0];
    word[18] = hint;
    return word;
  endfunction

  // DMA commands

  typedef struct {
    bit fault;
    bit last;
    int msg;
    int seq;
    int length;
    int buffer_offset;
    int handle;
    int code;
    longint pa;
  } command_t;

  function automatic command_t command_of(logic [127:0] word);
    command_t command;
    command.fault = word[127];
    command.last = word[126];
    command.msg = int'(word[125:119]);
    command.seq = int'(word[118:105]);
    command.length = int'(word[104:92]);
    command.buffer_offset = int'(word[91:79]);
    command.handle = int'(word[78:63]);
    command.code = int'(word[62:60]);
    command.pa = longint'(word[51:0]);
    return command;
  endfunction

  function automatic string command_text(command_t command);
    return $sformatf("fault=%0d last=%0d msg=%0d seq=%0d length=%0d buffer_offset=%0d handle=%h code=%0d pa=%h",
                     command.fault, command.last, command.msg, command.seq, command.length,
                     command.buffer_offset, command.handle[15:0], command.code, command.pa[51:0]);
  endfunction

  function automatic bit same_command(command_t a, command_t b);
    return a.fault == b.fault && a.last == b.last && a.msg == b.msg && a.seq == b.seq && a.length == b.length
        && a.buffer_offset == b.buffer_offset && a.handle == b.handle && a.code == b.code && a.pa == b.pa;
  endfunction

  // address arithmetic

  function automatic int shift_of(bit size);
    return size ? 21 : 12;
  endfunction

  function automatic longint page_of(longint va, bit size);
    return (va & VA_MASK) >> shift_of(size);
  endfunction

  function automatic longint page_end(longint va, bit size);
    return (page_of(va, size) + 1) << shift_of(size);
  endfunction

  function automatic longint physical(longint va, bit size, longint ppn);
    if (size) return ((ppn >> 9) << 21) | (va & 64'h1F_FFFF);
    return (ppn << 12) | (va & 64'hFFF);
  endfunction

  // not open, then bad length, then out of bounds
  function automatic int write_fault(bit open, longint msg_length, longint offset, int length);
    if (!open) return 1;
    if (length < 1 || length > 4096) return 3;
    if (offset + length > msg_length) return 2;
    return 0;
  endfunction

  // host page table

  function automatic longint unsigned mix(longint unsigned x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  class host_map;
    int epoch[int];

    function int epoch_of(int pasid);
      return epoch.exists(pasid) ? epoch[pasid] : 0;
    endfunction

    // A remap moves every page of the PASID to a new frame.
    function void remap(int pasid);
      epoch[pasid] = epoch_of(pasid) + 1;
    endfunction

    function bit size_at(int pasid, longint va);
      int mode = (pasid >> 16) & 7;
      if (mode == MAP_2M) return 1;
      if (mode == MAP_MIXED || mode == MAP_MIXED_FAIL) return va[21];
      return 0;
    endfunction

    // (ok, size, ppn) of a virtual address; a 2 MB frame has ppn[8:0] zero here
    function void translate(int pasid, longint va, int use_epoch, output bit ok, output bit size, output longint ppn);
      int mode = (pasid >> 16) & 7;
      longint unsigned hash;
      size = size_at(pasid, va);
      hash = mix({12'(pasid), 12'(use_epoch), 3'(size), 37'(page_of(va, size))});
      ok = !(mode == MAP_ALL_FAIL || mode == MAP_SOME_FAIL && hash[63:62] == 0 || mode == MAP_MIXED_FAIL && hash[63:61] == 0);
      ppn = size ? longint'({hash[39:9], 9'd0}) : longint'(hash[39:0]);
    endfunction
  endclass

  host_map map;

  // message contexts and the predictor

  typedef struct {
    bit valid;
    longint base;
    int pasid;
    longint msg_length;
    bit hint;
    longint highest;
    longint frontier;
    bit restart;
  } context_t;

  function automatic context_t open_context(longint base, int pasid, longint msg_length, bit hint);
    context_t state;
    state.valid = 1;
    state.base = base & VA_MASK;
    state.pasid = pasid;
    state.msg_length = msg_length;
    state.hint = hint;
    state.highest = page_of(base, hint);
    state.frontier = page_of(base, hint);
    state.restart = 0;
    return state;
  endfunction

  // Returns the page to prefetch, in hint units, or -1. Pages are absolute here, which counts the same
  // as from the message's first page. After a change of hint both counts restart at the packet's page.
  // With off (CONTROL.prefetch_off as the packet sees it) both counts are raised and nothing is asked.
  function automatic longint predict(ref context_t state, input longint va, input int length, input bit off = 0);
    longint last_page = page_of(state.base + (state.msg_length > 0 ? state.msg_length - 1 : 0), state.hint);
    longint top = page_of(va + length - 1, state.hint);
    longint limit;
    if (state.restart) begin
      state.highest = page_of(va, state.hint);
      state.frontier = state.highest;
      state.restart = 0;
    end
    if (top > state.highest) state.highest = top;
    if (state.frontier < state.highest) state.frontier = state.highest;
    if (off) return -1;
    limit = state.highest + PREFETCH_AHEAD;
    if (last_page < limit) limit = last_page;
    if (state.frontier < limit) begin
      state.frontier++;
      return state.frontier;
    end
    return -1;
  endfunction

  // expected commands of one write packet

  typedef struct {
    command_t part[2];
    int count;
  } expected_t;

  function automatic expected_t expected_commands(context_t state, int msg, int seq, longint offset, int length,
                                                  int handle, int use_epoch);
    expected_t expected;
    command_t command;
    longint va, end_va;
    bit ok, size;
    longint ppn;
    int code = write_fault(state.valid, state.msg_length, offset, length);
    command.msg = msg;
    command.seq = seq;
    command.handle = handle;
    command.fault = 0;
    command.last = 1;
    command.code = 0;
    command.pa = 0;
    command.length = length;
    command.buffer_offset = 0;
    expected.count = 1;
    if (code != 0) begin
      command.fault = 1;
      command.code = code;
      expected.part[0] = command;
      return expected;
    end
    va = (state.base + offset) & VA_MASK;
    map.translate(state.pasid, va, use_epoch, ok, size, ppn);
    if (!ok) begin
      command.fault = 1;
      command.code = 4;
      expected.part[0] = command;
      return expected;
    end
    end_va = page_end(va, size);
    command.pa = physical(va, size, ppn);
    if (va + length <= end_va) begin
      expected.part[0] = command;
      return expected;
    end
    command.length = int'(end_va - va);
    command.last = 0;
    expected.part[0] = command;
    command.length = length - int'(end_va - va);
    command.buffer_offset = int'(end_va - va);
    command.last = 1;
    map.translate(state.pasid, end_va & VA_MASK, use_epoch, ok, size, ppn);
    command.fault = !ok;
    command.code = ok ? 0 : 4;
    command.pa = ok ? physical(end_va & VA_MASK, size, ppn) : 0;
    expected.part[1] = command;
    expected.count = 2;
    return expected;
  endfunction

  // scoreboard

  typedef struct {
    expected_t expected;
    expected_t other;
    bit has_other;
    bit [1:0] seen;
    bit [1:0] other_seen;
    longint accepted;
    longint index;
    int pasid;
    context_t state;
    longint offset;
    int length;
    int handle;
    bit in_window;
    bit is_hit_probe;
  } packet_t;

  // one command as it left, with the page of its first byte
  typedef struct {
    int msg;
    int seq;
    int part;
    int pasid;
    longint page;
    longint index;
    longint accepted;
    longint left;
  } departure_t;

  // every range of addresses opened under each PASID, for the check on request addresses
  typedef struct {
    longint first;
    longint last;
  } range_t;

  range_t opened[int][$];

  // An open or an error-free write packet of a message whose prefetches are checked against the writes
  // of CONTROL.prefetch_off. index counts every descriptor accepted since the core reset.
  typedef struct {
    bit open;
    int msg;
    context_t state;
    longint va;
    int length;
    longint at;
    longint index;
  } watched_t;

  // A 2 MB page is allowed where a message starts or ends inside it.
  function automatic bit inside_a_message(int pasid, longint vpn);
    longint low = (vpn << 12) & ~64'h1F_FFFF;
    longint high = low + 64'h20_0000;
    if (!opened.exists(pasid)) return 0;
    foreach (opened[pasid][index])
      if (opened[pasid][index].first < high && opened[pasid][index].last >= low) return 1;
    return 0;
  endfunction

  class scoreboard;
    context_t contexts[128];
    packet_t packets[int];
    int old_epoch_open[int];  // PASIDs remapped while a flush is running
    longint accepted_count, write_count, reserved_count, command_count, fault_count;
    int last_fault_code, last_fault_msg, last_fault_seq;
    bit any_fault;
    longint next_index = 0;
    // window of sustained traffic
    longint window_from = -1, window_to = -1;
    longint window_accepted = 0;
    longint window_writes = 0;
    longint window_last = -1;
    int window_gaps = 0;
    int window_latency_max = 0;
    int window_latency_min = 0;
    bit order_check = 0;
    longint last_order_index = -1;
    int probe_latency_max = 0;
    int probe_latency_min = 1 << 30;
    bit probe = 0;
    // hit latency limit checked for packets accepted in the window
    bit window_hits_only = 0;
    // output order of one message's packets
    int trace_msg = -1;
    int trace[$];
    longint lookups_min = 0;
    // every command in the order it left, while log_departures is set
    bit log_departures = 0;
    departure_t departures[$];
    // messages whose opens and packets are kept for the prefetch checks
    bit watch[128];
    watched_t watched[$];
    longint last_at = -1;

    function new();
      foreach (contexts[m]) contexts[m].valid = 0;
      reset_counts();
    endfunction

    function void reset_counts();
      accepted_count = 0;
      write_count = 0;
      reserved_count = 0;
      command_count = 0;
      fault_count = 0;
      any_fault = 0;
      last_fault_code = 0;
      last_fault_msg = 0;
      last_fault_seq = 0;
      lookups_min = 0;
    endfunction

    // A core reset loses every packet in the block and closes every message.
    function void core_reset();
      packets.delete();
      watched.delete();
      foreach (contexts[m]) contexts[m].valid = 0;
      reset_counts();
    endfunction

    function void accept(logic [127:0] word, longint at);
      int msg = int'(word[125:119]);
      accepted_count++;
      last_at = at;
      if (show) $display("SHOW %0.3f cycle %0d descriptor %h", $realtime, at, word);
      if (at >= window_from && at < window_to) begin
        if (window_last >= 0 && at != window_last + 1 && window_gaps < 8)
          note($sformatf("no descriptor accepted in cycles %0d to %0d of the window", window_last + 1, at - 1));
        if (window_last >= 0 && at != window_last + 1) window_gaps++;
        window_last = at;
      end
      if (word[127:126] == 2'b10) begin
        range_t range;
        contexts[msg] = open_context(longint'(word[118:71]), int'(word[70:51]), longint'(word[50:19]), word[18]);
        if (watch[msg]) begin
          watched_t item;
          item.open = 1;
          item.msg = msg;
          item.state = contexts[msg];
          item.at = at;
          item.index = accepted_count;
          watched.push_back(item);
        end
        range.first = longint'(word[118:71]);
        range.last = range.first + longint'(word[50:19]) - 1;
        opened[int'(word[70:51])].push_back(range);
        return;
      end
      if (word[127:126] != 2'b01) begin
        reserved_count++;
        return;
      end
      begin
        packet_t packet;
        int seq = int'(word[118:105]);
        int key = (msg << 14) | seq;
        context_t state = contexts[msg];
        int epoch = map.epoch_of(state.pasid);
        write_count++;
        if (packets.exists(key)) error($sformatf("bench reused msg %0d seq %0d while it is outstanding", msg, seq));
        packet.expected = expected_commands(state, msg, seq, longint'(word[104:73]), int'(word[72:60]),
                                            int'(word[59:44]), epoch);
        packet.has_other = state.valid && old_epoch_open.exists(state.pasid);
        if (packet.has_other)
          packet.other = expected_commands(state, msg, seq, longint'(word[104:73]), int'(word[72:60]),
                                           int'(word[59:44]), old_epoch_open[state.pasid]);
        if (packet.expected.part[0].code == 0) lookups_min += packet.expected.count;
        if (packet.expected.part[0].code == 4) lookups_min++;
        packet.seen = 0;
        packet.other_seen = 0;
        packet.accepted = at;
        packet.index = next_index++;
        packet.pasid = state.pasid;
        packet.state = state;
        packet.offset = longint'(word[104:73]);
        packet.length = int'(word[72:60]);
        packet.handle = int'(word[59:44]);
        packet.in_window = at >= window_from && at < window_to;
        packet.is_hit_probe = probe;
        if (packet.in_window) window_writes++;
        packets[key] = packet;
        if (watch[msg] && write_fault(state.valid, state.msg_length, packet.offset, packet.length) == 0) begin
          watched_t item;
          item.open = 0;
          item.msg = msg;
          item.va = (state.base + packet.offset) & VA_MASK;
          item.length = packet.length;
          item.at = at;
          item.index = accepted_count;
          watched.push_back(item);
        end
      end
      if (at >= window_from && at < window_to) window_accepted++;
    endfunction

    // Packets already accepted on a PASID that is being remapped may take either frame.
    function void remap_begin(int pasid);
      int old_epoch = map.epoch_of(pasid);
      map.remap(pasid);
      old_epoch_open[pasid] = old_epoch;
      foreach (packets[key]) begin
        if (packets[key].pasid == pasid && packets[key].state.valid && !packets[key].has_other) begin
          packets[key].other = packets[key].expected;
          packets[key].has_other = 1;
          packets[key].other_seen = packets[key].seen;
          packets[key].expected = expected_commands(packets[key].state, key >> 14, key & 16'h3FFF,
                                                    packets[key].offset, packets[key].length,
                                                    packets[key].handle, map.epoch_of(pasid));
        end
      end
    endfunction

    // Once flush_busy reads 0 the old frame is gone: every part still to leave takes the new one.
    function void remap_end(int pasid);
      old_epoch_open.delete(pasid);
      foreach (packets[key]) begin
        if (packets[key].pasid == pasid && packets[key].has_other) begin
          if (packets[key].other.count == packets[key].expected.count) packets[key].seen |= packets[key].other_seen;
          packets[key].has_other = 0;
        end
      end
    endfunction

    // A remap whose old answers the block must drop: packets already accepted take only the new frame.
    function void remap_strict(int pasid);
      map.remap(pasid);
      foreach (packets[key]) begin
        if (packets[key].pasid == pasid && packets[key].state.valid) begin
          packets[key].expected = expected_commands(packets[key].state, key >> 14, key & 16'h3FFF,
                                                    packets[key].offset, packets[key].length,
                                                    packets[key].handle, map.epoch_of(pasid));
          packets[key].has_other = 0;
        end
      end
    endfunction

    function void command(logic [127:0] word, longint at);
      command_t seen = command_of(word);
      int key = (seen.msg << 14) | seen.seq;
      packet_t packet;
      int matched = -1;
      bit other = 0;
      command_count++;
      if (show) $display("SHOW %0.3f cycle %0d command %s", $realtime, at, command_text(seen));
      if (word[59:52] != 0) error($sformatf("reserved command bits 59:52 are %h", word[59:52]));
      if (seen.fault) begin
        fault_count++;
        any_fault = 1;
        last_fault_code = seen.code;
        last_fault_msg = seen.msg;
        last_fault_seq = seen.seq;
      end
      if (!packets.exists(key)) begin
        error($sformatf("command for no outstanding packet: %s", command_text(seen)));
        return;
      end
      packet = packets[key];
      for (int part = 0; part < packet.expected.count; part++)
        if (matched < 0 && !packet.seen[part] && same_command(seen, packet.expected.part[part])) matched = part;
      if (matched < 0 && packet.has_other)
        for (int part = 0; part < packet.other.count; part++)
          if (matched < 0 && !packet.other_seen[part] && same_command(seen, packet.other.part[part])) begin
            matched = part;
            other = 1;
          end
      if (matched < 0) begin
        string text = $sformatf("command of msg %0d seq %0d accepted at cycle %0d (pasid %h, va %h, hint %0d) does not match; seen %s",
                                seen.msg, seen.seq, packet.accepted, packet.pasid,
                                (packet.state.base + packet.offset) & VA_MASK, packet.state.hint, command_text(seen));
        for (int part = 0; part < packet.expected.count; part++)
          if (!packet.seen[part]) text = {text, "; expected ", command_text(packet.expected.part[part])};
        if (packet.has_other)
          for (int part = 0; part < packet.other.count; part++)
            if (!packet.other_seen[part]) text = {text, "; or ", command_text(packet.other.part[part])};
        error(text);
        packets.delete(key);
        return;
      end
      if (seen.msg == trace_msg && seen.buffer_offset == 0) trace.push_back(seen.seq);
      if (log_departures) begin
        departure_t departure;
        longint va = (packet.state.base + packet.offset) & VA_MASK;
        if (seen.buffer_offset != 0) va = page_end(va, map.size_at(packet.pasid, va)) & VA_MASK;
        departure.msg = seen.msg;
        departure.seq = seen.seq;
        departure.part = seen.buffer_offset == 0 ? 0 : 1;
        departure.pasid = packet.pasid;
        departure.page = page_of(va, map.size_at(packet.pasid, va));
        departure.index = packet.index;
        departure.accepted = packet.accepted;
        departure.left = at;
        departures.push_back(departure);
      end
      if (other) packet.other_seen[matched] = 1;
      else packet.seen[matched] = 1;
      if (matched == 0) begin
        int latency = int'(at - packet.accepted);
        if (packet.in_window && !seen.fault) begin
          if (latency > window_latency_max) window_latency_max = latency;
          if (latency < window_latency_min) window_latency_min = latency;
          // A full intake FIFO adds its depth to a hit; a miss waits a whole ATS round trip.
          if (window_hits_only && latency > HIT_LATENCY_LIMIT + INTAKE_CREDITS)
            error($sformatf("packet msg %0d seq %0d in the hit window took %0d cycles, so it missed", seen.msg, seen.seq, latency));
        end
        if (packet.is_hit_probe && latency > probe_latency_max) probe_latency_max = latency;
        if (packet.is_hit_probe && latency < probe_latency_min) probe_latency_min = latency;
        if (order_check && packet.in_window && seen.last && !seen.fault) begin
          if (packet.index < last_order_index)
            error($sformatf("hit msg %0d seq %0d left after a later hit", seen.msg, seen.seq));
          last_order_index = packet.index;
        end
      end
      if (packet.seen == (packet.expected.count == 2 ? 2'b11 : 2'b01)
          || packet.has_other && packet.other_seen == (packet.other.count == 2 ? 2'b11 : 2'b01))
        packets.delete(key);
      else
        packets[key] = packet;
    endfunction

    function void set_window(longint from, longint to);
      window_from = from;
      window_to = to;
      window_accepted = 0;
      window_writes = 0;
      window_latency_max = 0;
      window_latency_min = 1 << 30;
      window_last = -1;
      window_gaps = 0;
      last_order_index = -1;
    endfunction

    function int outstanding();
      return packets.num();
    endfunction

    function void list_outstanding(int most);
      int shown = 0;
      foreach (packets[key]) begin
        if (shown < most)
          error($sformatf("packet msg %0d seq %0d accepted at cycle %0d never left in full; expected %s%s",
                          key >> 14, key & 16'h3FFF, packets[key].accepted,
                          command_text(packets[key].expected.part[0]),
                          packets[key].expected.count == 2 ? {" and ", command_text(packets[key].expected.part[1])} : ""));
        shown++;
      end
    endfunction
  endclass

  scoreboard board;

  // transport: descriptors against credits

  class transport_model;
    int credits = 0;
    logic [127:0] queue[$];
    int idle_pct = 0;
    bit junk = 0;  // drive descriptors with no credit while the core is in reset
    longint sent = 0;
    longint returned = 0;
    longint first_credit_cycle = -1;

    function void reset();
      credits = 0;
      queue.delete();
      first_credit_cycle = -1;
    endfunction
  endclass

  transport_model transport;

  // DMA engine: command credits

  class dma_model;
    int limit = 32;
    int available = 32;
    longint due[$];
    int delay_min = 1;
    int delay_max = 4;
    bit hold = 0;
    longint received = 0;
    int outstanding_max = 0;
    // commands the engine buffers, 0 for no bound, and the most it has held
    int buffer = 0;
    int held_max = 0;
    // commands taken on any change of the port rather than on the bench's edge
    bit unclocked = 0;

    function void reset();
      due.delete();
      available = limit;
    endfunction
  endclass

  dma_model dma;

  // host: ATS requests and completions

  typedef struct {
    logic [7:0] tag;
    int pasid;
    longint vpn;
    longint at;
    longint hif_edge;
    bit old;         // sent before the last core reset
    bit core_drain;  // unanswered at a core reset
    bit drained;     // unanswered at a reset of either domain, so its answer is dropped in the drain
    bit answered;
    bit forgotten;   // both resets together: the host answers it never
    longint filled_at;  // core cycle of a successful answer that the block keeps, -1 before or without one
    bit filled_size;
  } request_t;

  typedef struct {
    logic [63:0] beat;
    longint due;
    bit bad;         // the block must drop it by its tag and count it
    bit old;         // answer to a request from before a core reset, dropped in the drain
    bit drained;     // answer to a request from before a ck_hif reset, dropped in the drain
    bit copy;        // a duplicate or a stale tag, never an answer
    int request;
    int advances;    // requests of the entry when a copy was made
  } completion_t;

  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // A dropped answer carries a frame that no page has, so a use of it shows at the DMA port.
  function automatic logic [39:0] scrambled(logic [39:0] ppn);
    return ppn ^ 40'hA5_5A5A_A5A5;
  endfunction

  class host_model;
    int latency_min = 4;
    int latency_max = 20;
    int ready_pct = 100;
    // wire delay from the block's ATS outputs to the host's flops, 0 for a near host
    real wire_ns = 0.0;
    bit hold = 0;
    int stale_pct = 0;
    int duplicate_pct = 0;
    int fail_pct = 0;
    request_t log[$];
    completion_t queue[$];
    longint now = 0;
    int unanswered = 0;
    int core_pending = 0;
    int drain_pending = 0;
    int open_request[32];
    int entry_requests[32];
    // generation of each entry's last request, -1 after a reset
    int last_generation[32];
    int bad_accepted = 0;
    int drained_accepted = 0;
    int beats_accepted = 0;
    bit withdraw = 0;
    // pages whose answers are held, as PASID and an address in the page
    int held_pasid[$];
    longint held_va[$];

    function new();
      foreach (open_request[entry]) open_request[entry] = -1;
      foreach (entry_requests[entry]) entry_requests[entry] = 0;
      foreach (last_generation[entry]) last_generation[entry] = -1;
    endfunction

    function void scramble(int index);
      queue[index].beat[39:0] = scrambled(queue[index].beat[39:0]);
    endfunction

    // Every answer owed at a core reset is dropped in the drain, and duplicates must not cross it.
    function void core_reset();
      core_pending = 0;
      drain_pending = 0;
      foreach (last_generation[entry]) last_generation[entry] = -1;
      foreach (log[index]) begin
        log[index].old = 1;
        if (!log[index].answered && !log[index].forgotten) begin
          log[index].core_drain = 1;
          log[index].drained = 1;
          core_pending++;
          drain_pending++;
        end
      end
      for (int index = queue.size() - 1; index >= 0; index--) begin
        if (queue[index].copy || queue[index].request < 0) begin
          queue.delete(index);
        end else if (!queue[index].old) begin
          queue[index].old = 1;
          scramble(index);
        end
      end
    endfunction

    // After a ck_hif reset alone the answers owed are still given, and the block drops them.
    // A request still in the crossing FIFO is lost, and its entry asks again one generation later.
    function void hif_reset();
      drain_pending = 0;
      foreach (last_generation[entry]) last_generation[entry] = -1;
      foreach (log[index]) begin
        if (!log[index].answered && !log[index].forgotten) begin
          log[index].drained = 1;
          drain_pending++;
        end
      end
      foreach (queue[index]) begin
        if (!queue[index].copy && queue[index].request >= 0 && !queue[index].old && !queue[index].drained) begin
          queue[index].drained = 1;
          scramble(index);
        end
      end
    endfunction

    // After both resets together the host answers nothing sent before them.
    function void forget();
      queue.delete();
      foreach (log[index]) if (!log[index].answered) log[index].forgotten = 1;
      foreach (open_request[entry]) open_request[entry] = -1;
      unanswered = 0;
      core_pending = 0;
      drain_pending = 0;
      withdraw = 1;
    endfunction

    function int requests_since_core_reset();
      int count = 0;
      foreach (log[index]) if (!log[index].old) count++;
      return count;
    endfunction

    function bit same_page(int pasid, longint vpn, int other_pasid, longint va);
      bit size = map.size_at(pasid, vpn << 12);
      return pasid == other_pasid && page_of(vpn << 12, size) == page_of(va, size);
    endfunction

    function int requests_for(int pasid, longint vpn);
      int count = 0;
      foreach (log[index]) if (log[index].pasid == pasid && log[index].vpn == vpn) count++;
      return count;
    endfunction

    function int page_requests(int pasid, longint va);
      int count = 0;
      foreach (log[index]) if (same_page(log[index].pasid, log[index].vpn, pasid, va)) count++;
      return count;
    endfunction

    // log index of the nth request (from 0) for the page that holds va, or -1
    function int request_of(int pasid, longint va, int nth);
      foreach (log[index])
        if (same_page(log[index].pasid, log[index].vpn, pasid, va)) begin
          if (nth == 0) return index;
          nth--;
        end
      return -1;
    endfunction

    function bit held(int pasid, longint vpn);
      foreach (held_pasid[index]) if (same_page(pasid, vpn, held_pasid[index], held_va[index])) return 1;
      return 0;
    endfunction

    function void hold_page(int pasid, longint va);
      held_pasid.push_back(pasid);
      held_va.push_back(va);
    endfunction

    // One request per entry at a time, and none while an answer owed from before a reset is missing.
    // A request taken on an edge where rst_hif_n is low was sent before that reset, so its answer
    // is owed to the drain.
    function void take_request(logic [63:0] beat, bit before_core_reset, bit in_hif_reset = 0);
      request_t request;
      completion_t answer;
      bit ok, size;
      longint ppn;
      int entry;
      request.tag = beat[63:56];
      request.pasid = int'(beat[55:36]);
      request.vpn = longint'(beat[35:0]);
      request.at = cycle;
      request.hif_edge = now;
      request.old = before_core_reset;
      request.core_drain = before_core_reset;
      request.drained = before_core_reset || in_hif_reset;
      request.answered = 0;
      request.forgotten = 0;
      request.filled_at = -1;
      request.filled_size = 0;
      entry = int'(request.tag[7:3]);
      if (drain_pending > 0 && !before_core_reset && !in_hif_reset)
        error($sformatf("ATS request tag %h sent before the %0d requests from before the last reset were answered",
                        request.tag, drain_pending));
      if (entry >= MERGE_DEPTH)
        error($sformatf("ATS request tag %h names entry %0d of %0d", request.tag, entry, MERGE_DEPTH));
      else if (open_request[entry] >= 0)
        error($sformatf("ATS request tag %h for pasid %h vpn %h while entry %0d still waits for tag %h (vpn %h, cycle %0d)",
                        request.tag, request.pasid, request.vpn, entry, log[open_request[entry]].tag,
                        log[open_request[entry]].vpn, log[open_request[entry]].at));
      if (!inside_a_message(request.pasid, request.vpn))
        error($sformatf("ATS request tag %h for pasid %h vpn %h lies in no message opened under that PASID",
                        request.tag, request.pasid, request.vpn));
      // An entry's generation advances on every allocation and every resend, each of which sends one
      // request, so between resets its requests count up by one.
      if (entry < MERGE_DEPTH && !before_core_reset) begin
        if (last_generation[entry] >= 0 && request.tag[2:0] != 3'(last_generation[entry] + 1))
          error($sformatf("ATS request tag %h for entry %0d follows generation %0d", request.tag, entry,
                          last_generation[entry]));
        last_generation[entry] = int'(request.tag[2:0]);
      end
      log.push_back(request);
      open_request[entry] = log.size() - 1;
      entry_requests[entry]++;
      if (show) $display("SHOW %0.3f request tag %h pasid %h vpn %h", $realtime, request.tag, request.pasid, request.vpn);
      unanswered++;
      if (before_core_reset) core_pending++;
      if (before_core_reset || in_hif_reset) drain_pending++;
      map.translate(request.pasid, request.vpn << 12, map.epoch_of(request.pasid), ok, size, ppn);
      if (fail_pct > 0 && $urandom_range(99) < fail_pct) ok = 0;
      answer.beat = '0;
      answer.beat[63:56] = request.tag;
      answer.beat[55:54] = ok ? 2'b00 : 2'(1 + $urandom_range(2));
      answer.beat[53] = size;
      answer.beat[52:40] = 13'($urandom);
      answer.beat[39:0] = size ? {ppn[39:9], 9'($urandom)} : ppn[39:0];
      if (before_core_reset || in_hif_reset) answer.beat[39:0] = scrambled(answer.beat[39:0]);
      answer.due = hold || held(request.pasid, request.vpn) ? HELD : now + $urandom_range(latency_max, latency_min);
      answer.bad = 0;
      answer.old = before_core_reset;
      answer.drained = in_hif_reset && !before_core_reset;
      answer.copy = 0;
      answer.request = log.size() - 1;
      answer.advances = entry_requests[entry];
      if (stale_pct > 0 && $urandom_range(99) < stale_pct) begin
        completion_t stale = answer;
        stale.beat[58:56] = request.tag[2:0] - 3'd1;
        stale.beat[39:0] = 40'($urandom) ^ 40'h55_5555_5555;
        stale.bad = 1;
        stale.copy = 1;
        stale.due = answer.due == HELD ? HELD : answer.due - 1;
        queue.push_back(stale);
      end
      queue.push_back(answer);
      if (duplicate_pct > 0 && $urandom_range(99) < duplicate_pct) begin
        completion_t copy = answer;
        copy.beat[39:0] = 40'($urandom) ^ 40'hAA_AAAA_AAAA;
        copy.bad = 1;
        copy.copy = 1;
        copy.due = answer.due == HELD ? HELD : answer.due + 1;
        queue.push_back(copy);
      end
    endfunction

    // a completion with any tag, counted as one the block must drop
    function void inject(logic [7:0] tag);
      completion_t beat;
      beat.beat = {tag, 2'b00, 1'b0, 13'd0, 40'($urandom)};
      beat.due = now;
      beat.bad = 1;
      beat.old = 0;
      beat.drained = 0;
      beat.copy = 1;
      beat.request = -1;
      beat.advances = 0;
      queue.push_back(beat);
    endfunction

    // a held second copy of the answer to one request, released on its own
    function void duplicate_held(int request);
      foreach (queue[index]) begin
        if (queue[index].request == request && !queue[index].copy) begin
          completion_t copy = queue[index];
          copy.beat[39:0] = scrambled(copy.beat[39:0]);
          copy.bad = 1;
          copy.copy = 1;
          copy.due = HELD;
          queue.push_back(copy);
          return;
        end
      end
      error($sformatf("no queued answer to duplicate for request %0d", request));
    endfunction

    // Copies go out only inside the host's contract: within 8 generations of their entry, so the bench
    // drops one once 6 later requests of its entry are seen (one more may be on its way).
    function int next_due();
      int best = -1;
      for (int index = queue.size() - 1; index >= 0; index--) begin
        if (queue[index].copy && queue[index].request >= 0
            && entry_requests[queue[index].beat[63:59]] - queue[index].advances >= 6)
          queue.delete(index);
      end
      foreach (queue[index])
        if (queue[index].due <= now && (best < 0 || queue[index].due < queue[best].due)) best = index;
      return best;
    endfunction

    function void delivered(completion_t beat);
      beats_accepted++;
      if (show) $display("SHOW %0.3f completion %h%s", $realtime, beat.beat,
                         beat.bad || beat.old || beat.drained ? " (to drop)" : "");
      if (beat.request >= 0 && !beat.copy && !log[beat.request].answered && !log[beat.request].forgotten) begin
        int entry = int'(log[beat.request].tag[7:3]);
        log[beat.request].answered = 1;
        unanswered--;
        if (log[beat.request].core_drain) core_pending--;
        if (log[beat.request].drained) drain_pending--;
        if (open_request[entry] == beat.request) open_request[entry] = -1;
      end
      if (beat.old) return;
      if (beat.drained) drained_accepted++;
      else if (beat.bad) bad_accepted++;
      else if (beat.request >= 0 && !beat.copy && beat.beat[55:54] == 2'b00) begin
        log[beat.request].filled_at = cycle;
        log[beat.request].filled_size = beat.beat[53];
      end
    endfunction

    function void release_all();
      hold = 0;
      held_pasid.delete();
      held_va.delete();
      foreach (queue[index]) if (queue[index].due == HELD) queue[index].due = now;
    endfunction

    // Later requests for the page are answered as usual, and answers already held stay held.
    function void unhold_page(int pasid, longint va);
      for (int index = held_pasid.size() - 1; index >= 0; index--)
        if (held_pasid[index] == pasid && held_va[index] == va) begin
          held_pasid.delete(index);
          held_va.delete(index);
        end
    endfunction

    // Answers the held requests whose page holds this address, and no others; copies only when asked.
    function void release_page(int pasid, longint va, bit copies = 0);
      unhold_page(pasid, va);
      foreach (queue[index]) begin
        if (queue[index].due == HELD && queue[index].request >= 0 && queue[index].copy == copies) begin
          request_t request = log[queue[index].request];
          if (same_page(request.pasid, request.vpn, pasid, va)) queue[index].due = now;
        end
      end
    endfunction

    // the held answer to one request, not its copies
    function void release_request(int request);
      foreach (queue[index])
        if (queue[index].due == HELD && queue[index].request == request && !queue[index].copy) queue[index].due = now;
    endfunction

    // The answer owed for this page is one the block must drop and count (its entry was marked by a flush).
    function void expect_drop(int pasid, longint va);
      foreach (queue[index])
        if (!queue[index].copy && queue[index].request >= 0 && !log[queue[index].request].answered
            && same_page(log[queue[index].request].pasid, log[queue[index].request].vpn, pasid, va))
          queue[index].bad = 1;
    endfunction
  endclass

  host_model host;

endpackage
