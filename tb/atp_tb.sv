// Top-level testbench of atp, one test per run (+test=NAME +seed=N)
module atp_tb;
  import atp_tb_pkg::*;

  // clocks and resets
  logic ck_core = 0;
  logic ck_eco = 0;
  logic ck_hif = 0;
  logic ck_cfg = 0;
  logic ck_tst = 0;
  // Resets start high and fall at once, so that the asynchronous resets see an edge.
  logic rst_core_n = 1;
  logic rst_hif_n = 1;
  logic rst_cfg_n = 1;
  bit core_running = 1;
  bit use_core = 0;
  wire core_clock = use_core ? ck_core : ck_eco;
  real core_half = 0.5;

  // ports
  logic dsc_valid;
  logic [127:0] dsc_data;
  logic dsc_credit;
  logic dma_valid;
  logic [127:0] dma_cmd;
  logic dma_credit;
  logic ats_req_valid;
  logic [63:0] ats_req_data;
  logic ats_req_ready;
  logic ats_cpl_valid;
  logic [63:0] ats_cpl_data;
  logic ats_cpl_ready;
  logic cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic tst_mode = 0;
  logic tst_se = 0;
  logic [7:0] tst_si = '0;
  logic [7:0] tst_so;

  atp dut (
    .ck_core(ck_core),
    .ck_eco(ck_eco),
    .ck_hif(ck_hif),
    .ck_cfg(ck_cfg),
    .ck_tst(ck_tst),
    .rst_core_n(rst_core_n),
    .rst_hif_n(rst_hif_n),
    .rst_cfg_n(rst_cfg_n),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_credit(dsc_credit),
    .dma_valid(dma_valid),
    .dma_cmd(dma_cmd),
    .dma_credit(dma_credit),
    .ats_req_valid(ats_req_valid),
    .ats_req_data(ats_req_data),
    .ats_req_ready(ats_req_ready),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_data(ats_cpl_data),
    .ats_cpl_ready(ats_cpl_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .tst_mode(tst_mode),
    .tst_se(tst_se),
    .tst_si(tst_si),
    .tst_so(tst_so)
  );

  atp_tb_transport transport_port (
    .core_clock(core_clock),
    .rst_core_n(rst_core_n),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_credit(dsc_credit)
  );

  atp_tb_dma dma_port (
    .core_clock(core_clock),
    .rst_core_n(rst_core_n),
    .dma_valid(dma_valid),
    .dma_cmd(dma_cmd),
    .dma_credit(dma_credit)
  );

  atp_tb_host host_port (
    .ck_hif(ck_hif),
    .rst_hif_n(rst_hif_n),
    .rst_core_n(rst_core_n),
    .ats_req_valid(ats_req_valid),
    .ats_req_data(ats_req_data),
    .ats_req_ready(ats_req_ready),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_data(ats_cpl_data),
    .ats_cpl_ready(ats_cpl_ready)
  );

  atp_tb_regs regs (
    .ck_cfg(ck_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // clock generators, each started at its own phase
  // The models exist before any clock edge.
  initial begin
    real period_ns = 1.0;
    map = new;
    board = new;
    transport = new;
    dma = new;
    host = new;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns / 2.0;
  end

  initial begin
    #0.05;
    forever begin
      if (core_running) begin
        #(core_half);
        ck_core = ~ck_core;
      end else begin
        ck_core = 0;
        wait (core_running);
      end
    end
  end

  initial begin
    #0.37;
    forever #0.8 ck_eco = ~ck_eco;
  end

  initial begin
    #0.61;
    forever #1.0 ck_hif = ~ck_hif;
  end

  // ck_tst runs in phase with ck_cfg while the bench is in test mode, so that the register driver
  // keeps its timing
  bit tst_follows_cfg = 0;

  initial begin
    #2.3;
    forever begin
      #5.0;
      ck_cfg = ~ck_cfg;
      ck_tst = tst_follows_cfg & ck_cfg;
    end
  end

  always @(posedge core_clock) cycle++;

  always @(negedge rst_core_n or negedge rst_hif_n) if (!rst_core_n && !rst_hif_n) host.forget();

  // while the core domain is in reset nothing may leave it
  always @(negedge rst_core_n) begin
    #0.001;
    if (dsc_credit !== 1'b0 || dma_valid !== 1'b0) error("dsc_credit or dma_valid is not low right after rst_core_n falls");
  end

  always @(posedge ck_eco or posedge ck_core) begin
    #0.1;
    if (!rst_core_n && (dsc_credit !== 1'b0 || dma_valid !== 1'b0))
      error("dsc_credit or dma_valid is not low while rst_core_n is asserted");
    if (rst_core_n && dsc_credit !== 1'b0 && dsc_credit !== 1'b1) error("dsc_credit is unknown");
  end

  always @(posedge ck_cfg) begin
    #1;
    if (!tst_mode && tst_so !== 8'd0 && rst_core_n && rst_cfg_n && rst_hif_n)
      error($sformatf("tst_so is %b in functional operation", tst_so));
  end

  // Outputs of the core domain change only on a rising edge of the source that drives it, and never
  // twice within 1 ns, so no clock phase under 500 ps reaches them. While a rate change is under
  // way either source may drive it.
  realtime core_rise_at = -1.0;
  realtime eco_rise_at = -1.0;
  realtime output_change_at = -10.0;
  bit either_source = 0;
  bit edges_checked = 0;
  longint credit_rises = 0;

  always @(posedge ck_core) core_rise_at = $realtime;
  always @(posedge ck_eco) eco_rise_at = $realtime;
  always @(posedge dsc_credit) if (rst_core_n) credit_rises++;

  always begin
    realtime changed;
    bit on_core, on_eco;
    string source;
    @(dsc_credit or dma_valid or dma_cmd);
    changed = $realtime;
    #0.001;
    if (edges_checked && rst_core_n && !tst_mode && !tst_follows_cfg) begin
      on_core = core_rise_at == changed;
      on_eco = eco_rise_at == changed;
      source = either_source ? "ck_core or ck_eco" : use_core ? "ck_core" : "ck_eco";
      if (!(either_source ? on_core || on_eco : use_core ? on_core : on_eco))
        error($sformatf("a core output changes at %0.3f ns, not on a rising edge of %s", changed, source));
      if (changed - output_change_at < 0.999)
        error($sformatf("core outputs change at %0.3f and %0.3f ns, less than 1 ns apart", output_change_at, changed));
    end
    output_change_at = changed;
  end

  // register access

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    regs.access(0, address, 0, data, ok);
    if (!ok) error($sformatf("read of %h abandoned", address));
  endtask

  // The core takes DMA_CREDITS during its reset and while the port is quiesced (enable 0 and idle
  // 1), so the bench's limit follows the register only when enable is set after a quiesce that the
  // bench has seen.
  int credits_register = 32;
  bit quiesced = 0;

  function automatic void take_limit();
    dma.limit = credits_register;
    dma.available = dma.limit - dma.due.size();
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit ok;
    regs.access(1, address, data, ignored, ok);
    if (!ok) error($sformatf("write of %h abandoned", address));
    if (ok && address == REG_DMA_CREDITS) credits_register = int'(data[7:0]);
    if (ok && address == REG_CONTROL && data[0]) begin
      if (quiesced) take_limit();
      quiesced = 0;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) error($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clock);
    #0.2;
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_credits(int limit);
    longint start = cycle;
    while (transport.first_credit_cycle < 0 && cycle - start < limit) wait_cycles(1);
    if (transport.first_credit_cycle < 0) error($sformatf("no descriptor credit within %0d core cycles of reset", limit));
    wait_cycles(16);
  endtask

  // Everything queued has left the block, every command credit is back and the block says idle.
  task automatic wait_idle(int limit = 40000, bit check_status = 1);
    longint start = cycle;
    logic [31:0] status = '0;
    while ((transport.queue.size() > 0 || board.outstanding() > 0 || (!dma.hold && dma.due.size() > 0))
           && cycle - start < limit)
      wait_cycles(4);
    if (board.outstanding() > 0 || transport.queue.size() > 0) begin
      error($sformatf("not drained after %0d core cycles: %0d packets outstanding, %0d descriptors queued",
                      limit, board.outstanding(), transport.queue.size()));
      board.list_outstanding(8);
      board.packets.delete();
      transport.queue.delete();
      return;
    end
    if (!check_status) return;
    for (int tries = 0; tries < 50 && !status[0]; tries++) read_register(REG_STATUS, status);
    if (!status[0]) error($sformatf("STATUS.idle stays 0 (STATUS %h) with every packet out", status));
    wait_cycles(8);
    if (transport.credits != INTAKE_CREDITS)
      error($sformatf("transport holds %0d descriptor credits with the block idle, not %0d", transport.credits, INTAKE_CREDITS));
  endtask

  // resets

  int bad_at_reset = 0;
  bit exact_completion_count = 1;

  task automatic power_up();
    #0.01;
    rst_core_n = 0;
    rst_hif_n = 0;
    rst_cfg_n = 0;
    #(150 + $urandom_range(1000) / 100.0);
    rst_cfg_n = 1;
    #($urandom_range(1000) / 100.0);
    rst_hif_n = 1;
    #($urandom_range(1000) / 100.0);
    rst_core_n = 1;
    wait_credits(2000);
    edges_checked = 1;
  endtask

  function automatic void core_reset_begin();
    board.core_reset();
    transport.reset();
    dma.limit = credits_register;
    dma.reset();
    host.core_reset();
    bad_at_reset = host.bad_accepted;
    exact_completion_count = 0;
    use_core = 0;
    closed_all();
  endfunction

  // Resets fall clear of the ck_hif edges and of the host's drive and sample points just after them,
  // so that whether a transfer took place before the reset is decided.
  task automatic clear_of_hif_edge();
    real phase = $realtime - 0.61;
    phase = phase - 2.0 * $floor(phase / 2.0);
    if (phase < 0.2) #(0.2 - phase);
    else if (phase > 1.9) #(2.2 - phase);
  endtask

  // Asserted at any phase and held for the length given, in ns.
  task automatic core_reset(real length_ns, bit junk = 1);
    clear_of_hif_edge();
    rst_core_n = 0;
    if (show) $display("SHOW %0.3f rst_core_n falls for %0.1f ns", $realtime, length_ns);
    core_reset_begin();
    transport.junk = junk;
    #(length_ns - 0.3);
    transport.junk = 0;
    #0.3;
    rst_core_n = 1;
  endtask

  // Requests still in the crossing FIFO are lost, so the request count is no longer exact.
  task automatic hif_reset(real length_ns);
    clear_of_hif_edge();
    rst_hif_n = 0;
    if (show) $display("SHOW %0.3f rst_hif_n falls for %0.1f ns", $realtime, length_ns);
    host.hif_reset();
    exact_completion_count = 0;
    requests_exact = 0;
    #0.01;
    if (ats_req_valid !== 1'b0 || ats_cpl_ready !== 1'b0)
      error($sformatf("ats_req_valid %b, ats_cpl_ready %b right after rst_hif_n falls", ats_req_valid, ats_cpl_ready));
    #(length_ns - 0.01);
    rst_hif_n = 1;
  endtask

  // The register port reset returns enable to 1 and DMA_CREDITS to 32, and the core keeps its limit.
  task automatic cfg_reset(real length_ns);
    rst_cfg_n = 0;
    credits_register = 32;
    quiesced = 0;
    if (!rst_core_n) dma.limit = 32;
    #(length_ns);
    rst_cfg_n = 1;
  endtask

  localparam real CORE_RESET_NS = 64.0;
  localparam real HIF_RESET_NS = 64.0;
  localparam real CFG_RESET_NS = 100.0;

  // rate changes after quiesce

  task automatic set_rate(bit full);
    logic [31:0] status;
    bit followed = 0;
    quiesce_port();
    either_source = 1;
    write_register(REG_CONTROL, {30'd0, full, 1'b0});
    for (int tries = 0; tries < 40 && !followed; tries++) begin
      read_register(REG_STATUS, status);
      followed = status[1] == full;
    end
    if (!followed) error($sformatf("STATUS.active_rate does not follow CONTROL.rate = %0d", full));
    use_core = full;
    either_source = 0;
    write_register(REG_CONTROL, {30'd0, full, 1'b1});
  endtask

  // Everything drains, enable clears and idle reads 1.
  task automatic quiesce_port();
    wait_idle();
    write_register(REG_CONTROL, {30'd0, use_core, 1'b0});
    wait_idle();
    quiesced = 1;
  endtask

  // Quiesce as software does, seeing only the registers and transport's credits. Descriptors are
  // left in the intake FIFO when transport stops: behind held command credits in the first two
  // rounds, wherever a random stop leaves them in the others. Round 0 first clears enable with the
  // FIFO full, which must hold them there with idle low and no credit returned.
  localparam int QUIESCE_CREDIT_CYCLES = 4000;
  localparam int QUIESCE_IDLE_NS = 4000;

  task automatic case_quiesce_intake();
    logic [31:0] status;
    logic [127:0] stopped[$];
    real idle_ns_max = 0;
    int credit_cycles_max = 0;
    host.latency_min = 2;
    host.latency_max = 40;
    for (int round = 0; round < 6; round++) begin
      bit full = !use_core;
      bit followed = 0;
      longint start;
      real cleared;
      int held_credits;

      // traffic, then transport stops
      random_traffic(400, 0, 8);
      if (round < 2) begin
        dma.hold = 1;
        start = cycle;
        while (!(transport.credits == 0 && dma.available == 0) && cycle - start < 4000) wait_cycles(1);
        wait_cycles(40);
        if (transport.credits != 0) error($sformatf("quiesce round %0d: the intake FIFO did not fill behind held command credits", round));
      end else begin
        wait_cycles($urandom_range(400, 20));
      end
      stopped = transport.queue;
      transport.queue.delete();
      note($sformatf("quiesce round %0d: transport stops holding %0d of %0d credits, %0d descriptors kept back",
                     round, transport.credits, INTAKE_CREDITS, stopped.size()));

      // enable cleared with descriptors in the FIFO
      if (round == 0) begin
        write_register(REG_CONTROL, {30'd0, use_core, 1'b0});
        dma.hold = 0;
        held_credits = transport.credits;
        for (int polls = 0; polls < 40; polls++) begin
          read_register(REG_STATUS, status);
          if (status[0]) error("quiesce: STATUS.idle is 1 with enable cleared and descriptors in the intake FIFO");
        end
        if (transport.credits != held_credits)
          error($sformatf("quiesce: %0d descriptor credits returned with enable cleared", transport.credits - held_credits));
        write_register(REG_CONTROL, {30'd0, use_core, 1'b1});
      end
      dma.hold = 0;

      // every credit back, so the FIFO is empty
      start = cycle;
      while (transport.credits < INTAKE_CREDITS && cycle - start < QUIESCE_CREDIT_CYCLES) wait_cycles(1);
      if (transport.credits < INTAKE_CREDITS)
        error($sformatf("quiesce round %0d: transport holds %0d of %0d credits %0d core cycles after it stopped", round,
                        transport.credits, INTAKE_CREDITS, QUIESCE_CREDIT_CYCLES));
      if (cycle - start > credit_cycles_max) credit_cycles_max = int'(cycle - start);

      // enable cleared, idle within the bound
      write_register(REG_CONTROL, {30'd0, use_core, 1'b0});
      cleared = $realtime;
      status = '0;
      while (!status[0] && $realtime - cleared < QUIESCE_IDLE_NS) read_register(REG_STATUS, status);
      if (!status[0])
        error($sformatf("quiesce round %0d: STATUS.idle stays 0 for %0d ns after enable cleared with the intake FIFO empty (STATUS %h)",
                        round, QUIESCE_IDLE_NS, status));
      if ($realtime - cleared > idle_ns_max) idle_ns_max = $realtime - cleared;
      quiesced = status[0];

      // rate change, then transport restarts
      either_source = 1;
      write_register(REG_CONTROL, {30'd0, full, 1'b0});
      for (int tries = 0; tries < 40 && !followed; tries++) begin
        read_register(REG_STATUS, status);
        followed = status[1] == full;
      end
      if (!followed) error($sformatf("quiesce round %0d: STATUS.active_rate does not follow CONTROL.rate = %0d", round, full));
      use_core = full;
      either_source = 0;
      write_register(REG_CONTROL, {30'd0, full, 1'b1});
      transport.queue = stopped;
      wait_idle();
    end
    note($sformatf("quiesce: credits back within %0d core cycles, idle within %0.0f ns of enable clearing",
                   credit_cycles_max, idle_ns_max));
  endtask

  // descriptors

  int next_seq[128];
  bit generator_open[128];
  longint generator_length[128];
  longint generator_next[128];

  function automatic void closed_all();
    foreach (generator_open[m]) generator_open[m] = 0;
  endfunction

  function automatic void push_open(int msg, longint base, int pasid, longint length, bit hint);
    transport.queue.push_back(open_word(msg, base, pasid, length, hint));
    generator_open[msg] = 1;
    generator_length[msg] = length;
    generator_next[msg] = 0;
  endfunction

  function automatic void push_write(int msg, longint offset, int length);
    transport.queue.push_back(write_word(msg, next_seq[msg], offset, length, $urandom));
    next_seq[msg] = (next_seq[msg] + 1) & 16'h3FFF;
  endfunction

  // Sends one descriptor as soon as the previous one is out, then waits; spacing is in core cycles.
  task automatic send_spaced(int spacing);
    while (transport.queue.size() > 0) wait_cycles(1);
    if (spacing > 1) wait_cycles(spacing - 1);
  endtask

  function automatic int make_pasid(int mode);
    return ((mode & 7) << 16) | ($urandom & 32'h8_FFFF);
  endfunction

  function automatic longint random_base(bit align_2m);
    longint base = {16'd0, 8'($urandom), 24'($urandom)};
    return align_2m ? base & ~64'h1F_FFFF : base & ~64'hFFF;
  endfunction

  // random messages and packets, some faulting, some crossing pages
  // Failing pages go only to every fourth message ID, so that no completion of a reused ID moves
  // such a message to a 2 MB hint; a failed page behind a 2 MB hint has a test of its own.
  function automatic void open_random(int msg);
    int roll = $urandom_range(99);
    int mode = msg % 4 == 3 ? (roll < 70 ? MAP_SOME_FAIL : MAP_ALL_FAIL) : roll < 60 ? MAP_4K : roll < 80 ? MAP_2M : MAP_MIXED;
    longint length = mode == MAP_2M || mode == MAP_MIXED ? 64'(1 + $urandom_range(8)) << 20 : 64'(4096 * (1 + $urandom_range(255)));
    longint base = random_base(0);
    bit hint = $urandom_range(3) == 0;
    if ($urandom_range(3) == 0) base = base | 64'($urandom_range(4095));
    if (mode == MAP_SOME_FAIL || mode == MAP_ALL_FAIL) hint = 0;
    push_open(msg, base, make_pasid(mode), length, hint);
  endfunction

  function automatic void random_traffic(int count, int first_msg, int messages);
    for (int index = 0; index < count; index++) begin
      int roll = $urandom_range(999);
      int msg = first_msg + $urandom_range(messages - 1);
      if (!generator_open[msg] || roll < 15) begin
        open_random(msg);
      end else if (roll < 22) begin
        logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
        word[127:126] = $urandom_range(1) ? 2'b11 : 2'b00;
        transport.queue.push_back(word);
      end else if (roll < 30) begin
        push_write(120 + $urandom_range(7), $urandom_range(1000), 64);
      end else if (roll < 38) begin
        push_write(msg, 0, $urandom_range(1) ? 0 : 4097 + $urandom_range(4000));
      end else if (roll < 46) begin
        push_write(msg, generator_length[msg] - $urandom_range(63), 64 + $urandom_range(64));
      end else begin
        int length = roll < 700 ? 64 + $urandom_range(192) : roll < 900 ? 1 + $urandom_range(1499) : 1 + $urandom_range(4095);
        longint offset = generator_next[msg];
        if ($urandom_range(9) == 0) offset = $urandom_range(32'(generator_length[msg] >> 12)) << 12;
        if ($urandom_range(9) == 0) offset = offset | 64'hF80;
        if (offset + length > generator_length[msg]) offset = 0;
        if (length > generator_length[msg]) length = int'(generator_length[msg]);
        push_write(msg, offset, length);
        generator_next[msg] = offset + length;
      end
    end
  endfunction

  // statistics against the bench's own counts since the last core reset

  bit requests_exact = 1;

  task automatic check_stats(string where);
    logic [31:0] hit, miss, merge, requests, prefetches, cpl_dropped;
    expect_register(REG_STAT_DESC, 32'(board.accepted_count), {where, ": STAT_DESC"});
    expect_register(REG_STAT_CMD, 32'(board.command_count), {where, ": STAT_CMD"});
    expect_register(REG_STAT_FAULT, 32'(board.fault_count), {where, ": STAT_FAULT"});
    expect_register(REG_STAT_DROPPED, 32'(board.reserved_count), {where, ": STAT_DROPPED"});
    if (board.any_fault)
      expect_register(REG_FAULT_LOG, {3'(board.last_fault_code), 8'd0, 7'(board.last_fault_msg), 14'(board.last_fault_seq)},
                      {where, ": FAULT_LOG"});
    read_register(REG_STAT_HIT, hit);
    read_register(REG_STAT_MISS, miss);
    read_register(REG_STAT_MERGE, merge);
    read_register(REG_STAT_ATS_REQ, requests);
    read_register(REG_STAT_PF, prefetches);
    read_register(REG_STAT_CPL_DROPPED, cpl_dropped);
    if (requests_exact && requests != 32'(host.requests_since_core_reset()))
      error($sformatf("%s: STAT_ATS_REQ is %0d, the host took %0d requests", where, requests, host.requests_since_core_reset()));
    if (exact_completion_count && cpl_dropped != 32'(host.bad_accepted - bad_at_reset))
      error($sformatf("%s: STAT_CPL_DROPPED is %0d, the host sent %0d completions to drop", where, cpl_dropped,
                      host.bad_accepted - bad_at_reset));
    if (prefetches > requests) error($sformatf("%s: STAT_PF %0d exceeds STAT_ATS_REQ %0d", where, prefetches, requests));
    if (merge > miss) error($sformatf("%s: STAT_MERGE %0d exceeds STAT_MISS %0d", where, merge, miss));
    if (64'(hit) + 64'(miss) < board.lookups_min)
      error($sformatf("%s: STAT_HIT + STAT_MISS is %0d, fewer than the %0d lookups of the packets translated", where,
                      64'(hit) + 64'(miss), board.lookups_min));
    note($sformatf("%s: %0d descriptors, %0d commands, %0d faults, hit %0d, miss %0d, merge %0d, requests %0d, prefetch %0d, completions dropped %0d",
                   where, board.accepted_count, board.command_count, board.fault_count, hit, miss, merge, requests,
                   prefetches, cpl_dropped));
  endtask

  // workload: sustained hits on 4 KB pages, then 100-byte packets across pages

  task automatic run_workload(bit full);
    logic [31:0] miss_before, miss_after;
    longint offsets[4];
    longint from;
    real throughput;
    string rate = full ? "full" : "reduced";
    if (full) set_rate(1);
    host.latency_min = 8;
    host.latency_max = 24;
    dma.delay_min = 1;
    dma.delay_max = 3;

    for (int msg = 0; msg < 4; msg++) begin
      push_open(msg, random_base(0), make_pasid(MAP_4K), 64'd4 << 20, 0);
      offsets[msg] = 0;
    end
    for (int index = 0; index < 6000; index++) begin
      int msg = $urandom_range(3);
      push_write(msg, offsets[msg], 128);
      offsets[msg] += 128;
    end

    // Prefetches dropped in the cold start come back as demand misses for the first dozen pages.
    while (transport.sent < 2400) wait_cycles(8);
    read_register(REG_STAT_MISS, miss_before);
    from = cycle + 2;
    board.set_window(from, from + 2500);
    board.window_hits_only = 1;
    board.order_check = 1;
    while (cycle < from + 2500) wait_cycles(8);
    read_register(REG_STAT_MISS, miss_after);
    wait_idle();
    board.order_check = 0;
    throughput = 100.0 * board.window_accepted / 2500.0;
    $display("FIGURE hit_throughput_%s_pct %0.2f", rate, throughput);
    note($sformatf("%s rate: %0d of 2500 cycles accepted a descriptor, %0d to %0d cycles in the block",
                   rate, board.window_accepted, board.window_latency_min, board.window_latency_max));

    // Latency as specified: intake FIFO empty, credit free, no replay; one packet at a time on warm pages.
    board.probe = 1;
    for (int index = 0; index < 24; index++) begin
      int msg = index % 4;
      push_write(msg, offsets[msg] - 128 * (1 + index / 4), 128);
      send_spaced(24);
    end
    wait_idle();
    board.probe = 0;
    $display("FIGURE hit_latency_%s_cycles %0d", rate, board.probe_latency_max);
    if (board.probe_latency_max != HIT_LATENCY || board.probe_latency_min != HIT_LATENCY)
      error($sformatf("hit latency at %s rate is %0d to %0d cycles, the specification gives %0d (limit %0d)", rate,
                      board.probe_latency_min, board.probe_latency_max, HIT_LATENCY, HIT_LATENCY_LIMIT));
    if (board.window_accepted < 2400) error($sformatf("the transport was starved in the hit window (%0d)", board.window_accepted));
    if (miss_after != miss_before)
      error($sformatf("STAT_MISS rose by %0d during the hit window, so not every descriptor hit", miss_after - miss_before));

    push_open(4, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
    for (int index = 0; index < 2800; index++) push_write(4, 100 * index, 100);
    while (transport.sent < 6000 + 5 + 600) wait_cycles(8);
    from = cycle + 2;
    board.set_window(from, from + 2000);
    while (cycle < from + 2000) wait_cycles(8);
    wait_idle();
    board.window_hits_only = 0;
    $display("FIGURE crossing_throughput_%s_pct %0.2f", rate, 100.0 * board.window_accepted / 2000.0);
    note($sformatf("%s rate, 100-byte packets: %0d descriptors in 2000 cycles, the specification gives 41 in 42",
                   rate, board.window_accepted));
    check_stats({"workload ", rate});
  endtask

  // merge and prefetch (R1, R2, R12)

  task automatic run_merge();
    int trial = 0;
    int msg;
    host.latency_min = 150;
    host.latency_max = 150;

    // the bench's predictor against the interface's example
    begin
      context_t state = open_context(0, 1, 128 * 4096, 0);
      int pages[5] = '{0, 0, 100, 100, 100};
      longint example[$] = '{0, 1, 2, 100, 101, 102, 103};
      longint asked[$];
      foreach (pages[index]) begin
        longint prefetch;
        if (!(pages[index] inside {asked})) asked.push_back(pages[index]);
        prefetch = predict(state, pages[index] * 4096, 128);
        if (prefetch >= 0) asked.push_back(prefetch);
      end
      if (asked != example) error("the bench's predictor does not give the interface's example");
    end

    // two and three packets on one cold page, 1 to 5 cycles apart
    foreach (spacings[s]) begin
      for (int count = 2; count <= 3; count++) begin
        int pasid = make_pasid(MAP_4K);
        longint base = random_base(0);
        msg = 10 + trial % 20;
        trial++;
        push_open(msg, base, pasid, 64'd64 << 10, 0);
        send_spaced(4);
        board.trace_msg = msg;
        board.trace.delete();
        for (int index = 0; index < count; index++) begin
          push_write(msg, 128 * index, 128);
          send_spaced(spacings[s]);
        end
        wait_idle();
        if (host.requests_for(pasid, base >> 12) != 1)
          error($sformatf("%0d packets %0d cycles apart on one cold page made %0d requests", count, spacings[s],
                          host.requests_for(pasid, base >> 12)));
        for (int index = 1; index < board.trace.size(); index++)
          if (board.trace[index] < board.trace[index - 1])
            error($sformatf("packets parked on one page left out of order (spacing %0d)", spacings[s]));
      end
    end
    board.trace_msg = -1;

    // A second packet on a cold page in each cycle of the first one's round trip, so that one of them
    // meets the completion as it arrives and one meets the entry as it frees.
    host.latency_min = 0;
    host.latency_max = 0;
    for (int delay = 1; delay <= 48; delay++) begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      push_open(41, base, pasid, 4096, 0);
      send_spaced(4);
      push_write(41, 0, 64);
      send_spaced(delay);
      push_write(41, 64, 64);
      wait_idle(4000, 0);
      if (host.requests_for(pasid, base >> 12) > 2)
        error($sformatf("two packets %0d cycles apart on one page made %0d requests", delay, host.requests_for(pasid, base >> 12)));
    end
    host.latency_min = 150;
    host.latency_max = 150;

    // P3: the first write on the message's second page asks for it and prefetches the third
    begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      int first = host.log.size();
      push_open(40, base, pasid, 64'd64 << 10, 0);
      push_write(40, 4096, 64);
      wait_idle();
      if (host.requests_for(pasid, (base >> 12) + 1) != 1 || host.requests_for(pasid, (base >> 12) + 2) != 1
          || host.log.size() - first != 2)
        error($sformatf("first write on the second page: %0d requests for it, %0d for the third page, %0d in all",
                        host.requests_for(pasid, (base >> 12) + 1), host.requests_for(pasid, (base >> 12) + 2),
                        host.log.size() - first));
    end

    // P2: falling and rising offsets of one message, a jump far ahead and the interface's own example,
    // against the reference predictor
    for (int spacing = 1; spacing <= 4; spacing++) begin
      check_predictor("falling offsets", 50 + spacing, '{0, 0, 9, 4, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 0},
                      spacing, 32);
      check_predictor("rising offsets", 70 + spacing, '{0, 1, 2, 3, 5, 8, 8, 9, 13}, spacing, 32);
    end
    check_predictor("a jump of 100 pages", 54, '{0, 100, 100, 100, 100, 100}, 1, 128);
    check_predictor("pages 0, 0, 100, 100, 100", 55, '{0, 0, 100, 100, 100}, 1, 128);
    case_hint_restart();
    case_predictor_skips();
    case_freed_under_replay();
    case_merge_at_completion();
    case_request_batch();
    case_l0_two_mb();

    // One message on 4 KB pages and one 2 MB page. In the second pass each group's first packet is
    // answered alone while every other answer is held, so that no prefetch completion moves the hint;
    // the rest of the group must then hit.
    begin
      int pasid = make_pasid(MAP_MIXED);
      longint base = random_base(1) & ~64'h3F_FFFF;
      logic [31:0] misses_first, misses_last;
      int extra = 0;
      host.latency_min = 10;
      host.latency_max = 30;
      push_open(60, base, pasid, 64'd4 << 20, 0);
      for (int pass = 0; pass < 2; pass++) begin
        for (int group = 0; group < 4; group++) begin
          longint region = (group % 2) ? 64'h20_0000 : 0;
          longint start = region + (group / 2) * 64'h1_0000;
          longint waited = cycle;
          host.hold = pass == 1;
          push_write(60, start, 256);
          while ((transport.queue.size() > 0 || board.outstanding() > 0) && cycle - waited < 2000) begin
            wait_cycles(4);
            host.release_page(pasid, base + start);
          end
          wait_cycles(40);
          read_register(REG_STAT_MISS, misses_first);
          waited = cycle;
          for (int index = 1; index < 16; index++) push_write(60, start + index * 4096 + 256, 256);
          while ((transport.queue.size() > 0 || board.outstanding() > 0) && cycle - waited < 400) wait_cycles(4);
          read_register(REG_STAT_MISS, misses_last);
          if (pass == 1) extra += misses_last - misses_first;
          host.release_all();
          wait_idle();
        end
      end
      note($sformatf("mixed 4 KB and 2 MB pages: %0d of 60 packets missed after the hint was set", extra));
      if (extra > 0) error($sformatf("mixed page sizes: %0d of 60 packets missed once their group's first completion set the hint", extra));
    end

    // Fills keep translations: 1,024 pages, four per set in an empty cache, touched twice, must all hit
    // the second time.
    begin
      logic [31:0] misses_first, misses_last;
      longint base = random_base(0) & ~64'h3F_FFFF;
      host.latency_min = 4;
      host.latency_max = 30;
      wait_idle();
      flush();
      push_open(61, base, make_pasid(MAP_4K), 64'd4 << 20, 0);
      for (int page = 0; page < 1024; page++) push_write(61, page * 4096 + 64, 64);
      wait_idle(100000);
      read_register(REG_STAT_MISS, misses_first);
      for (int page = 0; page < 1024; page++) push_write(61, page * 4096 + 128, 64);
      wait_idle(100000);
      read_register(REG_STAT_MISS, misses_last);
      if (misses_last != misses_first)
        error($sformatf("%0d of 1,024 translated pages, four per cache set, missed when touched again", misses_last - misses_first));
    end
    check_stats("merge");
  endtask

  int spacings[4] = '{1, 2, 3, 5};

  // Packets on the pages given, with every answer held: the requests must be the pages that the
  // reference predictor and the demand misses ask for, each once.
  task automatic check_predictor(string name, int msg, int pages[$], int spacing, int message_pages);
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    context_t state = open_context(base, pasid, message_pages * 4096, 0);
    longint wanted[$];
    longint seen[$];
    int first_request;
    push_open(msg, base, pasid, message_pages * 4096, 0);
    send_spaced(4);
    host.hold = 1;
    first_request = host.log.size();
    foreach (pages[index]) begin
      longint va = base + pages[index] * 4096;
      longint prefetch;
      if (!((va >> 12) inside {wanted})) wanted.push_back(va >> 12);
      prefetch = predict(state, va, 128);
      // Every answer is held, so each wanted page keeps a pending entry, and a prefetch is issued only
      // while more than PREFETCH_RESERVE entries stay free after it (Interface, "Translation and ATS").
      if (prefetch >= 0 && !(prefetch inside {wanted}) && wanted.size() < MERGE_DEPTH - PREFETCH_RESERVE)
        wanted.push_back(prefetch);
      push_write(msg, pages[index] * 4096, 128);
      send_spaced(spacing);
    end
    wait_cycles(400);
    for (int index = first_request; index < host.log.size(); index++) seen.push_back(host.log[index].vpn);
    foreach (wanted[index])
      if (!(wanted[index] inside {seen}))
        error($sformatf("%s %0d cycles apart: page %0d was not requested", name, spacing, wanted[index] - (base >> 12)));
    foreach (seen[index]) begin
      if (!(seen[index] inside {wanted}))
        error($sformatf("%s %0d cycles apart: page %0d requested, the predictor asks for no such page", name, spacing,
                        seen[index] - (base >> 12)));
      for (int other = 0; other < index; other++)
        if (seen[other] == seen[index])
          error($sformatf("%s %0d cycles apart: page %0d requested twice", name, spacing, seen[index] - (base >> 12)));
    end
    note($sformatf("%s %0d cycles apart: %0d requests, the model predicts %0d", name, spacing, seen.size(), wanted.size()));
    host.release_all();
    wait_idle();
  endtask

  // pending table full, parking full, credits held back, opens alone (R4, R5)

  task automatic run_pressure();
    longint warm_base = random_base(0);
    int warm_pasid = make_pasid(MAP_4K);
    longint from;
    host.latency_min = 4;
    host.latency_max = 20;
    set_rate(1);

    // 30 cold pages, then hits at one per cycle
    push_open(0, warm_base, warm_pasid, 64'd16 << 10, 0);
    for (int index = 0; index < 64; index++) push_write(0, (index % 2) * 4096 + (index / 2) * 64, 64);
    wait_idle();
    host.hold = 1;
    for (int msg = 1; msg <= 30; msg++) begin
      push_open(msg, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
      push_write(msg, 64'($urandom_range(255)) << 12, 256);
    end
    while (transport.queue.size() > 0) wait_cycles(4);
    wait_cycles(100);
    for (int index = 0; index < 600; index++) push_write(0, (index % 2) * 4096 + (index % 64) * 64, 64);
    from = cycle + 40;
    board.set_window(from, from + 400);
    board.window_hits_only = 1;
    while (cycle < from + 420) wait_cycles(8);
    board.window_hits_only = 0;
    note($sformatf("pending table full: %0d hits accepted in 400 cycles, latency %0d to %0d", board.window_accepted,
                   board.window_latency_min, board.window_latency_max));
    if (board.window_accepted < 396) error($sformatf("hits were held back behind a full pending table: %0d in 400 cycles", board.window_accepted));
    host.release_all();
    wait_idle();

    // parking full: many packets behind a few cold pages
    begin
      int pasid = make_pasid(MAP_4K);
      longint last_sent;
      longint stalled_at;
      host.hold = 1;
      push_open(2, random_base(0), pasid, 64'd1 << 20, 0);
      for (int index = 0; index < 700; index++) push_write(2, (index % 20) * 4096 + (index / 20) * 64, 64);
      last_sent = transport.sent;
      stalled_at = cycle;
      while (cycle - stalled_at < 300) begin
        wait_cycles(10);
        if (transport.sent != last_sent) begin
          last_sent = transport.sent;
          stalled_at = cycle;
        end
      end
      note($sformatf("parking full: %0d of 700 descriptors admitted before the intake stopped", 700 - transport.queue.size() - transport.credits));
      if (transport.queue.size() == 0) error("700 parked descriptors were taken with no backpressure");
      host.release_all();
      wait_idle();
    end

    case_waiting_order();
    case_replay_reserve();

    // full-rate random stream with command credits held back
    host.latency_min = 2;
    host.latency_max = 60;
    random_traffic(6000, 0, 16);
    fork
      begin
        while (transport.queue.size() > 0) begin
          dma.hold = $urandom_range(2) == 0;
          wait_cycles(50 + $urandom_range(250));
        end
        dma.hold = 0;
      end
    join_none
    wait_idle(200000);
    dma.hold = 0;
    wait_idle();

    // opens alone return their credits
    begin
      longint start = cycle;
      longint sent = transport.sent;
      for (int index = 0; index < 300; index++) push_open($urandom_range(127), random_base(0), make_pasid(MAP_4K), 4096, 0);
      while (transport.queue.size() > 0 && cycle - start < 2000) wait_cycles(1);
      note($sformatf("300 opens alone took %0d cycles", cycle - start));
      if (transport.queue.size() > 0) error("a stream of opens alone stopped: credits did not return");
      if (cycle - start > 360) error($sformatf("300 opens alone took %0d cycles", cycle - start));
      wait_idle();
    end
    check_stats("pressure");
  endtask

  // completions: failed, stale, unknown, duplicated, out of order

  task automatic run_completions();
    host.latency_min = 1;
    host.latency_max = 120;
    host.stale_pct = 25;
    host.duplicate_pct = 25;
    host.ready_pct = 70;
    random_traffic(6000, 0, 24);
    wait_idle(200000);

    // all packets parked behind a failing page leave as faults
    begin
      int pasid = make_pasid(MAP_ALL_FAIL);
      host.latency_min = 200;
      host.latency_max = 200;
      push_open(30, random_base(0), pasid, 64'd64 << 10, 0);
      for (int index = 0; index < 6; index++) push_write(30, index * 100, 100);
      wait_idle();
      for (int index = 0; index < 3; index++) push_write(30, index * 100, 100);
      wait_idle();
    end

    // A failed answer while other packets wait for a free entry: only the failed page's packets fault.
    begin
      int failing = make_pasid(MAP_ALL_FAIL);
      longint failing_base = random_base(0);
      host.hold = 1;
      push_open(32, failing_base, failing, 4096, 0);
      push_write(32, 0, 64);
      for (int msg = 33; msg < 59; msg++) begin
        push_open(msg, random_base(0), make_pasid(MAP_4K), 4096, 0);
        push_write(msg, 64, 64);
      end
      push_open(59, random_base(0), make_pasid(MAP_4K), 64'd64 << 10, 0);
      for (int index = 0; index < 6; index++) push_write(59, 8192 + index * 100, 100);
      while (transport.queue.size() > 0) wait_cycles(4);
      wait_cycles(200);
      host.release_page(failing, failing_base);
      wait_cycles(300);
      host.release_all();
      wait_idle();
    end

    // A failing 4 KB page and a good one behind one 2 MB hint: each packet gets its own page's outcome,
    // because the good packet lies outside the page that the failed completion names.
    begin
      int pasid = make_pasid(MAP_SOME_FAIL);
      longint base = random_base(1);
      int bad = -1;
      int good = -1;
      for (int page = 0; page < 512 && (bad < 0 || good < 0); page++) begin
        bit ok, size;
        longint ppn;
        map.translate(pasid, base + page * 4096, map.epoch_of(pasid), ok, size, ppn);
        if (!ok && bad < 0) bad = page;
        if (ok && good < 0) good = page;
      end
      note($sformatf("failed page %0d and good page %0d behind one 2 MB hint", bad, good));
      host.latency_min = 100;
      host.latency_max = 100;
      push_open(31, base, pasid, 64'd2 << 20, 1);
      push_write(31, bad * 4096, 64);
      push_write(31, good * 4096 + 64, 64);
      wait_idle();
    end

    // a second packet on a failing page in each cycle of the first one's round trip: a lookup that
    // meets the failed entry before it is freed leaves as a fault too
    host.stale_pct = 0;
    host.duplicate_pct = 0;
    host.latency_min = 0;
    host.latency_max = 0;
    for (int delay = 1; delay <= 40; delay++) begin
      int pasid = make_pasid(MAP_ALL_FAIL);
      longint base = random_base(0);
      push_open(47, base, pasid, 4096, 0);
      send_spaced(4);
      push_write(47, 0, 64);
      send_spaced(delay);
      push_write(47, 64, 64);
      wait_idle(4000, 0);
      if (host.page_requests(pasid, base) > 2)
        error($sformatf("two packets %0d cycles apart on a failing page made %0d requests", delay, host.page_requests(pasid, base)));
    end

    case_duplicate_reuse();

    // unknown tags while nothing is pending
    for (int index = 0; index < 12; index++) host.inject(8'($urandom));
    wait_ns(400);
    wait_idle();
    check_stats("completions");
  endtask

  // reopen while packets are parked or waiting (R6)

  task automatic run_reopen();
    int old_pasid, new_pasid;
    longint old_base, new_base;
    host.latency_min = 4;
    host.latency_max = 30;

    // parked behind pending pages
    for (int round = 0; round < 4; round++) begin
      old_pasid = make_pasid(MAP_4K);
      new_pasid = make_pasid(round % 2 ? MAP_2M : MAP_4K);
      old_base = random_base(0);
      new_base = random_base(0);
      host.hold = 1;
      push_open(9, old_base, old_pasid, 64'd1 << 20, 0);
      for (int index = 0; index < 8; index++) push_write(9, (index % 3) * 8192 + index * 64, 64);
      while (transport.queue.size() > 0) wait_cycles(2);
      wait_cycles(round * 7);
      push_open(9, new_base, round == 3 ? old_pasid : new_pasid, 64'd1 << 20, 0);
      for (int index = 0; index < 8; index++) push_write(9, (index % 3) * 8192 + index * 64, 64);
      wait_cycles(60);
      host.release_all();
      wait_idle();
    end

    // waiting for a pending entry: fill the table first
    for (int round = 0; round < 2; round++) begin
      host.hold = 1;
      for (int msg = 20; msg < 46; msg++) begin
        push_open(msg, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
        push_write(msg, 0, 64);
      end
      old_base = random_base(0);
      push_open(9, old_base, make_pasid(MAP_4K), 64'd1 << 20, 0);
      for (int index = 0; index < 6; index++) push_write(9, index * 4096 + 4096 * 40, 64);
      while (transport.queue.size() > 0) wait_cycles(2);
      wait_cycles(20);
      push_open(9, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
      for (int index = 0; index < 6; index++) push_write(9, index * 4096 + 4096 * 40, 64);
      wait_cycles(60);
      host.release_all();
      wait_idle();
    end

    case_open_bypass();

    // an open and a packet of one message back to back, both ways round
    for (int round = 0; round < 20; round++) begin
      push_open(11, random_base(0), make_pasid(MAP_4K), 64'd64 << 10, $urandom_range(1));
      push_write(11, $urandom_range(60000), 64);
      push_open(11, random_base(0), make_pasid(round % 2 ? MAP_MIXED : MAP_4K), 64'd4 << 20, $urandom_range(1));
      push_write(11, $urandom_range(60000), 64);
    end
    wait_idle();

    // random reopens mixed with traffic
    random_traffic(4000, 0, 6);
    wait_idle(100000);
    check_stats("reopen");
  endtask

  // page-crossing packets

  task automatic run_crossing();
    int pasid;
    longint base;
    host.latency_min = 4;
    host.latency_max = 40;

    // 4 KB pages, lengths of 1 to 4096 across the page end
    pasid = make_pasid(MAP_4K);
    push_open(1, random_base(0) | 64'h123, pasid, 64'd1 << 20, 0);
    for (int index = 0; index < 200; index++) begin
      int length = 1 + $urandom_range(4095);
      push_write(1, 64'($urandom_range(200)) * 4096 + 4096 - $urandom_range(length), length);
    end
    wait_idle();

    // 2 MB pages: a 4 KB boundary is no page end, a 2 MB one is
    pasid = make_pasid(MAP_2M);
    base = random_base(1);
    push_open(2, base, pasid, 64'd8 << 20, 1);
    for (int index = 0; index < 100; index++) begin
      int length = 1 + $urandom_range(4095);
      longint end_offset = index % 2 ? 64'($urandom_range(2) + 1) << 21 : 64'($urandom_range(1500) + 1) << 12;
      push_write(2, end_offset - $urandom_range(length), length);
    end
    wait_idle();

    // 2 MB pages behind a 4 KB hint, and 4 KB pages behind a 2 MB hint
    push_open(3, random_base(1), make_pasid(MAP_2M), 64'd4 << 20, 0);
    push_open(4, random_base(0), make_pasid(MAP_4K), 64'd4 << 20, 1);
    for (int index = 0; index < 120; index++) begin
      int msg = 3 + index % 2;
      int length = 1 + $urandom_range(4095);
      push_write(msg, (64'($urandom_range(1000)) << 12) + 4096 - $urandom_range(length), length);
    end
    wait_idle();

    // second page missing: the first page is warmed by a one-page message of the same PASID
    for (int round = 0; round < 8; round++) begin
      pasid = make_pasid(MAP_4K);
      base = random_base(0);
      push_open(5, base, pasid, 4096, 0);
      push_write(5, 0, 64);
      wait_idle();
      push_open(6, base, pasid, 64'd1 << 20, 0);
      push_write(6, 4096 - 32 - round, 100);
      wait_idle();
    end

    // second page or first page failing
    pasid = make_pasid(MAP_SOME_FAIL);
    base = random_base(0);
    push_open(7, base, pasid, 64'd4 << 20, 0);
    for (int page = 0, found = 0; page < 1000 && found < 12; page++) begin
      bit ok_first, ok_second, size;
      longint ppn;
      map.translate(pasid, base + page * 4096, map.epoch_of(pasid), ok_first, size, ppn);
      map.translate(pasid, base + page * 4096 + 4096, map.epoch_of(pasid), ok_second, size, ppn);
      if (ok_first != ok_second) begin
        push_write(7, page * 4096 + 4096 - 50, 120);
        found++;
      end
    end
    wait_idle();

    // across the end of a 2 MB page into 4 KB pages and back
    pasid = make_pasid(MAP_MIXED);
    base = random_base(1) & ~64'h3F_FFFF;
    push_open(8, base, pasid, 64'd8 << 20, 1);
    for (int index = 0; index < 60; index++) begin
      int length = 100 + $urandom_range(3000);
      push_write(8, (64'(1 + $urandom_range(2)) << 21) - $urandom_range(length - 1) - 1, length);
    end
    wait_idle();
    check_stats("crossing");
  endtask

  // core reset alone, in mid-traffic, with late completions

  task automatic run_reset_core();
    logic [31:0] data;
    host.latency_min = 2;
    host.latency_max = 80;

    // mid-traffic at both rates, from a random state
    for (int round = 0; round < 4; round++) begin
      bit full = round % 2;
      longint released;
      if (full) set_rate(1);
      random_traffic(800, 0, 12);
      wait_cycles(100 + $urandom_range(500));
      #($urandom_range(999) / 1000.0);
      core_reset(CORE_RESET_NS);
      released = cycle;
      random_traffic(200, 0, 12);
      wait_credits(2000);
      note($sformatf("core reset: first descriptor credit %0d core cycles after release",
                     transport.first_credit_cycle - released));
      wait_idle(100000);
      expect_register(REG_CONTROL, 32'h1, "CONTROL after a core reset");
      expect_register(REG_STATUS, 32'h1, "STATUS after a core reset");
      check_stats("after a core reset");
    end

    // across a register access into the core domain
    for (int step = 0; step < 16; step++) begin
      bit ok;
      fork
        regs.access(0, REG_STAT_DESC, 0, data, ok);
        begin
          @(posedge ck_cfg);
          #(1 + step * 10.0 + $urandom_range(999) / 100.0);
          core_reset(CORE_RESET_NS, 0);
        end
      join
      if (!ok) error("a register access was lost to a core reset");
      wait_credits(2000);
      expect_register(REG_ID, ID_VALUE, "ID after a core reset");
      expect_register(REG_STAT_DESC, 32'd0, "STAT_DESC after a core reset");
    end

    // across a completion crossing into the core, old answers drained
    for (int step = 0; step < 24; step++) begin
      int pasid = make_pasid(MAP_4K);
      longint start;
      host.latency_min = 0;
      host.latency_max = 0;
      push_open(3, random_base(0), pasid, 64'd1 << 20, 0);
      push_write(3, 0, 64);
      start = host.log.size();
      while (host.log.size() == start) #1;
      #(step * 1.0 + $urandom_range(99) / 100.0);
      core_reset(CORE_RESET_NS, 0);
      wait_credits(2000);
      push_open(3, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
      push_write(3, 0, 64);
      wait_idle();
    end

    // late completions after a core reset: requests wait until the old ones are answered
    begin
      int old_pasid = make_pasid(MAP_4K);
      host.latency_min = 3000;
      host.latency_max = 3500;
      push_open(4, random_base(0), old_pasid, 64'd1 << 20, 0);
      for (int index = 0; index < 10; index++) push_write(4, index * 8192, 64);
      while (transport.queue.size() > 0) wait_cycles(4);
      wait_cycles(300);
      core_reset(CORE_RESET_NS);
      wait_credits(2000);
      host.latency_min = 5;
      host.latency_max = 30;
      for (int msg = 0; msg < 8; msg++) begin
        push_open(msg, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
        for (int index = 0; index < 12; index++) push_write(msg, index * 4096, 64);
      end
      wait_idle(200000);
      if (host.core_pending != 0) error("requests from before the core reset are still unanswered");
    end

    case_core_drain();

    // all three resets together
    random_traffic(300, 0, 10);
    wait_cycles(200);
    fork
      core_reset(CORE_RESET_NS);
      hif_reset(HIF_RESET_NS);
      cfg_reset(CFG_RESET_NS);
    join
    wait_credits(2000);
    random_traffic(300, 0, 10);
    wait_idle(100000);
    check_stats("after all three resets");
  endtask

  // ATS interface reset alone (R9)

  task automatic run_reset_hif();
    host.latency_min = 2;
    host.latency_max = 60;
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        core_running = 1;
        wait_ns(50);
        set_rate(1);
      end
      random_traffic(1000, 0, 16);
      wait_cycles(200 + $urandom_range(400));
      #($urandom_range(999) / 1000.0);
      hif_reset(HIF_RESET_NS);
      wait_idle(100000);
    end

    // in each cycle of a request and its completion crossing
    host.latency_min = 0;
    host.latency_max = 0;
    for (int full = 0; full < 2; full++) begin
      set_rate(full);
      for (int step = 0; step < 32; step++) begin
        longint start = transport.sent;
        push_open(5, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
        push_write(5, 0, 64);
        while (transport.sent < start + 2) #0.5;
        #(step * 1.0 + $urandom_range(99) / 100.0);
        hif_reset(HIF_RESET_NS);
        wait_idle();
      end
    end
    check_stats("after ATS resets");
    case_hif_drain();
  endtask

  // register port reset alone, at both rates (R7)

  task automatic run_reset_cfg();
    logic [31:0] data;
    bit ok;
    host.latency_min = 2;
    host.latency_max = 40;
    for (int full = 0; full < 2; full++) begin
      set_rate(full);
      random_traffic(3000, 0, 16);
      for (int round = 0; round < 3; round++) begin
        fork
          begin
            logic [31:0] ignored;
            bit abandoned;
            regs.access(0, REG_STAT_CMD, 0, ignored, abandoned);
          end
          begin
            wait_ns(20 + $urandom_range(150));
            #($urandom_range(999) / 100.0);
            cfg_reset(CFG_RESET_NS);
          end
        join
        regs.access(0, REG_ID, 0, data, ok, 1);
        if (!ok || data !== ID_VALUE) error($sformatf("first access after a register port reset read %h", data));
        expect_register(REG_CONTROL, {30'd0, full[0], 1'b1}, "CONTROL after a register port reset");
        read_register(REG_STATUS, data);
        if (data[1] != full[0]) error("a register port reset changed the rate");
        wait_cycles(300);
      end
      wait_idle(100000);
      check_stats("after register port resets");
    end

    // in each ck_cfg cycle of an access into the core domain
    for (int step = 0; step < 20; step++) begin
      fork
        begin
          logic [31:0] ignored;
          bit abandoned;
          regs.access(step % 2, step % 2 ? REG_DMA_CREDITS : REG_STAT_DESC, 32, ignored, abandoned);
        end
        begin
          @(posedge ck_cfg);
          #(1 + step * 10.0 + $urandom_range(999) / 100.0);
          cfg_reset(CFG_RESET_NS);
        end
      join
      regs.access(0, REG_STAT_DESC, 0, data, ok, 1);
      if (!ok || data !== 32'(board.accepted_count))
        error($sformatf("first access after a register port reset: STAT_DESC %h, expected %h", data, board.accepted_count));
      push_write(0, 0, 64);
      wait_idle();
    end
    check_stats("after the register port sweep");

    case_credit_limit();
    case_test_mode_reset();
    random_traffic(300, 0, 8);
    wait_idle();
    check_stats("after test mode");
  endtask

  // Command limit across register port resets and DMA_CREDITS writes, with a DMA engine that buffers
  // 12 commands. Rounds 0 and 2 reset the port under traffic, rounds 1 and 3 while it is quiesced.
  // Round 2 then quiesces without writing DMA_CREDITS again, so the core takes the 32 of the reset.
  localparam int DMA_BUFFER = 12;
  longint stream_next[4];

  function automatic void push_stream(int count);
    for (int index = 0; index < count; index++) begin
      int slot = $urandom_range(3);
      push_write(40 + slot, stream_next[slot], 128);
      stream_next[slot] += 128;
    end
  endfunction

  // Transport has stopped; every descriptor credit comes back once the intake FIFO is empty.
  task automatic wait_all_credits(string what);
    longint start = cycle;
    while (transport.credits < INTAKE_CREDITS && cycle - start < 4000) wait_cycles(1);
    if (transport.credits < INTAKE_CREDITS)
      error($sformatf("%s: transport holds %0d of %0d descriptor credits 4000 core cycles after it stopped", what,
                      transport.credits, INTAKE_CREDITS));
  endtask

  task automatic wait_held(int count, string what);
    longint start = cycle;
    while (dma.due.size() < count && cycle - start < 4000) wait_cycles(1);
    if (dma.due.size() < count)
      error($sformatf("%s: the DMA engine never held %0d commands (%0d)", what, count, dma.due.size()));
  endtask

  // as software does after a register port reset
  task automatic restore_credits(int count);
    quiesce_port();
    write_register(REG_DMA_CREDITS, 32'(count));
    expect_register(REG_DMA_CREDITS, 32'(count), "DMA_CREDITS written again");
    write_register(REG_CONTROL, {30'd0, use_core, 1'b1});
  endtask

  task automatic case_credit_limit();
    host.latency_min = 20;
    host.latency_max = 120;
    for (int slot = 0; slot < 4; slot++) begin
      push_open(40 + slot, random_base(0), make_pasid(MAP_4K), 64'd4 << 20, 0);
      stream_next[slot] = 0;
    end
    restore_credits(DMA_BUFFER);
    dma.buffer = DMA_BUFFER;
    dma.delay_min = 16;
    dma.delay_max = 40;

    for (int round = 0; round < 4; round++) begin
      bit full = round >= 2;
      bit quiet = round % 2;
      longint returned;
      string what = $sformatf("credit limit round %0d", round);
      if (full != use_core) set_rate(full);
      if (quiet) quiesce_port();

      // traffic that keeps the engine full, with misses parked behind it
      if (!quiet) begin
        random_traffic(150, 0, 12);
        push_stream(700);
        wait_held(DMA_BUFFER, what);
        wait_cycles($urandom_range(200, 20));
      end

      // register port reset at its minimum length, at any phase
      #($urandom_range(999) / 100.0);
      cfg_reset(CFG_RESET_NS);
      returned = transport.returned;
      dma.held_max = 0;
      expect_register(REG_DMA_CREDITS, 32'd32, {what, ": DMA_CREDITS after a register port reset"});
      expect_register(REG_CONTROL, {30'd0, full, 1'b1}, {what, ": CONTROL after a register port reset"});
      if (quiet) begin
        random_traffic(150, 0, 12);
        push_stream(700);
      end
      wait_held(DMA_BUFFER, what);
      wait_cycles(400);
      if (transport.returned == returned)
        error($sformatf("%s: no descriptor credit came back after the register port reset, so admission stopped", what));
      note($sformatf("%s: %0d commands outstanding at most in the 400 cycles after the reset, DMA_CREDITS at %0d before it",
                     what, dma.held_max, DMA_BUFFER));

      // the next quiesce takes the register, 32 unless software writes it again
      if (round == 2) begin
        dma.buffer = 32;
        quiesce_port();
        write_register(REG_CONTROL, {30'd0, use_core, 1'b1});
        dma.held_max = 0;
        push_stream(300);
        wait_idle();
        if (dma.held_max != 32)
          error($sformatf("%s: after the next quiesce the core kept %0d commands outstanding, not the 32 of DMA_CREDITS",
                          what, dma.held_max));
        dma.buffer = DMA_BUFFER;
      end
      restore_credits(DMA_BUFFER);
    end

    // a DMA_CREDITS write while enabled waits for the next quiesce
    push_stream(800);
    wait_held(DMA_BUFFER, "DMA_CREDITS written while enabled");
    write_register(REG_DMA_CREDITS, 32'd4);
    expect_register(REG_DMA_CREDITS, 32'd4, "DMA_CREDITS written while enabled");
    dma.held_max = 0;
    wait_cycles(400);
    if (transport.queue.size() == 0) error("DMA_CREDITS written while enabled: transport ran dry");
    if (dma.held_max <= 4)
      error($sformatf("a DMA_CREDITS write of 4 while enabled changed the limit in use before the next quiesce (at most %0d outstanding)",
                      dma.held_max));
    note($sformatf("DMA_CREDITS 4 written while enabled: %0d commands outstanding before the next quiesce", dma.held_max));
    quiesce_port();
    write_register(REG_CONTROL, {30'd0, use_core, 1'b1});
    dma.buffer = 4;
    dma.held_max = 0;
    push_stream(300);
    wait_idle();
    if (dma.held_max != 4)
      error($sformatf("after the quiesce the limit of 4 kept %0d commands outstanding", dma.held_max));

    restore_credits(32);
    dma.buffer = 0;
    dma.delay_min = 1;
    dma.delay_max = 4;
    check_stats("command limit");
  endtask

  // In test mode every domain runs on ck_tst and each reset port reaches its logic directly, so an
  // access that waits at the release of rst_cfg_n is acknowledged on the first ck_tst edge.
  task automatic case_test_mode_reset();
    logic [31:0] data;
    bit ok;
    realtime released;
    wait_idle();
    @(negedge ck_cfg);
    tst_follows_cfg = 1;
    #1;
    tst_mode = 1;
    wait_ns(50);
    @(posedge ck_cfg);
    #4;
    rst_cfg_n = 0;
    credits_register = 32;
    quiesced = 0;
    wait_ns(CFG_RESET_NS);
    rst_cfg_n = 1;
    released = $realtime;
    regs.access(0, REG_ID, 0, data, ok, 1);
    if (!ok || data !== ID_VALUE) error($sformatf("test mode: first access after rst_cfg_n read %h", data));
    if ($realtime - released > 10.0)
      error($sformatf("test mode: access acknowledged %0.1f ns after rst_cfg_n rose, after more than one ck_tst edge",
                      $realtime - released));
    expect_register(REG_STAT_DESC, 32'(board.accepted_count), "STAT_DESC in test mode");

    // back to functional operation
    @(negedge ck_cfg);
    #1;
    tst_mode = 0;
    wait_ns(50);
    tst_follows_cfg = 0;
    expect_register(REG_CONTROL, {30'd0, use_core, 1'b1}, "CONTROL after test mode");
  endtask

  // clock switch after quiesce, ck_core stopped as on the 400G part (R7)

  task automatic run_clock();
    logic [31:0] data;
    host.latency_min = 2;
    host.latency_max = 40;
    random_traffic(600, 0, 8);
    wait_idle();
    expect_register(REG_STATUS, 32'h1, "STATUS on ck_eco with ck_core stopped");
    check_stats("ck_core stopped");

    core_running = 1;
    wait_ns(50);
    for (int round = 0; round < 6; round++) begin
      wait_ns($urandom_range(37));
      set_rate(round % 2 == 0);
      read_register(REG_STATUS, data);
      if (data[1] != (round % 2 == 0)) error("STATUS.active_rate does not match the rate set");
      random_traffic(600, 0, 8);
      wait_idle();
    end
    check_stats("after rate changes");
    case_rate_racing();
    case_quiesce_intake();
    check_stats("after quiesce with the intake FIFO full");
    case_stopped_source();

    // a core reset at full rate comes back on ck_eco, which keeps running when ck_core stops
    set_rate(1);
    random_traffic(600, 0, 8);
    wait_cycles(150);
    core_reset(CORE_RESET_NS);
    wait_credits(2000);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a core reset at full rate");
    core_running = 0;
    random_traffic(600, 0, 8);
    wait_idle();
    read_register(REG_STATUS, data);
    if (data[1] != 0) error("core domain not on ck_eco after a core reset");

    // reset with ck_core stopped
    core_reset(CORE_RESET_NS);
    wait_credits(2000);
    random_traffic(200, 0, 8);
    wait_idle();
    check_stats("core reset with ck_core stopped");
  endtask

  // Rate writes racing traffic, six each way. Each round parks its packets behind held answers and
  // releases them around the rate write, so completions cross, parked packets replay and commands
  // leave while the switch hands over. The bench does not see the switch output, so from just before
  // the write until STATUS.active_rate follows, transport sends nothing, the DMA engine returns no
  // credit and commands are taken on any change of the DMA port.
  task automatic case_rate_racing();
    logic [31:0] status;
    int window_commands = 0;
    int window_completions = 0;
    int racing_parked = 0;
    host.latency_min = 2;
    host.latency_max = 30;
    for (int round = 0; round < 12; round++) begin
      bit full = !use_core;
      bit followed = 0;
      longint commands, completions, credits;

      // packets parked behind held answers, transport stopped with its credits back
      host.hold = 1;
      random_traffic(150, 0, 16);
      while (transport.queue.size() > 0) wait_cycles(4);
      wait_all_credits($sformatf("rate race %0d", round));
      racing_parked += board.outstanding();

      // a new phase of ck_core against ck_eco while ck_eco drives the core
      if (full) begin
        core_running = 0;
        #($urandom_range(2000) / 1000.0);
        core_running = 1;
      end
      wait_cycles(1);

      either_source = 1;
      dma.unclocked = 1;
      dma.hold = 1;
      commands = dma.received;
      completions = host.beats_accepted;
      credits = credit_rises;
      fork
        begin
          wait_ns($urandom_range(60));
          host.release_all();
        end
      join_none
      #($urandom_range(3000) / 100.0);
      write_register(REG_CONTROL, {30'd0, full, 1'b1});
      for (int tries = 0; tries < 40 && !followed; tries++) begin
        read_register(REG_STATUS, status);
        followed = status[1] == full;
      end
      if (!followed) error($sformatf("rate race %0d: STATUS.active_rate does not follow CONTROL.rate = %0d", round, full));

      // active_rate falls before ck_eco starts, so the bench waits out the rest of a handover
      wait_ns(20);
      use_core = full;
      wait_cycles(2);
      either_source = 0;
      dma.unclocked = 0;
      dma.hold = 0;
      if (credit_rises != credits)
        error($sformatf("rate race %0d: a descriptor credit returned with the intake FIFO empty", round));
      window_commands += int'(dma.received - commands);
      window_completions += host.beats_accepted - int'(completions);
      host.release_all();
      wait_idle(100000);
    end
    if (window_commands == 0 || window_completions == 0)
      error($sformatf("rate races: %0d commands and %0d completions during the handovers, so nothing raced",
                      window_commands, window_completions));
    note($sformatf("rate races: 12 writes with %0d packets parked in all, %0d commands and %0d completions between write and active_rate",
                   racing_parked, window_commands, window_completions));
    check_stats("after rate writes racing traffic");
  endtask

  // STATUS.active_rate and core register accesses while the selected source is stopped
  task automatic poll_active_rate(bit value, string what);
    logic [31:0] status;
    bit followed = 0;
    for (int tries = 0; tries < 40 && !followed; tries++) begin
      read_register(REG_STATUS, status);
      followed = status[1] == value;
    end
    if (!followed) error($sformatf("%s: STATUS.active_rate does not come to %0d", what, value));
  endtask

  task automatic expect_no_clock(bit active_rate, string what);
    logic [31:0] status;
    for (int polls = 0; polls < 8; polls++) begin
      read_register(REG_STATUS, status);
      if (status[1] != active_rate) error($sformatf("%s: STATUS.active_rate reads %0d", what, status[1]));
      if (!status[0]) error($sformatf("%s: STATUS.idle does not hold its last value of 1", what));
    end
  endtask

  task automatic case_stopped_source();
    logic [31:0] data;
    bit ok;
    bit acknowledged;
    if (use_core) set_rate(0);
    quiesce_port();
    either_source = 1;

    // rate 1 with ck_core stopped: the core domain has no clock until ck_core runs
    core_running = 0;
    wait_ns(20);
    write_register(REG_CONTROL, 32'h2);
    expect_no_clock(0, "rate 1 with ck_core stopped");
    acknowledged = 0;
    fork
      begin
        regs.access(0, REG_STAT_DESC, 0, data, ok);
        acknowledged = 1;
      end
      begin
        wait_ns(200);
        if (acknowledged) error("a core register access is acknowledged while the core domain has no clock");
        core_running = 1;
      end
    join
    if (!ok || data !== 32'(board.accepted_count))
      error($sformatf("core register access across the start of ck_core: ok %0d, STAT_DESC %h", ok, data));
    poll_active_rate(1, "ck_core started with rate at 1");

    // ck_core stops while it drives the core: active_rate stays 1 and rate 0 waits for ck_core
    wait_ns(20);
    core_running = 0;
    wait_ns(20);
    write_register(REG_CONTROL, 32'h0);
    expect_no_clock(1, "ck_core stopped while it drives the core, rate written to 0");
    core_running = 1;
    poll_active_rate(0, "ck_core running again with rate at 0");

    // rate 1 with ck_core stopped, then back to 0: ck_eco takes the core domain again
    wait_ns(20);
    core_running = 0;
    write_register(REG_CONTROL, 32'h2);
    expect_no_clock(0, "rate 1 with ck_core stopped, before rate returns to 0");
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_STAT_DESC, 32'(board.accepted_count), "core register once rate is back at 0 with ck_core stopped");
    wait_ns(20);
    use_core = 0;
    either_source = 0;
    write_register(REG_CONTROL, 32'h1);
    random_traffic(200, 0, 8);
    wait_idle();
    core_running = 1;
    wait_ns(20);

    // active_rate reads 0 from the assertion of rst_core_n on
    set_rate(1);
    rst_core_n = 0;
    core_reset_begin();
    wait_ns(80);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b0 || data[3] !== 1'b1)
      error($sformatf("STATUS is %h during a core reset at full rate, not active_rate 0 with core_in_reset", data));
    rst_core_n = 1;
    wait_credits(2000);
  endtask

  // registers, flush and statistics

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h0FC, 12'h800, 12'hFFC, 12'h006};
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h1, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h1, "STATUS reset value");
    expect_register(REG_DMA_CREDITS, 32'd32, "DMA_CREDITS reset value");
    for (logic [11:0] address = REG_STAT_DESC; address <= REG_FAULT_LOG; address += 4)
      expect_register(address, 32'd0, "statistics reset value");

    // read-only registers ignore writes, unmapped addresses read 0
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_STAT_DESC, 32'h1234);
    expect_register(REG_STAT_DESC, 32'd0, "STAT_DESC after a write");
    write_register(REG_STATUS, 32'hF);
    expect_register(REG_STATUS, 32'h1, "STATUS after a write");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'd0, "unmapped address");
    end
    expect_register(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");
    expect_register(REG_DMA_CREDITS, 32'd32, "DMA_CREDITS after unmapped writes");

    // enable holds descriptors in the intake
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL with enable cleared");
    begin
      longint commands = board.command_count;
      push_open(0, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
      for (int index = 0; index < 20; index++) push_write(0, index * 64, 64);
      wait_cycles(600);
      if (board.command_count != commands) error("commands left while enable was 0");
      read_register(REG_STATUS, data);
      if (data[0]) error("STATUS.idle is 1 with descriptors held in the intake");
      write_register(REG_CONTROL, 32'h1);
      wait_idle();
    end

    // command credits from DMA_CREDITS, written while the port is quiesced
    quiesce_port();
    write_register(REG_DMA_CREDITS, 32'd4);
    expect_register(REG_DMA_CREDITS, 32'd4, "DMA_CREDITS written");
    write_register(REG_CONTROL, 32'h1);
    dma.delay_min = 20;
    dma.delay_max = 40;
    dma.outstanding_max = 0;
    for (int index = 0; index < 60; index++) push_write(0, index * 64, 64);
    wait_idle();
    if (dma.outstanding_max != 4) error($sformatf("with 4 command credits the block kept %0d commands outstanding", dma.outstanding_max));
    quiesce_port();
    write_register(REG_DMA_CREDITS, 32'd32);
    write_register(REG_CONTROL, 32'h1);
    dma.delay_min = 1;
    dma.delay_max = 4;

    // statistics after known traffic
    host.latency_min = 2;
    host.latency_max = 50;
    random_traffic(2000, 0, 10);
    wait_idle();
    check_stats("registers");

    // flush: a remapped page is not used once flush_busy reads 0
    begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      push_open(20, base, pasid, 64'd1 << 20, 0);
      for (int index = 0; index < 40; index++) push_write(20, (index % 8) * 4096 + index * 8, 64);
      wait_idle();
      board.remap_begin(pasid);
      flush();
      board.remap_end(pasid);
      for (int index = 0; index < 40; index++) push_write(20, (index % 8) * 4096 + index * 8, 64);
      wait_idle();

      // flush racing traffic on the remapped pages
      for (int index = 0; index < 300; index++) push_write(20, (index % 16) * 4096 + index * 8, 64);
      wait_cycles(100);
      board.remap_begin(pasid);
      flush();
      board.remap_end(pasid);
      for (int index = 0; index < 100; index++) push_write(20, (index % 16) * 4096 + index * 8, 64);
      wait_idle();

      // flush racing a completion of the old frame
      host.hold = 1;
      push_write(20, 64'd200 << 12, 64);
      while (transport.queue.size() > 0) wait_cycles(2);
      wait_cycles(200);
      board.remap_begin(pasid);
      write_register(REG_COMMAND, 32'h1);
      exact_completion_count = 0;
      host.release_all();
      flush_wait();
      board.remap_end(pasid);
      push_write(20, 64'd200 << 12, 64);
      wait_idle();

      // the old frame's answer released in each stretch of a running flush
      for (int step = 0; step < 16; step++) begin
        longint page = 300 + step;
        host.hold = 1;
        push_write(20, page << 12, 64);
        while (transport.queue.size() > 0) wait_cycles(2);
        wait_cycles(100);
        board.remap_begin(pasid);
        exact_completion_count = 0;
        write_register(REG_COMMAND, 32'h1);
        wait_ns(step * 40.0 + $urandom_range(39));
        host.release_all();
        flush_wait();
        board.remap_end(pasid);
        push_write(20, (page << 12) + 512, 64);
        wait_idle();
      end

      // two flushes back to back merge
      write_register(REG_COMMAND, 32'h1);
      write_register(REG_COMMAND, 32'h1);
      flush_wait();
      for (int index = 0; index < 20; index++) push_write(20, (index % 8) * 4096, 64);
      wait_idle();
    end
    check_stats("flush");
    case_flush_marked();
    case_flush_replays();

    // core_in_reset reads 1 and core registers read 0 during a long core reset
    rst_core_n = 0;
    core_reset_begin();
    wait_ns(300);
    read_register(REG_STATUS, data);
    if (data[3] !== 1'b1) error($sformatf("STATUS.core_in_reset is 0 during a core reset (STATUS %h)", data));
    expect_register(REG_STAT_CMD, 32'd0, "STAT_CMD during a core reset");
    expect_register(REG_ID, ID_VALUE, "ID during a core reset");
    rst_core_n = 1;
    wait_credits(2000);
    read_register(REG_STATUS, data);
    if (data[3] !== 1'b0) error($sformatf("STATUS.core_in_reset stays 1 after the core reset (STATUS %h)", data));
  endtask

  task automatic flush();
    write_register(REG_COMMAND, 32'h1);
    flush_wait();
  endtask

  task automatic flush_wait();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[2]) return;
    end
    error("STATUS.flush_busy stays 1");
  endtask

  // directed cases from the protocol models' counterexamples

  task automatic wait_request(int pasid, longint va, int count, string what, int limit = 4000);
    longint start = cycle;
    while (host.page_requests(pasid, va) < count && cycle - start < limit) wait_cycles(2);
    if (host.page_requests(pasid, va) < count)
      error($sformatf("%s: %0d of %0d requests for vpn %h within %0d cycles", what, host.page_requests(pasid, va),
                      count, va >> 12, limit));
  endtask

  // no answer, copy or stale tag left to deliver
  task automatic wait_host_quiet(int limit = 4000);
    longint start = cycle;
    while (host.queue.size() > 0 && cycle - start < limit) wait_cycles(4);
    wait_cycles(20);
  endtask

  task automatic wait_unanswered(int count, string what, int limit = 4000);
    longint start = cycle;
    while (host.unanswered < count && cycle - start < limit) wait_cycles(2);
    if (host.unanswered < count) error($sformatf("%s: %0d of %0d requests taken", what, host.unanswered, count));
  endtask

  // The nth request for a page must be a resend: same entry, next generation.
  function automatic void expect_resend(int pasid, longint va, int nth, string what);
    int earlier = host.request_of(pasid, va, nth - 1);
    int later = host.request_of(pasid, va, nth);
    if (earlier < 0 || later < 0) return;
    if (host.log[later].tag[7:3] != host.log[earlier].tag[7:3] || host.log[later].tag[2:0] != host.log[earlier].tag[2:0] + 3'd1)
      error($sformatf("%s: page requested again with tag %h after tag %h, not the same entry at its next generation", what,
                      host.log[later].tag, host.log[earlier].tag));
  endfunction

  // Faults and replays leave the predictor alone: a bad length and an out-of-bounds write between good
  // ones, then the replays of three packets parked on one page, with answers held.
  task automatic case_predictor_skips();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    longint wanted[$] = '{0, 1, 2, 20, 21, 22, 23, 24};
    longint seen[$];
    int first;
    push_open(58, base, pasid, 64'd32 << 12, 0);
    send_spaced(4);
    host.hold = 1;
    first = host.log.size();
    push_write(58, 0, 128);
    send_spaced(3);
    push_write(58, 20 * 4096, 0);
    send_spaced(3);
    push_write(58, 31 * 4096 + 100, 4000);
    send_spaced(3);
    push_write(58, 4096, 128);
    send_spaced(3);
    for (int index = 0; index < 3; index++) begin
      push_write(58, 20 * 4096 + index * 128, 128);
      send_spaced(3);
    end
    wait_cycles(100);
    host.release_page(pasid, base + 20 * 4096);
    wait_cycles(200);
    push_write(58, 256, 128);
    wait_cycles(200);
    for (int index = first; index < host.log.size(); index++) seen.push_back(host.log[index].vpn - (base >> 12));
    if (seen.size() != wanted.size()) error($sformatf("faults and replays: %0d requests, expected %0d", seen.size(), wanted.size()));
    foreach (seen[index])
      if (!(seen[index] inside {wanted}))
        error($sformatf("faults and replays: page %0d requested, which no packet outside a fault or replay asks for", seen[index]));
    host.release_all();
    wait_idle();
  endtask

  // M1: a lone parked packet replays while the next miss may take its entry
  task automatic case_freed_under_replay();
    host.latency_min = 0;
    host.latency_max = 2;
    for (int delay = 0; delay <= 24; delay++) begin
      int pasid_a = make_pasid(MAP_4K);
      int pasid_b = make_pasid(MAP_4K);
      longint base_a = random_base(0);
      longint base_b = random_base(0);
      int beats;
      longint start;
      push_open(42, base_a, pasid_a, 4096, 0);
      push_open(43, base_b, pasid_b, 4096, 0);
      send_spaced(4);
      host.hold_page(pasid_a, base_a);
      push_write(42, 64, 64);
      wait_request(pasid_a, base_a, 1, "M1");
      wait_cycles(20);
      beats = host.beats_accepted;
      host.release_page(pasid_a, base_a);
      start = cycle;
      while (host.beats_accepted == beats && cycle - start < 200) wait_cycles(1);
      if (delay > 0) wait_cycles(delay);
      push_write(43, 128, 64);
      wait_idle(4000, 0);
    end
  endtask

  // M2: a younger miss on the page of a waiting packet, as an entry frees
  task automatic case_waiting_order();
    int held_pasid[$];
    longint held_base[$];
    int held_msg[$];
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    host.hold = 1;
    for (int index = 0; index < MERGE_DEPTH; index++) begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      push_open(64 + index, base, pasid, 4096, 0);
      push_write(64 + index, 0, 64);
      held_pasid.push_back(pasid);
      held_base.push_back(base);
      held_msg.push_back(64 + index);
    end
    wait_unanswered(MERGE_DEPTH, "M2 table fill");
    for (int delay = 0; delay <= 40; delay++) begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      int msg = held_msg.pop_front();
      longint start;
      push_open(100, base, pasid, 4096, 0);
      send_spaced(2);
      board.trace_msg = 100;
      board.trace.delete();
      push_write(100, 0, 64);
      send_spaced(40);
      host.release_page(held_pasid.pop_front(), held_base.pop_front());
      if (delay > 0) wait_cycles(delay);
      push_write(100, 128, 64);
      wait_request(pasid, base, 1, "M2");
      wait_cycles(100);
      if (host.page_requests(pasid, base) != 1)
        error($sformatf("M2, younger miss %0d cycles after the release: the page was requested %0d times", delay,
                        host.page_requests(pasid, base)));
      host.release_page(pasid, base);
      start = cycle;
      while (board.trace.size() < 2 && cycle - start < 2000) wait_cycles(4);
      if (board.trace.size() != 2)
        error($sformatf("M2, younger miss %0d cycles after the release: %0d of 2 packets left", delay, board.trace.size()));
      else if (board.trace[0] > board.trace[1])
        error($sformatf("M2, younger miss %0d cycles after the release: seq %0d left before the waiting seq %0d", delay,
                        board.trace[0], board.trace[1]));

      // refill the table on the freed message ID
      pasid = make_pasid(MAP_4K);
      base = random_base(0);
      push_open(msg, base, pasid, 4096, 0);
      push_write(msg, 0, 64);
      held_pasid.push_back(pasid);
      held_base.push_back(base);
      held_msg.push_back(msg);
      wait_unanswered(MERGE_DEPTH, "M2 refill");
    end
    board.trace_msg = -1;
    host.release_all();
    wait_idle();
  endtask

  // M3: an answer held across a remap and a flush is dropped, and the entry asks again
  task automatic case_flush_marked();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    logic [31:0] dropped_start, dropped_end;
    host.latency_min = 4;
    host.latency_max = 30;
    wait_idle();
    wait_host_quiet();
    read_register(REG_STAT_CPL_DROPPED, dropped_start);
    host.hold_page(pasid, base);
    push_open(21, base, pasid, 4096, 0);
    push_write(21, 0, 64);
    wait_request(pasid, base, 1, "M3");
    wait_cycles(20);
    board.remap_strict(pasid);
    host.expect_drop(pasid, base);
    write_register(REG_COMMAND, 32'h1);
    flush_wait();
    push_write(21, 512, 64);
    for (int round = 0; round < 12; round++) begin
      longint start = cycle;
      push_open(22, random_base(0), make_pasid(MAP_4K), 4096, 0);
      push_write(22, 0, 64);
      send_spaced(2);
      while (board.outstanding() > 2 && cycle - start < 2000) wait_cycles(4);
    end
    if (host.page_requests(pasid, base) != 1)
      error($sformatf("M3: the flushed page was requested %0d times before its held answer came", host.page_requests(pasid, base)));
    host.release_page(pasid, base);
    wait_idle();
    if (host.page_requests(pasid, base) != 2)
      error($sformatf("M3: the flushed page was requested %0d times in all, expected 2", host.page_requests(pasid, base)));
    expect_resend(pasid, base, 1, "M3");
    read_register(REG_STAT_CPL_DROPPED, dropped_end);
    if (dropped_end - dropped_start != 1) error($sformatf("M3: STAT_CPL_DROPPED rose by %0d, expected 1 for the held answer", dropped_end - dropped_start));
  endtask

  // Replays go on during a flush, which waits for a completed chain that has no command credit.
  task automatic case_flush_replays();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    logic [31:0] status;
    host.latency_min = 4;
    host.latency_max = 20;
    push_open(23, base, pasid, 64'd16 << 12, 0);
    push_write(23, 0, 64);
    wait_idle();
    host.hold_page(pasid, base + 10 * 4096);
    for (int index = 0; index < 4; index++) push_write(23, 10 * 4096 + index * 64, 64);
    wait_request(pasid, base + 10 * 4096, 1, "flush and replays");
    wait_cycles(50);
    dma.hold = 1;
    for (int index = 0; index < 40; index++) push_write(23, index * 64, 64);
    wait_cycles(300);
    host.release_page(pasid, base + 10 * 4096);
    wait_cycles(100);
    write_register(REG_COMMAND, 32'h1);
    wait_ns(400);
    read_register(REG_STATUS, status);
    if (!status[2]) error("flush_busy cleared while a completed chain still held its packets");
    dma.hold = 0;
    flush_wait();
    wait_idle();
  endtask

  // M4: an answer held across a ck_hif reset alone
  task automatic case_hif_drain();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    int other_pasid[$];
    longint other_base[$];
    int count;
    logic [31:0] dropped_start, dropped_end;
    host.latency_min = 4;
    host.latency_max = 30;
    wait_idle();
    read_register(REG_STAT_CPL_DROPPED, dropped_start);
    host.hold_page(pasid, base);
    push_open(24, base, pasid, 4096, 0);
    push_write(24, 0, 64);
    wait_request(pasid, base, 1, "M4");
    wait_cycles(20);
    hif_reset(HIF_RESET_NS);
    count = host.log.size();
    for (int msg = 25; msg < 31; msg++) begin
      other_pasid.push_back(make_pasid(MAP_4K));
      other_base.push_back(random_base(0));
      push_open(msg, other_base[msg - 25], other_pasid[msg - 25], 4096, 0);
      push_write(msg, 64, 64);
    end
    wait_cycles(1500);
    if (host.log.size() != count)
      error($sformatf("M4: %0d requests left while the answer owed from before the ck_hif reset was held", host.log.size() - count));
    host.release_page(pasid, base);
    wait_idle();
    if (host.page_requests(pasid, base) != 2)
      error($sformatf("M4: the held page was requested %0d times in all, expected 2", host.page_requests(pasid, base)));
    expect_resend(pasid, base, 1, "M4");
    foreach (other_pasid[index])
      if (host.page_requests(other_pasid[index], other_base[index]) != 1)
        error($sformatf("M4: a page missed during the drain was requested %0d times",
                        host.page_requests(other_pasid[index], other_base[index])));
    read_register(REG_STAT_CPL_DROPPED, dropped_end);
    note($sformatf("M4: STAT_CPL_DROPPED rose by %0d for the answer dropped in the drain", dropped_end - dropped_start));
    if (dropped_end - dropped_start != 1) error($sformatf("M4: STAT_CPL_DROPPED rose by %0d, the protocol models' case expects 1", dropped_end - dropped_start));
  endtask

  // M5: a ck_hif reset during the drain after a core reset keeps the drain going
  task automatic case_core_drain();
    int pasid_a = make_pasid(MAP_4K);
    int pasid_b = make_pasid(MAP_4K);
    longint base_a = random_base(0);
    longint base_b = random_base(0);
    int count;
    host.latency_min = 4;
    host.latency_max = 30;
    wait_idle();
    host.hold_page(pasid_a, base_a);
    push_open(26, base_a, pasid_a, 4096, 0);
    push_write(26, 0, 64);
    wait_request(pasid_a, base_a, 1, "M5");
    wait_cycles(20);
    core_reset(CORE_RESET_NS, 0);
    wait_credits(2000);
    wait_ns(100);
    hif_reset(HIF_RESET_NS);
    wait_ns(100);
    count = host.log.size();
    push_open(26, base_b, pasid_b, 4096, 0);
    push_write(26, 0, 64);
    wait_cycles(1500);
    if (host.log.size() != count)
      error($sformatf("M5: %0d requests left while the answer owed from before the core reset was held", host.log.size() - count));
    host.release_page(pasid_a, base_a);
    wait_idle();
    if (host.page_requests(pasid_b, base_b) != 1)
      error($sformatf("M5: the new page was requested %0d times", host.page_requests(pasid_b, base_b)));
  endtask

  // M7: a second copy of an answer held while its entry is freed and taken again
  task automatic case_duplicate_reuse();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    int pasid_b;
    longint base_b;
    int first, entry;
    bit reused = 0;
    logic [31:0] dropped_start, dropped_end;
    host.stale_pct = 0;
    host.duplicate_pct = 0;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    wait_host_quiet();
    read_register(REG_STAT_CPL_DROPPED, dropped_start);
    host.hold_page(pasid, base);
    push_open(45, base, pasid, 4096, 0);
    push_write(45, 0, 64);
    wait_request(pasid, base, 1, "M7");
    first = host.request_of(pasid, base, 0);
    entry = int'(host.log[first].tag[7:3]);
    host.duplicate_held(first);
    host.release_page(pasid, base);
    wait_idle(4000, 0);
    for (int tries = 0; tries < 2 * MERGE_DEPTH && !reused; tries++) begin
      pasid_b = make_pasid(MAP_4K);
      base_b = random_base(0);
      host.hold_page(pasid_b, base_b);
      push_open(46, base_b, pasid_b, 4096, 0);
      push_write(46, 0, 64);
      wait_request(pasid_b, base_b, 1, "M7");
      if (int'(host.log[host.request_of(pasid_b, base_b, 0)].tag[7:3]) == entry) begin
        reused = 1;
      end else begin
        host.release_page(pasid_b, base_b);
        wait_idle(4000, 0);
      end
    end
    if (!reused) note($sformatf("M7: entry %0d was not allocated again in %0d misses", entry, 2 * MERGE_DEPTH));
    host.release_page(pasid, base, 1);
    wait_cycles(200);
    host.release_page(pasid_b, base_b);
    wait_idle();
    wait_host_quiet();
    read_register(REG_STAT_CPL_DROPPED, dropped_end);
    if (dropped_end - dropped_start != 1) error($sformatf("M7: STAT_CPL_DROPPED rose by %0d, expected 1 for the held copy", dropped_end - dropped_start));
  endtask

  // P1: writes 1 to 4 cycles after an open with a new base and PASID
  task automatic case_open_bypass();
    for (int spacing = 0; spacing <= 4; spacing++) begin
      longint old_base = random_base(0);
      longint new_base = random_base(0);
      int old_pasid = make_pasid(MAP_4K);
      int new_pasid = make_pasid(MAP_4K);
      push_open(12, old_base, old_pasid, 64'd1 << 20, 0);
      push_write(12, 0, 64);
      wait_idle();
      push_open(12, new_base, new_pasid, 64'd1 << 20, 0);
      // spacing 0: four writes back to back, 1 to 4 cycles after the open
      if (spacing == 0) begin
        for (int index = 0; index < 4; index++) push_write(12, 64 * index, 64);
      end else begin
        send_spaced(spacing);
        push_write(12, 64, 64);
      end
      wait_idle();
    end
  endtask

  // P4: a write on a prefetched page meets the page's completion at S4
  task automatic case_merge_at_completion();
    for (int delay = 0; delay <= 16; delay++) begin
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0);
      longint start;
      push_open(44, base, pasid, 64'd16 << 12, 0);
      send_spaced(4);
      host.hold = 1;
      push_write(44, 64, 64);
      wait_request(pasid, base + 4096, 1, "P4");
      host.release_page(pasid, base);
      wait_cycles(60);
      host.release_page(pasid, base + 4096);
      if (delay > 0) wait_cycles(delay);
      push_write(44, 4096 + 64, 64);
      start = cycle;
      while (board.outstanding() > 0 && cycle - start < 2000) wait_cycles(2);
      host.release_all();
      wait_idle(4000, 0);
      if (host.page_requests(pasid, base + 4096) != 1)
        error($sformatf("P4, write %0d cycles after the release: the prefetched page was requested %0d times", delay,
                        host.page_requests(pasid, base + 4096)));
    end
  endtask

  // Misses a few cycles apart fall into one request batch, which leaves back to back.
  task automatic case_request_batch();
    host.latency_min = 4;
    host.latency_max = 20;
    for (int spacing = 1; spacing <= 3; spacing++) begin
      int first;
      wait_idle();
      for (int index = 0; index < 3; index++) push_open(90 + index, random_base(0), make_pasid(MAP_4K), 4096, 0);
      send_spaced(4);
      first = host.log.size();
      for (int index = 0; index < 3; index++) begin
        push_write(90 + index, 64, 64);
        send_spaced(spacing);
      end
      wait_idle();
      if (host.log.size() - first != 3) begin
        error($sformatf("three misses %0d cycles apart made %0d requests", spacing, host.log.size() - first));
        continue;
      end
      for (int index = 1; index < 3; index++)
        if (host.log[first + index].hif_edge != host.log[first].hif_edge + index)
          error($sformatf("three misses %0d cycles apart: request %0d left %0d ck_hif cycles after the first, not back to back",
                          spacing, index, host.log[first + index].hif_edge - host.log[first].hif_edge));
    end
  endtask

  // A 2 MB translation in L0 answers every 4 KB part of its page, also once prefetch fills that no
  // lookup used have refilled its cache set. Each pass puts one translation into L0, so four passes
  // use every L0 entry.
  task automatic case_l0_two_mb();
    host.latency_min = 4;
    host.latency_max = 20;
    for (int pass = 0; pass < 4; pass++) begin
      int pasid = make_pasid(MAP_2M);
      longint base = random_base(1);
      logic [7:0] set = base[28:21];
      logic [31:0] misses_before, misses_after;
      wait_idle();
      push_open(62, base, pasid, 64'd2 << 20, 1);
      push_write(62, 64'h100, 64);
      wait_idle();
      push_write(62, 3 * 4096 + 64'h40, 64);
      wait_idle();

      // page 1 of each two-page message indexes the same set with the 4 KB hint
      for (int round = 0; round < 16; round++) begin
        longint fill_base = random_base(0);
        fill_base[19:12] = set - 8'd1;
        push_open(63, fill_base, make_pasid(MAP_4K), 64'd2 << 12, 0);
        push_write(63, 64, 64);
        wait_idle(4000, 0);
      end
      wait_cycles(100);

      read_register(REG_STAT_MISS, misses_before);
      push_write(62, 7 * 4096 + 64'h80, 64);
      wait_idle();
      read_register(REG_STAT_MISS, misses_after);
      if (host.page_requests(pasid, base) != 1 || misses_after != misses_before)
        error($sformatf("2 MB page held in L0: another 4 KB part of it missed (%0d requests for the page, STAT_MISS up by %0d)",
                        host.page_requests(pasid, base), misses_after - misses_before));
    end
  endtask

  // A completion that moves the hint restarts both counts at the next packet's page.
  task automatic case_hint_restart();
    int pasid = make_pasid(MAP_2M);
    longint base = random_base(1);
    longint offsets[3] = '{64'h100, 64'h200, (64'd3 << 21) + 64'h100};
    context_t state;
    longint wanted[$];
    longint seen[$];
    int first;
    push_open(57, base, pasid, 64'd64 << 20, 0);
    send_spaced(4);
    host.hold = 1;
    push_write(57, 0, 128);
    send_spaced(3);
    push_write(57, 10 * 4096, 128);
    send_spaced(3);
    push_write(57, 20 * 4096, 128);
    wait_cycles(100);
    host.release_all();
    wait_idle();

    // the hint is now 2 MB, from every completion
    host.hold = 1;
    first = host.log.size();
    state = open_context(base, pasid, 64'd64 << 20, 1);
    state.highest = 21;
    state.frontier = 21;
    state.restart = 1;
    foreach (offsets[index]) begin
      longint va = base + offsets[index];
      longint prefetch;
      if (index == 2) wanted.push_back(va >> 12);
      prefetch = predict(state, va, 128);
      if (prefetch >= 0) wanted.push_back(prefetch << 9);
      push_write(57, offsets[index], 128);
      send_spaced(3);
    end
    wait_cycles(300);
    for (int index = first; index < host.log.size(); index++) seen.push_back(host.log[index].vpn);
    if (seen.size() != wanted.size()) error($sformatf("hint change: %0d requests, expected %0d", seen.size(), wanted.size()));
    foreach (wanted[index])
      if (!(wanted[index] inside {seen}))
        error($sformatf("hint change: vpn %h (2 MB page %0d of the message) was not requested", wanted[index],
                        (wanted[index] >> 9) - (base >> 21)));
    foreach (seen[index])
      if (!(seen[index] inside {wanted}))
        error($sformatf("hint change: vpn %h requested (2 MB page %0d of the message), not a page the counts restarted at the packet ask for",
                        seen[index], (seen[index] >> 9) - (base >> 21)));
    host.release_all();
    wait_idle();
  endtask

  // replay reserve at full size: prefetches hold all but PREFETCH_RESERVE entries, demand misses the rest,
  // and further packets wait
  task automatic case_replay_reserve();
    int pasid[$];
    longint base[$];
    longint last_sent, stalled_at;
    int prefetches = MERGE_DEPTH - PREFETCH_RESERVE;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    for (int index = 0; index < prefetches; index++) begin
      pasid.push_back(make_pasid(MAP_4K));
      base.push_back(random_base(0));
      push_open(index, base[index], pasid[index], 4096, 0);
      push_write(index, 0, 64);
    end
    wait_idle();

    // a hit on each warm first page prefetches the second page, and the host holds every answer
    host.hold = 1;
    for (int index = 0; index < prefetches; index++) begin
      push_open(index, base[index], pasid[index], 64'd2 << 12, 0);
      push_write(index, 128, 64);
      send_spaced(2);
    end
    wait_unanswered(prefetches, "replay reserve, prefetches");
    for (int msg = prefetches; msg < MERGE_DEPTH; msg++) begin
      push_open(msg, random_base(0), make_pasid(MAP_4K), 4096, 0);
      push_write(msg, 0, 64);
    end
    wait_unanswered(MERGE_DEPTH, "replay reserve, demand misses");

    for (int msg = MERGE_DEPTH; msg < MERGE_DEPTH + 4; msg++) push_open(msg, random_base(0), make_pasid(MAP_4K), 64'd1 << 20, 0);
    for (int page = 0; page < 80; page++)
      for (int msg = MERGE_DEPTH; msg < MERGE_DEPTH + 4; msg++) begin
        push_write(msg, page * 4096, 64);
        push_write(msg, page * 4096 + 64, 64);
      end
    last_sent = transport.sent;
    stalled_at = cycle;
    while (cycle - stalled_at < 300) begin
      wait_cycles(10);
      if (transport.sent != last_sent) begin
        last_sent = transport.sent;
        stalled_at = cycle;
      end
    end
    note($sformatf("replay reserve: admission stopped with %0d of 640 packets sent, %0d still queued", 640 - transport.queue.size(),
                   transport.queue.size()));
    if (transport.queue.size() == 0) error("replay reserve: 640 waiting packets were taken with no backpressure");

    // answer the prefetches first, then the demand misses
    host.hold = 0;
    for (int index = 0; index < MERGE_DEPTH - PREFETCH_RESERVE; index++) host.release_page(pasid[index], base[index] + 4096);
    wait_cycles(2000);
    host.release_all();
    wait_idle(200000);
  endtask

  // run selection

  string test = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    show = $test$plusargs("show");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    board.trace_msg = -1;
    closed_all();
    if (test == "reduced" || test == "clock" || test == "reset_hif") core_running = 0;
    note($sformatf("test %s, seed %0d", test, seed));
    power_up();
    case (test)
      "workload": run_workload(1);
      "reduced": run_workload(0);
      "merge": run_merge();
      "pressure": run_pressure();
      "completions": run_completions();
      "reopen": run_reopen();
      "crossing": run_crossing();
      "reset_core": run_reset_core();
      "reset_hif": run_reset_hif();
      "reset_cfg": run_reset_cfg();
      "clock": run_clock();
      "registers": run_registers();
      default: error($sformatf("no test named %s", test));
    endcase
    wait_idle();
    note($sformatf("%0d descriptors sent, %0d commands, %0d ATS requests; register accesses took up to %0d ck_cfg cycles",
                   transport.sent, dma.received, host.log.size(), regs.cycles_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog at 2 ms of simulated time");
    $finish;
  end

endmodule
