// Top-level testbench of atp, one test per run (+test=NAME +seed=N), optionally another after it (+then=NAME)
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
  // keeps its timing. With +tst_clock it also runs in functional operation, on a phase of its own,
  // where the block must not see it.
  bit tst_follows_cfg = 0;
  bit tst_free = 0;

  initial begin
    #2.3;
    forever begin
      #5.0;
      ck_cfg = ~ck_cfg;
      if (tst_follows_cfg || !tst_free) ck_tst = tst_follows_cfg & ck_cfg;
    end
  end

  initial begin
    tst_free = $test$plusargs("tst_clock");
    #4.1;
    forever begin
      #5.0;
      if (tst_free && !tst_follows_cfg) ck_tst = ~ck_tst;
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

  // CONTROL.prefetch_off as last written, and every change of it. A change reaches the predictor on
  // some core edge after first and before every packet sampled after sure, and count is the number of
  // descriptors accepted up to first. For a write, first and sure are both the core cycle in which
  // cfg_ack rises: a packet sampled on the next edge reaches the predictor's update three edges later,
  // on the 4th edge after cfg_ack, which is the bound of the interface specification.
  typedef struct {
    longint first;
    longint sure;
    longint count;
    bit value;
  } prefetch_change_t;

  bit prefetch_off = 0;
  bit prefetch_off_at_watch = 0;
  prefetch_change_t prefetch_changes[$];
  longint ack_cycle = 0;
  longint ack_count = 0;

  // descriptors accepted with a cycle up to this one
  function automatic longint accepted_by(longint at);
    return board.accepted_count - (board.last_at > at ? 1 : 0);
  endfunction

  always @(posedge cfg_ack) begin
    ack_cycle = cycle;
    ack_count = accepted_by(cycle);
  end

  function automatic void prefetch_change(longint first, longint sure, longint count, bit value);
    prefetch_change_t change;
    change.first = first;
    change.sure = sure;
    change.count = count;
    change.value = value;
    prefetch_changes.push_back(change);
    prefetch_off = value;
  endfunction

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

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit at_once = 0);
    logic [31:0] ignored;
    bit ok;
    regs.access(1, address, data, ignored, ok, at_once);
    if (!ok) error($sformatf("write of %h abandoned", address));
    if (ok && address == REG_CONTROL) prefetch_change(ack_cycle, ack_cycle, ack_count, data[2]);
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

  // Resets fall clear of the ck_hif edges and of the host's drive and sample points around them, so
  // that whether a transfer took place before the reset is decided. ck_hif rises first at 1.61 ns.
  task automatic clear_of_hif_edge();
    real phase = $realtime - 1.61;
    phase = phase - 2.0 * $floor(phase / 2.0);
    if (phase < 0.2) #(0.2 - phase);
    else if (phase > 1.9) #(2.2 - phase);
  endtask

  // Asserted at any phase and held for the length given, in ns. With on_drive_point the release waits
  // for the register driver's drive point, 1 ns after a ck_cfg edge, so that an access started at once
  // is sampled on the first ck_cfg edge after the reset.
  task automatic core_reset(real length_ns, bit junk = 1, bit on_drive_point = 0);
    clear_of_hif_edge();
    rst_core_n = 0;
    if (show) $display("SHOW %0.3f rst_core_n falls for %0.1f ns", $realtime, length_ns);
    core_reset_begin();
    transport.junk = junk;
    #(length_ns - 0.3);
    transport.junk = 0;
    #0.3;
    if (on_drive_point) begin
      @(posedge ck_cfg);
      #1;
    end
    rst_core_n = 1;
  endtask

  // Requests still in the crossing FIFO are lost, so the request count is no longer exact. The ATS
  // ports close on the first ck_hif edge after the assertion, and a transfer on that edge counts.
  task automatic hif_reset(real length_ns, bit on_drive_point = 0);
    realtime fell;
    clear_of_hif_edge();
    rst_hif_n = 0;
    fell = $realtime;
    if (show) $display("SHOW %0.3f rst_hif_n falls for %0.1f ns", $realtime, length_ns);
    host.hif_reset();
    exact_completion_count = 0;
    requests_exact = 0;
    @(posedge ck_hif);
    #0.01;
    if (ats_req_valid !== 1'b0 || ats_cpl_ready !== 1'b0)
      error($sformatf("ats_req_valid %b, ats_cpl_ready %b after the first ck_hif edge of a ck_hif reset", ats_req_valid,
                      ats_cpl_ready));
    #(length_ns - ($realtime - fell));
    if (on_drive_point) begin
      @(posedge ck_cfg);
      #1;
    end
    rst_hif_n = 1;
  endtask

  // The register port reset returns enable to 1, prefetch_off to 0 and DMA_CREDITS to 32, and the core
  // keeps its limit.
  task automatic cfg_reset(real length_ns);
    longint first = cycle;
    longint count = accepted_by(cycle);
    rst_cfg_n = 0;
    credits_register = 32;
    quiesced = 0;
    if (!rst_core_n) dma.limit = 32;
    #(length_ns);
    rst_cfg_n = 1;
    prefetch_change(first, cycle, count, 0);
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
    write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b0});
    for (int tries = 0; tries < 40 && !followed; tries++) begin
      read_register(REG_STATUS, status);
      followed = status[1] == full;
    end
    if (!followed) error($sformatf("STATUS.active_rate does not follow CONTROL.rate = %0d", full));
    use_core = full;
    either_source = 0;
    write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b1});
  endtask

  // Everything drains, enable clears and idle reads 1.
  task automatic quiesce_port();
    wait_idle();
    write_register(REG_CONTROL, {29'd0, prefetch_off, use_core, 1'b0});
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

  // Bits of a waiting packet's PASID that the table's PASIDs differ in. Bits 18:16 carry the bench's
  // page map mode, so they stay equal.
  int pasid_bits[17] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 19};

  // One round of the other-PASID case. One 4 KB page is pending under sixteen PASIDs, and 24 packets
  // wait on that page under a PASID one bit away from each of them, a different bit for each entry.
  // With set_bits the waiting PASID has those bits at 1 and the entries at 0, else the other way
  // round. A cold miss joins the chain after the first hits of the stream, so that a pass over it runs
  // while hits arrive at one per cycle. The waiting packets find no entry of their own, so their
  // retries may only take cycles without a new descriptor. covered gets one bit per entry and bit
  // of the PASID that the round set against each other.
  task automatic other_pasid_round(int warm_msg, bit set_bits, int rotation, inout int fewest, inout int slowest,
                                   inout bit covered[MERGE_DEPTH][20]);
    longint page = random_base(0);
    int waiting_pasid = make_pasid(MAP_4K);
    int entry_pasid[MERGE_DEPTH];
    int entry_bit[MERGE_DEPTH];
    int cold_pasid = make_pasid(MAP_4K);
    int cold_key, first_request;
    longint from;
    string what = $sformatf("other PASIDs, bits %0d in the waiting PASID, rotation %0d", set_bits, rotation);
    string pairs = "";
    host.latency_min = 4;
    host.latency_max = 20;

    // warm pages back in the cache
    for (int index = 0; index < 64; index++) push_write(warm_msg, (index % 2) * 4096 + (index / 2) * 64, 64);
    wait_idle();

    // the page under sixteen PASIDs takes every entry
    for (int index = 0; index < MERGE_DEPTH; index++) begin
      int bit_index = pasid_bits[(index + rotation) % $size(pasid_bits)];
      if (set_bits) waiting_pasid = waiting_pasid | (1 << bit_index);
      else waiting_pasid = waiting_pasid & ~(1 << bit_index);
      entry_bit[index] = bit_index;
    end
    foreach (entry_pasid[index]) entry_pasid[index] = waiting_pasid ^ (1 << entry_bit[index]);
    host.hold = 1;
    first_request = host.log.size();
    foreach (entry_pasid[index]) begin
      push_open(64 + index, page, entry_pasid[index], 4096, 0);
      push_write(64 + index, 0, 64);
    end
    wait_unanswered(MERGE_DEPTH, what);
    for (int index = first_request; index < host.log.size(); index++)
      foreach (entry_pasid[k])
        if (host.log[index].pasid == entry_pasid[k]) begin
          covered[host.log[index].tag[7:3]][entry_bit[k]] = 1;
          pairs = {pairs, $sformatf(" %0d:%0d", host.log[index].tag[7:3], entry_bit[k])};
        end

    // the waiting packets, then a pass that ends with every one kept
    push_open(80, page, waiting_pasid, 4096, 0);
    for (int index = 0; index < 24; index++) push_write(80, 64 * index, 64);
    send_spaced(400);

    // hits, a cold miss after the first 40, and 460 more
    push_open(81, random_base(0), cold_pasid, 4096, 0);
    for (int index = 0; index < 500; index++) begin
      if (index == 40) begin
        cold_key = (81 << 14) | next_seq[81];
        push_write(81, 0, 64);
      end
      push_write(warm_msg, (index % 2) * 4096 + (index % 64) * 64, 64);
    end
    while (!board.packets.exists(cold_key)) wait_cycles(1);
    from = board.packets[cold_key].accepted + 4;
    board.set_window(from, from + 400);
    board.window_hits_only = 1;
    while (cycle < from + 420) wait_cycles(8);
    board.window_hits_only = 0;
    if (host.page_requests(waiting_pasid, page) != 0)
      error($sformatf("%s: the waiting packets' page was requested with every entry held, so the case missed its condition",
                      what));
    if (board.window_accepted < fewest) fewest = board.window_accepted;
    if (board.window_latency_max > slowest) slowest = board.window_latency_max;
    if (board.window_accepted < 396)
      error($sformatf("%s (entry:bit%s): hits were held back by retries of a page pending only under other PASIDs, %0d in 400 cycles",
                      what, pairs, board.window_accepted));
    if (board.window_latency_max > HIT_LATENCY)
      error($sformatf("%s (entry:bit%s): hits took up to %0d cycles, so admission lost cycles to retries", what, pairs,
                      board.window_latency_max));
    host.release_all();
    wait_idle();
  endtask

  // Three rotations with the bits at 1 in the waiting PASID and three with them at 0 give every entry
  // three bits and every bit of pasid_bits at least one entry. Rotations 12 and 11 set entry 13 against
  // bit 8 and entry 9 against bit 3, the two single-bit compare faults that the case was first checked
  // against. All 17 rotations each way would set every entry against every bit, at about six times the cost.
  int pasid_rotations[3] = '{0, 11, 12};

  task automatic case_retry_other_pasid(int warm_msg);
    for (int set_bits = 0; set_bits < 2; set_bits++) begin
      bit covered[MERGE_DEPTH][20];
      int fewest = 400;
      int slowest = 0;
      int count = 0;
      foreach (pasid_rotations[index])
        other_pasid_round(warm_msg, set_bits, pasid_rotations[index], fewest, slowest, covered);
      foreach (covered[entry, bit_index]) count += covered[entry][bit_index];
      note($sformatf("pending table full, waiting PASID one bit from each entry's, bits %0d in the waiting PASID: %0d of %0d entry and bit pairs, at least %0d hits accepted in 400 cycles, latency up to %0d",
                     set_bits, count, MERGE_DEPTH * $size(pasid_bits), fewest, slowest));
    end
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
    case_retry_other_pasid(0);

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
    case_reset_under_replay();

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

    case_drain_copy(0, 0);
    case_drain_copy(0, 1);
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

  // Rate writes racing traffic, six each way by default. Each round parks its packets behind held
  // answers and releases them around the rate write, so completions cross, parked packets replay and
  // commands leave while the switch hands over. The bench does not see the switch output, so from just
  // before the write until STATUS.active_rate follows, transport sends nothing, the DMA engine returns
  // no credit and commands are taken on any change of the DMA port. With toggle the same access also
  // flips prefetch_off, whose effect is checked once the round has drained.
  task automatic case_rate_racing(int rounds = 12, bit toggle = 0);
    logic [31:0] status;
    int window_commands = 0;
    int window_completions = 0;
    int racing_parked = 0;
    host.latency_min = 2;
    host.latency_max = 30;
    for (int round = 0; round < rounds; round++) begin
      bit full = !use_core;
      bit value = toggle ? !prefetch_off : prefetch_off;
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
      write_register(REG_CONTROL, {29'd0, value, full, 1'b1});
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
      if (toggle) begin
        expect_register(REG_CONTROL, {29'd0, value, full, 1'b1}, $sformatf("rate race %0d: CONTROL", round));
        check_prefetch_steps($sformatf("rate race %0d, prefetch_off %0d written with rate", round, value), 53, '{0, 0}, 16);
      end
    end
    if (window_commands == 0 || window_completions == 0)
      error($sformatf("rate races: %0d commands and %0d completions during the handovers, so nothing raced",
                      window_commands, window_completions));
    note($sformatf("rate races: %0d writes with %0d packets parked in all, %0d commands and %0d completions between write and active_rate",
                   rounds, racing_parked, window_commands, window_completions));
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

    // prefetch_off reads back beside enable and is cleared by the register port reset
    write_register(REG_CONTROL, 32'h5);
    expect_register(REG_CONTROL, 32'h5, "CONTROL with prefetch_off set");
    write_register(REG_CONTROL, 32'h4);
    expect_register(REG_CONTROL, 32'h4, "CONTROL with prefetch_off set and enable cleared");
    write_register(REG_CONTROL, 32'h1);
    expect_register(REG_CONTROL, 32'h1, "CONTROL with prefetch_off cleared");
    write_register(REG_CONTROL, 32'h5);
    cfg_reset(CFG_RESET_NS);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a register port reset with prefetch_off set");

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
    case_flush_fill_due();
    case_flush_in_sweep();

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

  // A flush that meets completed prefetches whose fills are still due must drop the fills. A stream
  // of hits on 16 pages misses L0 and reads the ways in every cycle, so no fill is written between the
  // release of the answers and the flush. After the flush each page must be asked for again and leave
  // with its new frame.
  task automatic case_flush_fill_due();
    int stream_pasid = make_pasid(MAP_4K);
    int pasid = make_pasid(MAP_4K);
    longint stream_base = random_base(0);
    longint base = random_base(0);
    longint sent;
    int beats;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    flush();

    // stream pages cached, one set each
    push_open(26, stream_base, stream_pasid, 64'd16 << 12, 0);
    for (int page = 0; page < 16; page++) push_write(26, page * 4096 + 64, 64);
    wait_idle();

    // eight prefetches, answers held
    for (int page = 1; page <= PREFETCH_AHEAD; page++) host.hold_page(pasid, base + page * 4096);
    push_open(27, base, pasid, 64'd32 << 12, 0);
    for (int index = 0; index < PREFETCH_AHEAD; index++) push_write(27, index * 128, 128);
    wait_idle(4000, 0);
    for (int page = 1; page <= PREFETCH_AHEAD; page++)
      wait_request(pasid, base + page * 4096, 1, "flush with fills due");

    // answers released under the stream, flush written while it runs
    for (int index = 0; index < 1500; index++) push_write(26, (index % 16) * 4096 + (index / 16 % 32) * 128, 128);
    sent = transport.sent;
    while (transport.sent < sent + 100) wait_cycles(1);
    board.set_window(cycle, cycle + 100000);
    beats = host.beats_accepted;
    host.release_all();
    while (host.beats_accepted < beats + PREFETCH_AHEAD && cycle - board.window_from < 2000) wait_cycles(1);
    if (host.beats_accepted < beats + PREFETCH_AHEAD)
      error($sformatf("flush with fills due: %0d of %0d answers taken", host.beats_accepted - beats, PREFETCH_AHEAD));
    wait_cycles(40);
    if (board.window_gaps > 0)
      error($sformatf("flush with fills due: the stream paused %0d times before the flush, so fills may have been written",
                      board.window_gaps));
    board.remap_begin(pasid);
    write_register(REG_COMMAND, 32'h1);
    if (transport.queue.size() == 0) error("flush with fills due: the stream ended before the flush");
    flush_wait();
    board.remap_end(pasid);
    board.set_window(-1, -1);
    wait_idle();

    // every flushed page asked for again, under its new frame
    for (int page = 1; page <= PREFETCH_AHEAD; page++) push_write(27, page * 4096 + 256, 128);
    wait_idle();
    for (int page = 1; page <= PREFETCH_AHEAD; page++)
      if (host.page_requests(pasid, base + page * 4096) != 2)
        error($sformatf("flush with fills due: page %0d was requested %0d times, expected 2 (prefetch, then after the flush)",
                        page, host.page_requests(pasid, base + page * 4096)));
    check_stats("flush with fills due");
  endtask

  // A flush written during the sweep of another must cover the entries that retries allocated after
  // its clear. Every entry is issued with its answer held and 16 other pages wait for entries. The
  // answers are then released, and the first flush is written once the retries of the waiting pages
  // allocate the freed entries. A retry admitted in the clear cycle allocates during the sweep, and
  // its answer comes under the old mapping before the remap and the second write. That needs the
  // clear to meet a retry's admission, which happens in about one round in six, hence 32 rounds.
  // The DMA engine slows down at the second write, with 4 command credits, so that packets given the
  // old frame would still be leaving when flush_busy reads 0. It stays fast until then, because a
  // slow engine would hold the first drain past the second write.
  task automatic case_flush_in_sweep();
    int latency_min = host.latency_min;
    int latency_max = host.latency_max;
    int delay_min = dma.delay_min;
    int delay_max = dma.delay_max;
    int rounds = 32;
    int raced = 0;
    quiesce_port();
    write_register(REG_DMA_CREDITS, 32'd4);
    set_rate(1);
    host.latency_min = 10;
    host.latency_max = 30;
    dma.delay_min = 1;
    dma.delay_max = 2;
    for (int round = 0; round < rounds; round++) begin
      int pasid = make_pasid(MAP_4K);
      longint table_base = random_base(0);
      longint waiting_base = random_base(0);
      int first_request;
      int answered[$];
      realtime second_at;
      bit resent = 0;

      // every entry issued with its answer held, then 8 packets on each of 16 pages waiting
      host.hold = 1;
      push_open(28, table_base, pasid, 64'(MERGE_DEPTH) << 12, 0);
      push_open(29, waiting_base, pasid, 64'd16 << 12, 0);
      for (int page = 0; page < MERGE_DEPTH; page++) push_write(28, page * 4096, 64);
      wait_unanswered(MERGE_DEPTH, "flush during the sweep");
      for (int packet = 0; packet < 8; packet++)
        for (int page = 0; page < 16; page++) push_write(29, page * 4096 + packet * 128, 64);
      while (transport.queue.size() > 0) wait_cycles(2);
      wait_cycles(20);

      // answers released, first flush once a waiting page is asked for
      first_request = host.log.size();
      host.release_all();
      begin
        longint start = cycle;
        bit asked = 0;
        while (!asked && cycle - start < 4000) begin
          for (int index = first_request; index < host.log.size(); index++)
            if (host.log[index].pasid == pasid && host.log[index].vpn >= waiting_base >> 12
                && host.log[index].vpn < (waiting_base >> 12) + 16)
              asked = 1;
          if (!asked) wait_cycles(1);
        end
        if (!asked) error("flush during the sweep: no waiting page was asked for");
      end
      second_at = $realtime + 50 + $urandom_range(250);
      first_request = host.log.size();
      write_register(REG_COMMAND, 32'h1);
      if ($realtime < second_at) wait_ns(second_at - $realtime);
      for (int index = first_request; index < host.log.size(); index++)
        if (host.log[index].pasid == pasid && host.log[index].answered) answered.push_back(index);

      // remap and second flush 50 to 300 ns after the first
      dma.delay_min = 120;
      dma.delay_max = 160;
      board.remap_begin(pasid);
      exact_completion_count = 0;
      write_register(REG_COMMAND, 32'h1);
      flush_wait();
      board.remap_end(pasid);
      dma.delay_min = 1;
      dma.delay_max = 2;
      wait_idle();

      // An answer given before the second write, dropped and asked for again. The ports can't tell an
      // entry allocated just before the clear from one allocated after it, so this counts both.
      foreach (answered[index])
        for (int later = answered[index] + 1; later < host.log.size(); later++)
          if (host.log[later].pasid == pasid && host.log[later].vpn == host.log[answered[index]].vpn
              && host.log[later].tag == {host.log[answered[index]].tag[7:3], host.log[answered[index]].tag[2:0] + 3'd1})
            resent = 1;
      if (resent) raced++;
    end
    note($sformatf("flush during the sweep: in %0d of %0d rounds an answer given before the second write was asked for again",
                   raced, rounds));
    if (raced == 0) error("flush during the sweep: no answer given before the second write was dropped and asked for again");

    // bench settings back
    host.latency_min = latency_min;
    host.latency_max = latency_max;
    dma.delay_min = delay_min;
    dma.delay_max = delay_max;
    quiesce_port();
    write_register(REG_DMA_CREDITS, 32'd32);
    set_rate(0);
    check_stats("flush during the sweep");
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

  // A core reset while a completed entry hands its waiting chain back for replay, with the DMA port
  // held so that the replays stay in the block. A flush requested before the reset waits for the
  // chain (interface specification, Flushing the translation cache), which shows that the chain is
  // live when the reset falls. The reset clears the pipeline, the pending table and a flush under
  // way (Resets). A flush after it has nothing to wait for and must end, and a packet of a new page
  // must then be requested once and leave.
  task automatic case_reset_under_replay();
    int pasid = make_pasid(MAP_4K);
    int pasid_new = make_pasid(MAP_4K);
    longint base = random_base(0);
    longint base_new = random_base(0);
    logic [31:0] status;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    push_open(23, base, pasid, 64'd16 << 12, 0);
    push_write(23, 0, 64);
    wait_idle();
    host.hold_page(pasid, base + 10 * 4096);
    for (int index = 0; index < 4; index++) push_write(23, 10 * 4096 + index * 64, 64);
    wait_request(pasid, base + 10 * 4096, 1, "reset under replay");
    wait_cycles(50);
    dma.hold = 1;
    for (int index = 0; index < 40; index++) push_write(23, index * 64, 64);
    wait_cycles(300);
    host.release_page(pasid, base + 10 * 4096);
    wait_cycles(100);
    write_register(REG_COMMAND, 32'h1);
    wait_ns(400);
    read_register(REG_STATUS, status);
    if (!status[2]) error("reset under replay: flush_busy cleared while a completed chain still held its packets");
    core_reset(CORE_RESET_NS);
    dma.hold = 0;
    wait_credits(2000);
    write_register(REG_COMMAND, 32'h1);
    flush_wait();
    push_open(23, base_new, pasid_new, 4096, 0);
    push_write(23, 0, 64);
    wait_idle();
    if (host.page_requests(pasid_new, base_new) != 1)
      error($sformatf("reset under replay: the new page was requested %0d times", host.page_requests(pasid_new, base_new)));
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

  // drains that must wait for an owed answer

  function automatic bit packet_left(int msg, int seq);
    return !board.packets.exists((msg << 14) | seq);
  endfunction

  task automatic wait_beats(int count, string what, int limit = 2000);
    longint start = cycle;
    while (host.beats_accepted < count && cycle - start < limit) wait_cycles(1);
    if (host.beats_accepted < count) error($sformatf("%s: the block took %0d of %0d completions", what, host.beats_accepted, count));
  endtask

  // Both resets together clear what the block keeps of the requests out, so a case that failed leaves
  // the block usable for the cases after it.
  task automatic recover_from(int errors_before);
    if (errors == errors_before) return;
    note("both resets together after a failed case");
    fork
      core_reset(CORE_RESET_NS, 0);
      hif_reset(HIF_RESET_NS);
    join
    wait_credits(2000);
  endtask

  // A owes its answer while B is answered, and a second copy of B's answer or a completion naming entry
  // 16 to 31 is taken before a core reset, or right after a ck_hif reset alone. The drain must still
  // wait for A's answer, which carries a frame that no page has, before any request leaves. After the
  // ck_hif reset, six misses each answered before the next and a seventh with its answer held would
  // bring an entry back to A's tag, had the drain ended early and A been requested again at once.
  task automatic case_drain_copy(bit hif, bit stray);
    string copy = "a duplicate answer";
    string when = "before rst_core_n";
    string what;
    int pasid_a = make_pasid(MAP_4K);
    int pasid_b = make_pasid(MAP_4K);
    longint base_a = random_base(0);
    longint base_b = random_base(0);
    int pasid_c[$];
    longint base_c[$];
    int misses = hif ? 7 : 1;
    int owed, count, beats, errors_before;
    logic [31:0] dropped_start, dropped_copy, dropped_end;
    if (stray) copy = "a completion for entry 16 to 31";
    if (hif) when = "right after rst_hif_n";
    what = {copy, " taken ", when};
    host.stale_pct = 0;
    host.duplicate_pct = 0;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    wait_host_quiet();
    errors_before = errors;
    if (!hif) begin
      core_reset(CORE_RESET_NS, 0);
      wait_credits(2000);
    end
    read_register(REG_STAT_CPL_DROPPED, dropped_start);

    // A held, B answered and its packet out
    host.hold_page(pasid_a, base_a);
    push_open(1, base_a, pasid_a, 4096, 0);
    push_write(1, 0, 64);
    wait_request(pasid_a, base_a, 1, what);
    owed = host.request_of(pasid_a, base_a, 0);
    host.unhold_page(pasid_a, base_a);
    host.hold_page(pasid_b, base_b);
    push_open(2, base_b, pasid_b, 4096, 0);
    push_write(2, 0, 64);
    wait_request(pasid_b, base_b, 1, what);
    if (!stray) host.duplicate_held(host.request_of(pasid_b, base_b, 0));
    beats = host.beats_accepted;
    host.release_page(pasid_b, base_b);
    wait_beats(beats + 1, what);
    wait_cycles(100);
    if (!packet_left(2, next_seq[2] - 1)) error({what, ": B's packet did not leave with its answer"});

    // the copy or the stray, taken and dropped
    if (hif) hif_reset(HIF_RESET_NS);
    beats = host.beats_accepted;
    if (stray) host.inject({5'(MERGE_DEPTH + $urandom_range(31 - MERGE_DEPTH)), 3'($urandom)});
    else host.release_page(pasid_b, base_b, 1);
    wait_beats(beats + 1, what);
    wait_cycles(100);
    read_register(REG_STAT_CPL_DROPPED, dropped_copy);
    if (dropped_copy - dropped_start != 1)
      error($sformatf("%s: STAT_CPL_DROPPED rose by %0d for it, expected 1", what, dropped_copy - dropped_start));
    if (!hif) begin
      core_reset(CORE_RESET_NS, 0);
      wait_credits(2000);
      dropped_copy = 0;
    end

    // new misses, the last one's answer held
    count = host.log.size();
    for (int index = 0; index < misses; index++) begin
      int msg = 3 + index;
      longint start = cycle;
      pasid_c.push_back(make_pasid(MAP_4K));
      base_c.push_back(random_base(0));
      if (index == misses - 1) host.hold_page(pasid_c[index], base_c[index]);
      push_open(msg, base_c[index], pasid_c[index], 4096, 0);
      push_write(msg, 0, 64);
      send_spaced(1);
      if (index < misses - 1) begin
        while (!packet_left(msg, next_seq[msg] - 1) && cycle - start < 300) wait_cycles(2);
        wait_cycles(20);
      end
    end
    wait_cycles(hif ? 200 : 1500);
    if (host.log.size() != count)
      error($sformatf("%s: %0d requests left while the answer owed from before the reset was held", what,
                      host.log.size() - count));

    // A's answer, then the held miss
    beats = host.beats_accepted;
    host.release_request(owed);
    wait_beats(beats + 1, what);
    wait_cycles(300);
    host.release_page(pasid_c[misses - 1], base_c[misses - 1]);
    wait_idle(20000);
    foreach (pasid_c[index])
      if (host.page_requests(pasid_c[index], base_c[index]) != 1)
        error($sformatf("%s: miss %0d after the reset was requested %0d times", what, index,
                        host.page_requests(pasid_c[index], base_c[index])));
    if (hif) begin
      if (host.page_requests(pasid_a, base_a) != 2)
        error($sformatf("%s: A was requested %0d times in all, expected 2", what, host.page_requests(pasid_a, base_a)));
      expect_resend(pasid_a, base_a, 1, what);
    end
    read_register(REG_STAT_CPL_DROPPED, dropped_end);
    if (dropped_end - dropped_copy != 1)
      error($sformatf("%s: STAT_CPL_DROPPED rose by %0d after the reset, expected 1 for A's answer", what,
                      dropped_end - dropped_copy));
    note($sformatf("%s: A's tag %h, %0d requests after the reset", what, host.log[owed].tag, host.log.size() - count));
    recover_from(errors_before);
  endtask

  // The host's flops see ats_cpl_ready and ats_req_valid 800 ps after the block drives them, inside the
  // budget outside the block. rst_hif_n falls before_ns ahead of the edge on which the host takes B's
  // answer, or B's request, while A's answer is held, so the host still sees that port open and counts
  // the transfer. The block must count it alike: the drain ends only with the last answer owed from
  // before the reset, A and B are requested again, and a new miss is requested.
  task automatic case_far_host_reset(bit request_side, real before_ns);
    string transfer = "answer";
    string what;
    int pasid_a = make_pasid(MAP_4K);
    int pasid_b = make_pasid(MAP_4K);
    int pasid_c = make_pasid(MAP_4K);
    longint base_a = random_base(0);
    longint base_b = random_base(0);
    longint base_c = random_base(0);
    int beats, errors_before;
    realtime transfer_at = 0;
    logic [31:0] dropped_start, dropped_end;
    if (request_side) transfer = "request";
    what = $sformatf("far host, rst_hif_n %0.0f ps before the edge that takes B's %s", before_ns * 1000.0, transfer);
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    wait_host_quiet();
    errors_before = errors;
    read_register(REG_STAT_CPL_DROPPED, dropped_start);
    host.wire_ns = 0.8;
    host.hold_page(pasid_a, base_a);
    host.hold_page(pasid_b, base_b);
    push_open(1, base_a, pasid_a, 4096, 0);
    push_open(2, base_b, pasid_b, 4096, 0);
    push_open(3, base_c, pasid_c, 4096, 0);
    push_write(1, 0, 64);
    wait_request(pasid_a, base_a, 1, what);
    wait_cycles(20);

    // the edge E of B's transfer, one ck_hif period after valid rises
    if (!request_side) begin
      push_write(2, 0, 64);
      wait_request(pasid_b, base_b, 1, what);
      wait_cycles(20);
      @(posedge ck_hif);
      #0.15;
      beats = host.beats_accepted;
      host.release_page(pasid_b, base_b);
    end else begin
      push_write(2, 0, 64);
    end
    for (int edges = 0; edges < 1000 && transfer_at == 0; edges++) begin
      @(posedge ck_hif);
      #0.15;
      if (request_side ? ats_req_valid === 1'b1 : ats_cpl_valid === 1'b1) transfer_at = $realtime - 0.15 + 2.0;
    end
    if (transfer_at == 0) error({what, ": B's transfer never started"});
    else #(transfer_at - before_ns - $realtime);

    rst_hif_n = 0;
    if (show) $display("SHOW %0.3f rst_hif_n falls %0.3f ns before the edge", $realtime, before_ns);
    host.hif_reset();
    exact_completion_count = 0;
    requests_exact = 0;
    #(HIF_RESET_NS);
    rst_hif_n = 1;
    if (request_side && host.page_requests(pasid_b, base_b) != 1)
      error({what, ": the host did not take B's request on the edge"});
    if (!request_side && host.beats_accepted != beats + 1)
      error({what, ": the host did not take B's answer on the edge"});

    // B's answer first, A's 2 us later, then a new miss
    if (request_side) begin
      host.release_page(pasid_b, base_b);
      wait_ns(2000);
    end
    host.release_page(pasid_a, base_a);
    push_write(3, 0, 64);
    wait_idle(20000);
    if (host.page_requests(pasid_a, base_a) != 2)
      error($sformatf("%s: A was requested %0d times in all, expected 2", what, host.page_requests(pasid_a, base_a)));
    expect_resend(pasid_a, base_a, 1, what);
    if (host.page_requests(pasid_b, base_b) != 2)
      error($sformatf("%s: B was requested %0d times in all, expected 2", what, host.page_requests(pasid_b, base_b)));
    expect_resend(pasid_b, base_b, 1, what);
    if (host.page_requests(pasid_c, base_c) != 1)
      error($sformatf("%s: the miss after the reset was requested %0d times", what, host.page_requests(pasid_c, base_c)));
    wait_host_quiet();
    read_register(REG_STAT_CPL_DROPPED, dropped_end);
    if (dropped_end - dropped_start != 2)
      error($sformatf("%s: STAT_CPL_DROPPED rose by %0d, expected 2 for the answers to A and B", what,
                      dropped_end - dropped_start));
    host.wire_ns = 0.0;
    recover_from(errors_before);
  endtask

  task automatic run_drain_copies();
    for (int hif = 0; hif < 2; hif++)
      for (int stray = 0; stray < 2; stray++) case_drain_copy(hif, stray);
  endtask

  task automatic run_far_host();
    real lead_ns[4] = '{0.1, 0.3, 0.5, 0.7};
    for (int side = 0; side < 2; side++)
      foreach (lead_ns[index]) case_far_host_reset(side, lead_ns[index]);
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

  // prefetch disable (CONTROL.prefetch_off)

  task automatic write_prefetch_off(bit value);
    write_register(REG_CONTROL, {29'd0, value, use_core, 1'b1});
  endtask

  // Packets of the messages watched from here on are kept with their cycles for check_prefetch_requests.
  function automatic void watch_begin();
    foreach (board.watch[m]) board.watch[m] = 0;
    board.watched.delete();
    prefetch_changes.delete();
    prefetch_off_at_watch = prefetch_off;
  endfunction

  function automatic void watch_end();
    foreach (board.watch[m]) board.watch[m] = 0;
    board.watched.delete();
    prefetch_changes.delete();
  endfunction

  // Descriptors between the port and the predictor's update: the intake holds one per descriptor
  // credit, and S1 and S2 one each, with one more for margin.
  localparam int BEFORE_UPDATE = INTAKE_CREDITS + 3;

  // Whether a packet saw prefetch_off at 1 for certain. It sees the value of the last change that is
  // sure to reach it, and may also see a later change that lands while it is still ahead of the update.
  function automatic bit surely_off(watched_t packet);
    bit value = prefetch_off_at_watch;
    bit may_see_0;
    foreach (prefetch_changes[k]) if (packet.at > prefetch_changes[k].sure) value = prefetch_changes[k].value;
    may_see_0 = !value;
    foreach (prefetch_changes[k])
      if (packet.at <= prefetch_changes[k].sure && packet.index > prefetch_changes[k].count - BEFORE_UPDATE
          && !prefetch_changes[k].value)
        may_see_0 = 1;
    return !may_see_0;
  endfunction

  // Every request of a watched message asks for a page at or below the highest frontier that the
  // reference predictor reaches on the packets accepted before it, where every packet advances that may
  // have seen prefetch_off at 0. A demand miss lies at or below the highest page, which is at or below
  // the frontier. Returns the requests taken after the cycle given whose page lies above the highest
  // page at the time, which only a prefetch asks for.
  function automatic int check_prefetch_requests(string what, int first_request, longint after);
    context_t states[int];
    int message_of[int];
    int next = 0;
    int beyond = 0;
    for (int index = first_request; index < host.log.size(); index++) begin
      request_t request = host.log[index];
      while (next < board.watched.size() && board.watched[next].at < request.at) begin
        watched_t packet = board.watched[next];
        next++;
        if (packet.open) begin
          states[packet.msg] = packet.state;
          message_of[packet.state.pasid] = packet.msg;
        end else begin
          context_t state = states[packet.msg];
          void'(predict(state, packet.va, packet.length, surely_off(packet)));
          states[packet.msg] = state;
        end
      end
      if (message_of.exists(request.pasid)) begin
        context_t state = states[message_of[request.pasid]];
        if (request.vpn > state.frontier)
          error($sformatf("%s: msg %0d asks for page %0d at cycle %0d, beyond the frontier %0d that prefetch_off allows (highest page %0d)",
                          what, message_of[request.pasid], request.vpn - page_of(state.base, 0), request.at,
                          state.frontier - page_of(state.base, 0), state.highest - page_of(state.base, 0)));
        if (request.vpn > state.highest && request.at > after) beyond++;
      end
    end
    return beyond;
  endfunction

  // With no reset, flush or eviction, a message asks for each of its pages once.
  function automatic void check_no_repeats(string what, int first_request, int pasids[$]);
    for (int index = first_request; index < host.log.size(); index++)
      if (host.log[index].pasid inside {pasids})
        for (int other = first_request; other < index; other++)
          if (host.log[other].pasid == host.log[index].pasid && host.log[other].vpn == host.log[index].vpn)
            error($sformatf("%s: pasid %h vpn %h requested again at cycle %0d, first at cycle %0d", what,
                            host.log[index].pasid, host.log[index].vpn, host.log[index].at, host.log[other].at));
  endfunction

  // Packets on the pages given, one at a time with every answer taken before the next, and writes of
  // prefetch_off between them (STEP_OFF, STEP_ON). The requests must be the demand misses and the pages
  // that the reference predictor asks for, each once. Prefetches are not checked against the cache, so
  // a frontier that fell would show as a second request for a cached page.
  localparam int STEP_OFF = -1;
  localparam int STEP_ON = -2;

  task automatic check_prefetch_steps(string name, int msg, int steps[$], int message_pages);
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    context_t state = open_context(base, pasid, message_pages * 4096, 0);
    longint wanted[$];
    longint seen[$];
    int first_request;
    host.latency_min = 4;
    host.latency_max = 20;
    push_open(msg, base, pasid, message_pages * 4096, 0);
    wait_idle(4000, 0);
    first_request = host.log.size();
    foreach (steps[index]) begin
      if (steps[index] == STEP_OFF || steps[index] == STEP_ON) begin
        write_prefetch_off(steps[index] == STEP_OFF);
      end else begin
        longint offset = steps[index] * 4096 + (index % 32) * 128;
        longint prefetch;
        if (!(((base + offset) >> 12) inside {wanted})) wanted.push_back((base + offset) >> 12);
        prefetch = predict(state, base + offset, 128, prefetch_off);
        if (prefetch >= 0) wanted.push_back(prefetch);
        push_write(msg, offset, 128);
        wait_idle(4000, 0);
        wait_host_quiet();
      end
    end
    for (int index = first_request; index < host.log.size(); index++)
      if (host.log[index].pasid == pasid) seen.push_back(host.log[index].vpn);
    foreach (wanted[index])
      if (!(wanted[index] inside {seen}))
        error($sformatf("%s: page %0d was not requested", name, wanted[index] - (base >> 12)));
    foreach (seen[index]) begin
      if (!(seen[index] inside {wanted}))
        error($sformatf("%s: page %0d requested, which neither a demand miss nor the predictor asks for", name,
                        seen[index] - (base >> 12)));
      for (int other = 0; other < index; other++)
        if (seen[other] == seen[index]) error($sformatf("%s: page %0d requested twice", name, seen[index] - (base >> 12)));
    end
  endtask

  // A fresh message's first packet asks for its page and prefetches the next one unless prefetch_off
  // is 1. The packet is sent at a range of core edges around the write's cfg_ack, and must follow the
  // new value from PREFETCH_SEES_FROM on. The cycles measured are from cfg_ack to the packet's sample
  // edge, and from that edge to the prefetch request at the ATS port.
  localparam int PREFETCH_SEES_FROM = 1;

  task automatic case_prefetch_bound();
    string rate = use_core ? "full" : "reduced";
    int last_delay = use_core ? 16 : 11;
    longint new_from = 1 << 30;
    longint old_until = -(1 << 30);
    longint swept_min = 1 << 30;
    longint swept_max = -(1 << 30);
    longint port_min = 1 << 30;
    longint port_max = 0;
    longint ack_to_port = 0;
    host.latency_min = 4;
    host.latency_max = 20;
    for (int clear = 0; clear < 2; clear++) begin
      for (int delay = 0; delay <= last_delay; delay++) begin
        int pasid = make_pasid(MAP_4K);
        longint base = random_base(0);
        longint acknowledged, offset;
        int request;
        bit new_value;
        wait_idle(4000, 0);
        if (prefetch_off != clear[0]) write_prefetch_off(clear[0]);
        push_open(49, base, pasid, 64'd16 << 12, 0);
        wait_idle(4000, 0);
        fork
          write_prefetch_off(!clear[0]);
          begin
            @(posedge ck_cfg);
            repeat (delay) @(posedge core_clock);
            #0.05;
            push_write(49, 0, 128);
          end
        join
        acknowledged = ack_cycle;
        wait_idle(4000, 0);
        wait_host_quiet();
        offset = board.last_at - acknowledged;
        request = host.request_of(pasid, base + 4096, 0);
        new_value = clear ? request >= 0 : request < 0;
        if (offset < swept_min) swept_min = offset;
        if (offset > swept_max) swept_max = offset;
        if (new_value && offset < new_from) new_from = offset;
        if (!new_value && offset > old_until) old_until = offset;
        if (!new_value && offset >= PREFETCH_SEES_FROM)
          error($sformatf("prefetch_off %0d at %s rate: a packet sampled %0d core cycles after cfg_ack saw the old value",
                          !clear, rate, offset));
        if (request >= 0) begin
          if (host.log[request].at - board.last_at < port_min) port_min = host.log[request].at - board.last_at;
          if (host.log[request].at - board.last_at > port_max) port_max = host.log[request].at - board.last_at;
          if (!clear && host.log[request].at - acknowledged > ack_to_port) ack_to_port = host.log[request].at - acknowledged;
        end
      end
    end
    if (swept_min > -2 || swept_max < PREFETCH_SEES_FROM + 2)
      error($sformatf("prefetch_off bound at %s rate: packets swept from %0d to %0d cycles after cfg_ack only", rate,
                      swept_min, swept_max));
    note($sformatf("prefetch_off bound at %s rate: new value from packets sampled %0d cycles after cfg_ack, %s%0d (swept %0d to %0d)",
                   rate, new_from, "old value up to ", old_until, swept_min, swept_max));
    note($sformatf("prefetch_off bound at %s rate: prefetch request at the ATS port %0d to %0d cycles after its packet, %s%0d %s",
                   rate, port_min, port_max, "the last one under the old value ", ack_to_port, "cycles after cfg_ack"));
  endtask

  // prefetch_off set and cleared under a stream of 128-byte packets on four messages, at the rate in use.
  // Every page of the stream is asked for once, and no request goes beyond the frontier allowed by the
  // bit as each packet may have seen it. While the bit is set the prefetch counters stand still and
  // warm pages hit at one per cycle in 6 cycles.
  task automatic case_prefetch_traffic();
    string rate = use_core ? "full" : "reduced";
    int pasids[$];
    longint offsets[4];
    int first_request;
    int resumed;
    longint hits;
    longint sent, from, cleared;
    logic [31:0] pf_set, dropped_set, pf_held, dropped_held, pf_end, miss_before, miss_after;
    host.latency_min = 8;
    host.latency_max = 24;
    wait_idle();
    flush();
    watch_begin();
    first_request = host.log.size();
    for (int msg = 0; msg < 4; msg++) begin
      pasids.push_back(make_pasid(MAP_4K));
      board.watch[msg] = 1;
      push_open(msg, random_base(0), pasids[msg], 64'd64 << 12, 0);
      offsets[msg] = 0;
    end
    sent = transport.sent;
    for (int index = 0; index < 2000; index++) begin
      int msg = $urandom_range(3);
      push_write(msg, offsets[msg], 128);
      offsets[msg] += 128;
    end

    // set under the stream, counters still once the bound has passed
    while (transport.sent < sent + 500) wait_cycles(1);
    write_prefetch_off(1);
    wait_cycles(100);
    read_register(REG_STAT_PF, pf_set);
    read_register(REG_STAT_PF_DROPPED, dropped_set);
    if (transport.queue.size() == 0) error($sformatf("prefetch_off at %s rate: the stream ended before the counters were read", rate));
    wait_idle();
    read_register(REG_STAT_PF, pf_held);
    read_register(REG_STAT_PF_DROPPED, dropped_held);
    if (pf_held != pf_set || dropped_held != dropped_set)
      error($sformatf("prefetch_off at %s rate: STAT_PF went from %0d to %0d and STAT_PF_DROPPED from %0d to %0d with the bit set",
                      rate, pf_set, pf_held, dropped_set, dropped_held));

    // hits on warm pages with the bit set
    for (int index = 0; index < 700; index++) begin
      int msg = index % 4;
      push_write(msg, (64'($urandom_range(int'(offsets[msg] >> 12) - 1)) << 12) + 128 * $urandom_range(31), 128);
    end
    read_register(REG_STAT_MISS, miss_before);
    from = cycle + 2;
    board.set_window(from, from + 500);
    board.window_hits_only = 1;
    while (cycle < from + 500) wait_cycles(8);
    wait_idle();
    read_register(REG_STAT_MISS, miss_after);
    board.window_hits_only = 0;
    if (board.window_accepted != 500)
      error($sformatf("prefetch_off at %s rate: %0d of 500 cycles accepted a hit", rate, board.window_accepted));
    if (miss_after != miss_before) error($sformatf("prefetch_off at %s rate: %0d warm pages missed", rate, miss_after - miss_before));
    hits = board.window_accepted;
    board.set_window(-1, -1);
    board.probe = 1;
    board.probe_latency_min = 1 << 30;
    board.probe_latency_max = 0;
    for (int index = 0; index < 8; index++) begin
      push_write(index % 4, (64'($urandom_range(int'(offsets[index % 4] >> 12) - 1)) << 12) + 64, 128);
      send_spaced(24);
    end
    wait_idle();
    board.probe = 0;
    if (board.probe_latency_min != HIT_LATENCY || board.probe_latency_max != HIT_LATENCY)
      error($sformatf("prefetch_off at %s rate: hit latency %0d to %0d cycles, the specification gives %0d", rate,
                      board.probe_latency_min, board.probe_latency_max, HIT_LATENCY));
    note($sformatf("prefetch_off at %s rate: %0d of 500 cycles accepted a hit, latency %0d cycles", rate, hits,
                   board.probe_latency_max));

    // cleared under the stream
    sent = transport.sent;
    for (int index = 0; index < 900; index++) begin
      int msg = $urandom_range(3);
      push_write(msg, offsets[msg], 128);
      offsets[msg] += 128;
    end
    while (transport.sent < sent + 300) wait_cycles(1);
    write_prefetch_off(0);
    cleared = ack_cycle;
    wait_idle();
    read_register(REG_STAT_PF, pf_end);
    resumed = check_prefetch_requests($sformatf("prefetch_off at %s rate", rate), first_request, cleared);
    check_no_repeats($sformatf("prefetch_off at %s rate", rate), first_request, pasids);
    note($sformatf("prefetch_off at %s rate: %0d prefetches while the bit was set, %0d after it cleared, %0d of them %s",
                   rate, pf_held - pf_set, pf_end - pf_held, resumed, "above the highest page"));
    if (resumed < 4 || pf_end == pf_held)
      error($sformatf("prefetch_off at %s rate: prefetching did not resume once the bit cleared (%0d requests above the highest page)",
                      rate, resumed));
    watch_end();
  endtask

  // E4: prefetches allocated with ats_req_ready low wait across the write of prefetch_off. They are sent
  // and counted once ready rises, and the packets after the write, whose highest page rises past pages
  // that are pending, allocate and drop nothing. Cleared again, the predictor goes on from its frontier.
  task automatic case_prefetch_waiting();
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    context_t state = open_context(base, pasid, 64'd32 << 12, 0);
    int pages[$] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, STEP_OFF, 2, 3, 4, 5};
    longint wanted[$];
    longint seen[$];
    int first, prefetches = 0;
    logic [31:0] pf_start, dropped_start, requests_start, pf_waiting, dropped_off, pf_end, dropped_end, requests_end;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    if (prefetch_off) write_prefetch_off(0);
    push_open(48, base, pasid, 64'd32 << 12, 0);
    wait_idle(4000, 0);
    read_register(REG_STAT_PF, pf_start);
    read_register(REG_STAT_PF_DROPPED, dropped_start);
    read_register(REG_STAT_ATS_REQ, requests_start);
    first = host.log.size();
    host.ready_pct = 0;
    foreach (pages[index]) begin
      if (pages[index] == STEP_OFF) begin
        wait_cycles(100);
        read_register(REG_STAT_PF, pf_waiting);
        write_prefetch_off(1);
      end else begin
        longint offset = pages[index] * 4096 + index * 128;
        longint prefetch;
        if (!(((base + offset) >> 12) inside {wanted})) wanted.push_back((base + offset) >> 12);
        prefetch = predict(state, base + offset, 128, prefetch_off);
        if (prefetch >= 0) begin
          wanted.push_back(prefetch);
          prefetches++;
        end
        push_write(48, offset, 128);
        send_spaced(3);
      end
    end
    wait_cycles(100);
    read_register(REG_STAT_PF_DROPPED, dropped_off);
    if (host.log.size() != first) error("E4: requests were taken with ats_req_ready low");
    host.ready_pct = 100;
    wait_idle();
    wait_host_quiet();
    read_register(REG_STAT_PF, pf_end);
    read_register(REG_STAT_PF_DROPPED, dropped_end);
    read_register(REG_STAT_ATS_REQ, requests_end);
    for (int index = first; index < host.log.size(); index++) seen.push_back(host.log[index].vpn);
    if (seen.size() != wanted.size())
      error($sformatf("E4: %0d requests, the reference predictor and demand misses make %0d", seen.size(), wanted.size()));
    foreach (wanted[index])
      if (!(wanted[index] inside {seen})) error($sformatf("E4: page %0d was not requested", wanted[index] - (base >> 12)));
    foreach (seen[index])
      if (!(seen[index] inside {wanted}))
        error($sformatf("E4: page %0d requested after prefetch_off was set, which no packet before it asks for",
                        seen[index] - (base >> 12)));
    if (pf_end - pf_start != prefetches)
      error($sformatf("E4: STAT_PF rose by %0d, %0d prefetches were allocated before the write", pf_end - pf_start, prefetches));
    if (dropped_off != dropped_start || dropped_end != dropped_start)
      error($sformatf("E4: STAT_PF_DROPPED rose by %0d with prefetch_off set", dropped_end - dropped_start));
    if (requests_end - requests_start != wanted.size())
      error($sformatf("E4: STAT_ATS_REQ rose by %0d for %0d requests", requests_end - requests_start, wanted.size()));
    note($sformatf("E4: %0d prefetches waited with ats_req_ready low, %0d of them counted in STAT_PF before the write, %s%0d",
                   prefetches, pf_waiting - pf_start, "after ready rose ", pf_end - pf_start));

    // cleared, the next packet that raises the highest page asks for the page after the frontier
    write_prefetch_off(0);
    begin
      longint prefetch = predict(state, base + 6 * 4096, 128, 0);
      string pages = "";
      push_write(48, 6 * 4096, 128);
      wait_idle();
      wait_host_quiet();
      for (int index = first + seen.size(); index < host.log.size(); index++)
        pages = {pages, $sformatf(" %0d", host.log[index].vpn - (base >> 12))};
      if (prefetch < 0 || host.requests_for(pasid, prefetch) != 1 || host.log.size() - first != seen.size() + 1)
        error($sformatf("E4: after prefetch_off cleared, a packet on page 6 asked for pages%s, the reference predictor for page %0d",
                        pages, prefetch - (base >> 12)));
    end
  endtask

  task automatic run_prefetch_off();
    // the bench's predictor on pages 0, 0, then 0 with the bit set, then 0 with it cleared
    begin
      context_t state = open_context(0, 1, 16 * 4096, 0);
      bit off[4] = '{0, 0, 1, 0};
      longint example[$] = '{1, 2, -1, 3};
      longint asked[$];
      foreach (off[index]) asked.push_back(predict(state, 0, 128, off[index]));
      if (asked != example) error("the bench's predictor does not resume from the frontier after prefetch_off");
    end

    for (int full = 0; full < 2; full++) begin
      if (full != use_core) set_rate(full);
      case_prefetch_bound();
      case_prefetch_traffic();
      check_prefetch_steps("E5: pages 0, 0, bit set, 0, bit cleared, 0, 0", 56, '{0, 0, STEP_OFF, 0, STEP_ON, 0, 0}, 16);
      check_prefetch_steps("highest page raised with prefetch_off set", 56, '{0, STEP_OFF, 1, 5, 3, STEP_ON, 2, 5, 6}, 16);
      check_prefetch_steps("prefetch_off near the message's last page", 56, '{0, STEP_OFF, 0, STEP_ON, 0, 0, 0, 0}, 4);
    end
    case_prefetch_waiting();
    check_stats("prefetch_off");
  endtask

  // rst_cfg_n alone with prefetch_off set, under a stream on four watched messages and random traffic
  // on others. The bit reads 0 after the reset and prefetching resumes.
  task automatic case_prefetch_port_reset();
    string rate = use_core ? "full" : "reduced";
    int pasids[$];
    longint offsets[4];
    int first_request, resumed;
    longint sent, released;
    wait_idle();
    watch_begin();
    first_request = host.log.size();
    for (int msg = 0; msg < 4; msg++) begin
      pasids.push_back(make_pasid(MAP_4K));
      board.watch[msg] = 1;
      push_open(msg, random_base(0), pasids[msg], 64'd64 << 12, 0);
      offsets[msg] = 0;
    end
    sent = transport.sent;
    for (int index = 0; index < 1600; index++) begin
      if ($urandom_range(3) == 0) begin
        random_traffic(1, 8, 8);
      end else begin
        int msg = $urandom_range(3);
        push_write(msg, offsets[msg], 128);
        offsets[msg] += 128;
      end
    end
    while (transport.sent < sent + 300) wait_cycles(1);
    write_prefetch_off(1);
    while (transport.sent < sent + 800) wait_cycles(1);
    #($urandom_range(999) / 100.0);
    cfg_reset(CFG_RESET_NS);
    released = cycle;
    expect_register(REG_CONTROL, {29'd0, 1'b0, use_core, 1'b1}, "CONTROL after a register port reset with prefetch_off set");
    if (transport.queue.size() == 0) error($sformatf("rst_cfg_n with prefetch_off set at %s rate: the stream ended first", rate));
    wait_idle(100000);
    resumed = check_prefetch_requests($sformatf("rst_cfg_n with prefetch_off set at %s rate", rate), first_request, released);
    note($sformatf("rst_cfg_n with prefetch_off set at %s rate: %0d requests above the highest page after the reset", rate, resumed));
    if (resumed == 0) error($sformatf("rst_cfg_n with prefetch_off set at %s rate: prefetching did not resume", rate));
    watch_end();
  endtask

  // A write of prefetch_off in the first ck_cfg cycle after a reset ends, the bit at the other value
  // before the reset.
  task automatic case_prefetch_after_reset(int kind, bit value);
    string name = kind == 0 ? "core" : kind == 1 ? "ck_hif" : "register port";
    string what = $sformatf("prefetch_off %0d written in the first cycle after the %s reset", value, name);
    wait_idle();
    if (prefetch_off == value) write_prefetch_off(!value);
    case (kind)
      0: core_reset(CORE_RESET_NS, 1, 1);
      1: hif_reset(HIF_RESET_NS, 1);
      default: cfg_reset(CFG_RESET_NS);
    endcase
    write_register(REG_CONTROL, {29'd0, value, use_core, 1'b1}, 1);
    if (kind == 0) wait_credits(2000);
    expect_register(REG_CONTROL, {29'd0, value, use_core, 1'b1}, what);
    if (value) check_prefetch_steps(what, 51, '{0, 0, 2, STEP_ON, 2}, 16);
    else check_prefetch_steps(what, 51, '{0, 0, STEP_OFF, 0, STEP_ON, 0}, 16);
  endtask

  task automatic run_prefetch_off_resets();
    host.latency_min = 4;
    host.latency_max = 40;

    // a core reset keeps the bit
    wait_idle();
    write_prefetch_off(1);
    core_reset(CORE_RESET_NS);
    wait_credits(2000);
    expect_register(REG_CONTROL, 32'h5, "CONTROL after a core reset with prefetch_off set");
    check_prefetch_steps("prefetch_off kept by a core reset", 50, '{0, 0, 1}, 16);

    for (int full = 0; full < 2; full++) begin
      set_rate(full);
      case_prefetch_port_reset();
    end
    for (int kind = 0; kind < 3; kind++) begin
      case_prefetch_after_reset(kind, 1);
      case_prefetch_after_reset(kind, 0);
    end
    check_stats("after prefetch_off across resets");
  endtask

  // The bit written during a handover after quiesce, in the access that writes rate or in the next one,
  // then in the access that writes rate while traffic races the handover.
  task automatic run_prefetch_off_rate();
    logic [31:0] status;
    core_running = 1;
    wait_ns(50);
    host.latency_min = 2;
    host.latency_max = 30;
    for (int round = 0; round < 4; round++) begin
      bit full = !use_core;
      bit value = !prefetch_off;
      bit followed = 0;
      string what = $sformatf("prefetch_off %0d written %s rate %0d", value, round % 2 ? "right after" : "with", full);
      quiesce_port();
      either_source = 1;
      if (round % 2 == 0) begin
        write_register(REG_CONTROL, {29'd0, value, full, 1'b0});
      end else begin
        write_register(REG_CONTROL, {29'd0, prefetch_off, full, 1'b0});
        write_register(REG_CONTROL, {29'd0, value, full, 1'b0}, 1);
      end
      for (int tries = 0; tries < 40 && !followed; tries++) begin
        read_register(REG_STATUS, status);
        followed = status[1] == full;
      end
      if (!followed) error($sformatf("%s: STATUS.active_rate does not follow", what));
      use_core = full;
      either_source = 0;
      write_register(REG_CONTROL, {29'd0, value, full, 1'b1});
      expect_register(REG_CONTROL, {29'd0, value, full, 1'b1}, what);
      check_prefetch_steps(what, 52, '{0, 0}, 16);
    end
    case_rate_racing(6, 1);
    if (prefetch_off) write_prefetch_off(0);
    check_stats("after prefetch_off across rate changes");
  endtask

  // pending table: prefetches against other messages' entries, page sizes, fills with no entry free

  // Pages 1 to 4 of a buffer are pending as demand misses of one-page messages, with every answer held,
  // on the entries after 0, 4, 8 or 12 fillers, whose answers are then released. A 16-page message
  // over the buffer then prefetches pages 1 to 4. Under the same PASID, even or odd, each prefetch
  // matches a pending entry and is dropped and counted; under a PASID one bit apart each is requested.
  task automatic case_prefetch_other_message();
    for (int round = 0; round < 12; round++) begin
      int fillers = 4 * (round / 3);
      int kind = round % 3;
      int filler_pasid = make_pasid(MAP_4K);
      int first_pasid = make_pasid(MAP_4K);
      int second_pasid;
      longint base = random_base(0);
      longint filler_base[$];
      int first_request;
      logic [31:0] dropped_before, dropped_after;
      string what;
      first_pasid[0] = kind == 1;
      second_pasid = kind < 2 ? first_pasid : first_pasid ^ (1 << $urandom_range(15));
      what = $sformatf("prefetches of pages pending from entry %0d on, pasid %h then %h", fillers, first_pasid, second_pasid);
      wait_idle();
      host.hold = 1;
      for (int index = 0; index < fillers; index++) begin
        filler_base.push_back(random_base(0));
        push_open(50 + index, filler_base[index], filler_pasid, 4096, 0);
        push_write(50 + index, 0, 64);
      end
      send_spaced(20);
      for (int page = 1; page <= 4; page++) begin
        push_open(35 + page, base + page * 4096, first_pasid, 4096, 0);
        push_write(35 + page, 0, 64);
      end
      send_spaced(20);
      foreach (filler_base[index]) host.release_page(filler_pasid, filler_base[index]);
      wait_cycles(300);

      // page 0 four times: a demand miss and prefetches of pages 1 to 4
      read_register(REG_STAT_PF_DROPPED, dropped_before);
      first_request = host.log.size();
      push_open(31, base, second_pasid, 64'd16 << 12, 0);
      send_spaced(4);
      for (int index = 0; index < 4; index++) begin
        push_write(31, 128 * index, 128);
        send_spaced(8);
      end
      wait_cycles(200);
      read_register(REG_STAT_PF_DROPPED, dropped_after);
      for (int index = first_request; index < host.log.size(); index++) begin
        longint page = host.log[index].vpn - (base >> 12);
        if (host.log[index].pasid != second_pasid || page < 0 || page > (kind < 2 ? 0 : 4))
          error($sformatf("%s: request for pasid %h page %0d", what, host.log[index].pasid, page));
      end
      if (host.log.size() - first_request != (kind < 2 ? 1 : 5))
        error($sformatf("%s: %0d requests, %0d expected", what, host.log.size() - first_request, kind < 2 ? 1 : 5));
      if (dropped_after - dropped_before != (kind < 2 ? 4 : 0))
        error($sformatf("%s: STAT_PF_DROPPED rose by %0d, %0d expected", what, dropped_after - dropped_before, kind < 2 ? 4 : 0));
      host.release_all();
      wait_idle();
    end
  endtask

  // A 2 MB prefetch and a demand miss under the 4 KB hint on a 4 KB page inside it, from two messages of
  // one PASID, one to three admissions apart, with every answer held. No pending entry and no demand
  // of the same page size holds the prefetched page, so it is requested at every spacing and
  // STAT_PF_DROPPED stays. The demand is requested once, or merges behind the prefetch once that is
  // pending.
  task automatic case_prefetch_other_size();
    for (int spacing = 1; spacing <= 3; spacing++) begin
      int pasid = make_pasid(MAP_2M);
      longint base = random_base(1);
      longint inner_base = base + (64'd1 << 21) + 3 * 4096;
      int first_request;
      int demand, prefetch, inner;
      logic [31:0] dropped_before, dropped_after;
      wait_idle();
      host.hold = 1;
      read_register(REG_STAT_PF_DROPPED, dropped_before);
      first_request = host.log.size();
      push_open(32, base, pasid, 64'd4 << 20, 1);
      push_open(33, inner_base, pasid, 4096, 0);
      send_spaced(4);

      // back to back, with opens of another message between the two packets
      push_write(32, 0, 128);
      for (int index = 1; index < spacing; index++) push_open(34, random_base(0), make_pasid(MAP_4K), 4096, 0);
      push_write(33, 0, 128);
      send_spaced(1);
      wait_cycles(200);
      read_register(REG_STAT_PF_DROPPED, dropped_after);
      demand = host.requests_for(pasid, base >> 12);
      prefetch = host.requests_for(pasid, (base + (64'd1 << 21)) >> 12);
      inner = host.requests_for(pasid, inner_base >> 12);
      if (demand != 1 || prefetch != 1 || inner > 1 || host.log.size() - first_request != 1 + prefetch + inner)
        error($sformatf("2 MB prefetch and a 4 KB demand inside it %0d admissions apart: %0d, %0d and %0d requests for %s",
                        spacing, demand, prefetch, inner, "the demand, the prefetch and the 4 KB page"));
      if (dropped_after != dropped_before)
        error($sformatf("2 MB prefetch and a 4 KB demand inside it %0d admissions apart: STAT_PF_DROPPED rose by %0d",
                        spacing, dropped_after - dropped_before));
      note($sformatf("2 MB prefetch and a 4 KB demand inside it %0d admissions apart: %0d requests", spacing,
                     host.log.size() - first_request));
      host.release_all();
      wait_idle();
    end
  endtask

  // The 2 MB prefetch of page r + 1 and a 4 KB demand on the first 4 KB page of r + 1, which has the
  // prefetch's page number at 4 KB, from two messages of one PASID, in both orders and 0 to 12 cycles
  // apart, with every answer held. The sizes differ, so the prefetch is requested and counted in STAT_PF
  // and STAT_PF_DROPPED stays; the demand is requested once, or merges behind the prefetch.
  task automatic case_prefetch_first_page();
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap <= 12; gap++) begin
        string leader = "the prefetching packet";
        string what;
        int pasid = make_pasid(MAP_2M);
        longint base = random_base(1);
        longint inner = base + (64'd1 << 21);
        int first = order ? 33 : 32;
        int second = order ? 32 : 33;
        int first_seq, second_seq, first_request, demand, shared;
        logic [31:0] prefetches_before, prefetches_after, dropped_before, dropped_after;
        if (order) leader = "the demand";
        what = $sformatf("2 MB prefetch and a 4 KB demand on its first page, %s first, %0d cycles between", leader, gap);
        wait_idle();
        host.hold = 1;
        read_register(REG_STAT_PF, prefetches_before);
        read_register(REG_STAT_PF_DROPPED, dropped_before);
        first_request = host.log.size();
        push_open(32, base, pasid, 64'd4 << 20, 1);
        push_open(33, inner, pasid, 4096, 0);
        send_spaced(4);

        // opens of another message fill the gap, so that both packets are accepted at a known spacing
        first_seq = next_seq[first];
        second_seq = next_seq[second];
        push_write(first, 0, 128);
        for (int index = 0; index < gap; index++) push_open(34, random_base(0), make_pasid(MAP_4K), 4096, 0);
        push_write(second, 0, 128);
        send_spaced(1);
        wait_cycles(200);
        if (board.packets[(second << 14) | second_seq].accepted - board.packets[(first << 14) | first_seq].accepted != gap + 1)
          error($sformatf("%s: the packets were accepted %0d cycles apart", what,
                          board.packets[(second << 14) | second_seq].accepted - board.packets[(first << 14) | first_seq].accepted));
        read_register(REG_STAT_PF, prefetches_after);
        read_register(REG_STAT_PF_DROPPED, dropped_after);
        demand = host.requests_for(pasid, base >> 12);
        shared = host.requests_for(pasid, inner >> 12);
        if (demand != 1 || shared < 1 || shared > 2 || host.log.size() - first_request != demand + shared)
          error($sformatf("%s: %0d requests for page r, %0d for the first 4 KB page of r + 1, %0d in all", what, demand,
                          shared, host.log.size() - first_request));
        if (prefetches_after - prefetches_before != 1)
          error($sformatf("%s: STAT_PF rose by %0d, expected 1 for the 2 MB prefetch", what, prefetches_after - prefetches_before));
        if (dropped_after != dropped_before)
          error($sformatf("%s: STAT_PF_DROPPED rose by %0d", what, dropped_after - dropped_before));
        host.release_all();
        wait_idle();
      end
    end
  endtask

  // Every pending entry holds a cold page (y, y + 2, ..., y + 30), six misses on other pages wait for
  // an entry, and then four packets arrive on page y, two of them crossing into y + 1. Only y's answer
  // is returned: the four park behind y's entry, as no older packet of y waits, and leave with it
  // within 400 core cycles, in the order accepted.
  task automatic case_merge_while_waiting();
    string what = "packets on a pending page while misses wait for an entry";
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    longint offsets[4] = '{'h100, 4096 - 64, 'h400, 4096 - 32};
    int lengths[4] = '{256, 128, 256, 200};
    int seqs[$];
    int first_request, beats;
    longint start;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    wait_host_quiet();
    host.hold = 1;
    first_request = host.log.size();
    for (int index = 0; index < MERGE_DEPTH; index++) begin
      push_open(64 + index, base + 2 * index * 4096, pasid, 4096, 0);
      push_write(64 + index, 0, 64);
    end
    wait_unanswered(MERGE_DEPTH, what);
    for (int index = 0; index < 6; index++) begin
      push_open(80 + index, random_base(0), make_pasid(MAP_4K), 4096, 0);
      push_write(80 + index, 0, 64);
    end
    send_spaced(40);

    push_open(86, base, pasid, 2 * 4096, 0);
    board.trace_msg = 86;
    board.trace.delete();
    foreach (offsets[index]) begin
      seqs.push_back(next_seq[86]);
      push_write(86, offsets[index], lengths[index]);
    end
    send_spaced(100);
    if (host.log.size() - first_request != MERGE_DEPTH)
      error($sformatf("%s: %0d requests with every entry in use, expected %0d", what, host.log.size() - first_request,
                      MERGE_DEPTH));

    beats = host.beats_accepted;
    host.release_page(pasid, base);
    wait_beats(beats + 1, what);
    start = cycle;
    while (board.trace.size() < 4 && cycle - start < 400) wait_cycles(1);
    if (board.trace.size() < 4)
      error($sformatf("%s: %0d of the 4 packets on page y left within 400 core cycles of its answer", what,
                      board.trace.size()));
    else if (board.trace != seqs)
      error($sformatf("%s: the packets on page y left as seq %p, accepted as %p", what, board.trace, seqs));
    board.trace_msg = -1;
    host.release_all();
    wait_idle();
  endtask

  // Every entry held, then 40 misses on one page w wait, and P_old on page z behind them. Half the held
  // answers return: one retry allocates w, and the others merge or hit one at a time, so P_old waits
  // while entries stay free. A packet of another message on page z - 1 then prefetches z, and P_new
  // on z follows two or five cycles later, when z's entry is issued and P_old still waits. P_new must
  // not leave before P_old.
  task automatic case_waiting_prefetch_order();
    int filler_pasid = make_pasid(MAP_4K);
    longint filler_base = random_base(0);
    int prefetched = 0;
    int rounds = 0;
    host.latency_min = 4;
    host.latency_max = 20;
    for (int round = 0; round < 6; round++) begin
      int delay = 40 + 30 * (round / 2);
      int gap = round % 2 ? 5 : 2;
      string what = $sformatf("a waiting packet and a younger one on its page, prefetch %0d cycles after the release, P_new %0d later",
                              delay, gap);
      int pasid = make_pasid(MAP_4K);
      longint base = random_base(0) | 64'h1000;
      longint wait_base = random_base(0);
      int old_seq, new_seq;
      logic [31:0] prefetches_before, prefetches_after;
      longint start;
      wait_idle();
      wait_host_quiet();
      read_register(REG_STAT_PF, prefetches_before);
      for (int index = 0; index < MERGE_DEPTH; index++) begin
        host.hold_page(filler_pasid, filler_base + index * 4096);
        push_open(64 + index, filler_base + index * 4096, filler_pasid, 4096, 0);
        push_write(64 + index, 0, 64);
      end
      wait_unanswered(MERGE_DEPTH, what);
      push_open(80, wait_base, make_pasid(MAP_4K), 4096, 0);
      for (int index = 0; index < 40; index++) push_write(80, index * 64, 64);
      push_open(100, base, pasid, 4096, 0);
      push_open(101, base - 4096, pasid, 2 * 4096, 0);
      board.trace_msg = 100;
      board.trace.delete();
      old_seq = next_seq[100];
      push_write(100, 0, 64);
      send_spaced(40);

      // half the entries free, then the prefetch of z and P_new
      host.hold_page(pasid, base);
      for (int index = 0; index < MERGE_DEPTH / 2; index++) host.release_page(filler_pasid, filler_base + index * 4096);
      wait_cycles(delay);
      push_write(101, 0, 64);
      for (int index = 1; index < gap; index++) push_open(102, random_base(0), make_pasid(MAP_4K), 4096, 0);
      new_seq = next_seq[100];
      push_write(100, 128, 64);
      send_spaced(400);
      read_register(REG_STAT_PF, prefetches_after);
      prefetched += prefetches_after - prefetches_before;
      rounds++;
      host.release_all();
      start = cycle;
      while (board.trace.size() < 2 && cycle - start < 4000) wait_cycles(4);
      if (board.trace.size() != 2)
        error($sformatf("%s: %0d of 2 packets left", what, board.trace.size()));
      else if (board.trace[0] != old_seq)
        error($sformatf("%s: seq %0d left before the waiting seq %0d", what, new_seq, old_seq));
      board.trace_msg = -1;
      wait_idle();
      filler_base = filler_base + 64'd16 * 4096;
    end
    note($sformatf("a waiting packet and a younger one on its page: page z was prefetched in %0d of %0d rounds", prefetched, rounds));
    if (prefetched == 0) error("a waiting packet and a younger one on its page: z was never prefetched, so the case missed its race");
  endtask

  // Every entry held, then 40 misses on page w and P_old on page z wait. The pass over them keeps its
  // first retry for want of an entry and is still running when half the held answers return, so it
  // allocates nothing more, and the prefetch of z that a packet on z - 1 asks for is allocated after a
  // kept retry. Q1 to Q8 on z follow one every 50 cycles, and the later ones look up early in the next
  // pass, while P_old still waits at its end. Each must join the waiting chain and leave after P_old.
  task automatic case_prefetch_after_kept();
    string rate = use_core ? "full" : "reduced";
    string what = $sformatf("packets on a page prefetched in a pass that kept a retry, at %s rate", rate);
    int filler_pasid = make_pasid(MAP_4K);
    longint filler_base = random_base(0);
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0) | 64'h1000;
    int seqs[$];
    logic [31:0] prefetches_before, prefetches_after;
    longint released, start;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_idle();
    wait_host_quiet();
    if (prefetch_off) write_prefetch_off(0);
    read_register(REG_STAT_PF, prefetches_before);

    // every entry held, then w's packets and P_old wait
    for (int index = 0; index < MERGE_DEPTH; index++) begin
      host.hold_page(filler_pasid, filler_base + index * 4096);
      push_open(64 + index, filler_base + index * 4096, filler_pasid, 4096, 0);
      push_write(64 + index, 0, 64);
    end
    wait_unanswered(MERGE_DEPTH, what);
    push_open(80, random_base(0), make_pasid(MAP_4K), 4096, 0);
    for (int index = 0; index < 40; index++) push_write(80, index * 64, 64);
    push_open(100, base, pasid, 4096, 0);
    push_open(101, base - 4096, pasid, 2 * 4096, 0);
    board.trace_msg = 100;
    board.trace.delete();
    seqs.push_back(next_seq[100]);
    push_write(100, 0, 64);
    send_spaced(40);

    // half the answers, the prefetch of z, then Q1 to Q8
    host.hold_page(pasid, base);
    for (int index = 0; index < MERGE_DEPTH / 2; index++) host.release_page(filler_pasid, filler_base + index * 4096);
    released = cycle;
    wait_cycles(60);
    push_write(101, 0, 64);
    for (int index = 1; index <= 8; index++) begin
      while (cycle < released + 50 + 50 * index) wait_cycles(1);
      seqs.push_back(next_seq[100]);
      push_write(100, index * 64, 64);
    end
    send_spaced(200);
    read_register(REG_STAT_PF, prefetches_after);
    if (prefetches_after - prefetches_before != 1)
      error($sformatf("%s: %0d prefetches sent, expected 1 for z, so the case missed its condition", what,
                      prefetches_after - prefetches_before));

    host.release_all();
    start = cycle;
    while (board.trace.size() < seqs.size() && cycle - start < 4000) wait_cycles(4);
    if (board.trace.size() != seqs.size())
      error($sformatf("%s: %0d of %0d packets on z left", what, board.trace.size(), seqs.size()));
    else if (board.trace != seqs)
      error($sformatf("%s: the packets on z left as seq %p, accepted as %p", what, board.trace, seqs));
    board.trace_msg = -1;
    wait_idle();
  endtask

  // Every page's first parts leave in the order they were accepted, over the commands logged since the
  // log was cleared. Second parts are translated on their own and may leave in any order. The first
  // packet out of order is reported, and the rest of its page is not checked.
  function automatic void check_page_order(string what);
    departure_t last[string];
    foreach (board.departures[index]) begin
      departure_t departure = board.departures[index];
      string page = $sformatf("pasid %h vpn %h", departure.pasid, departure.page);
      if (departure.part != 0 || last.exists(page) && last[page].index < 0) continue;
      if (last.exists(page) && departure.index < last[page].index) begin
        error($sformatf("%s: on %s, msg %0d seq %0d (accepted at cycle %0d) left at cycle %0d, after seq %0d (accepted at cycle %0d, left at cycle %0d)",
                        what, page, departure.msg, departure.seq, departure.accepted, departure.left, last[page].seq,
                        last[page].accepted, last[page].left));
        last[page].index = -1;
      end else begin
        last[page] = departure;
      end
    end
  endfunction

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // core cycle in which a packet's first part left, or -1
  function automatic longint left_at(int msg, int seq);
    foreach (board.departures[index])
      if (board.departures[index].msg == msg && board.departures[index].seq == seq && board.departures[index].part == 0)
        return board.departures[index].left;
    return -1;
  endfunction

  // Core cycles from a completion taken on ats_cpl to the last of count packets on its chain at the DMA
  // port, with others more replays due ahead of them. The completion is written and its Gray pointer
  // moves in 2 ck_hif cycles. The core then takes up to 5 cycles: one to its next edge, since the
  // clocks are asynchronous, two synchronizer flops, the macro read and the completion register.
  // Merge hands the chain to parking 2 cycles after the completion, one chain alone replays one packet
  // in 2 cycles, the replay queue offers one replay per cycle to admission, and a replay reaches
  // dma_valid within the hit latency limit.
  function automatic int replay_bound(int count, int others);
    real core_ns = use_core ? 2.0 * core_half : 1.6;
    int crossing = int'($ceil(2 * 2.0 / core_ns)) + 5;
    return crossing + 2 + 2 * count + others + HIT_LATENCY_LIMIT;
  endfunction

  // One round of the issued-page cases, with prefetch_off set and every answer held. Sixteen cold pages
  // y, y + 2, ..., y + 30 take every entry, then P on page b = y + 50 and R on page c = y + 52 one cycle
  // later wait for an entry. y's answer lets P's retry request b while R still waits, and Q1 to Q6
  // follow on b, one every other cycle. With others_free the other 15 answers are released as Q1 (or
  // Q6) is accepted, else the table stays full. b's answer is released delay cycles after Q6 is
  // accepted. P and Q1 to Q6 must all park behind b's entry and leave with its answer, in the order
  // they were accepted, and so must every other page's packets.
  task automatic issued_page_round(string what, bit others_free, bit release_at_first, int delay,
                                  inout logic [31:0] merges, inout logic [31:0] hits);
    int msg = 64;
    int filler = 65;
    int pasid = make_pasid(MAP_4K);
    longint y = random_base(0);
    longint page_b = y + 50 * 4096;
    longint page_c = y + 52 * 4096;
    string names[7] = '{"P", "Q1", "Q2", "Q3", "Q4", "Q5", "Q6"};
    int seqs[7];
    longint accepted[7];
    longint left[7];
    int r_seq, first_request, request_b, bound, reached;
    longint answer, start, released;
    logic [31:0] merges_after, hits_after;
    string times = "";
    host.latency_min = 4;
    host.latency_max = 20;
    wait_host_quiet();
    host.hold = 1;
    first_request = host.log.size();
    board.departures.delete();
    board.log_departures = 1;

    // sixteen cold pages take every entry
    push_open(msg, y, pasid, 64'd64 << 12, 0);
    for (int index = 0; index < MERGE_DEPTH; index++) push_write(msg, 2 * index * 4096 + 64, 64);
    wait_unanswered(MERGE_DEPTH, what);
    send_spaced(20);

    // P and R wait for an entry
    seqs[0] = next_seq[msg];
    push_write(msg, 50 * 4096 + 'h100, 64);
    r_seq = next_seq[msg];
    push_write(msg, 52 * 4096 + 'h100, 64);
    send_spaced(40);
    accepted[0] = board.packets[(msg << 14) | seqs[0]].accepted;
    if (board.packets[(msg << 14) | r_seq].accepted != accepted[0] + 1)
      error($sformatf("%s: R was accepted %0d cycles after P, not 1", what, board.packets[(msg << 14) | r_seq].accepted - accepted[0]));
    if (host.log.size() - first_request != MERGE_DEPTH)
      error($sformatf("%s: %0d requests with every entry in use, expected %0d", what, host.log.size() - first_request, MERGE_DEPTH));

    // y's answer frees one entry, which P's retry takes for b
    host.release_page(pasid, y);
    wait_request(pasid, page_b, 1, what);
    request_b = host.request_of(pasid, page_b, 0);
    if (host.page_requests(pasid, page_c) != 0) error($sformatf("%s: c was requested before b, ahead of the older P", what));

    // Q1 to Q6 on b, one every other cycle, with opens of another message between them
    for (int index = 1; index < 7; index++) begin
      seqs[index] = next_seq[msg];
      push_write(msg, 50 * 4096 + 'h100 + index * 'h100, 64);
      if (index < 6) push_open(filler, random_base(0), make_pasid(MAP_4K), 4096, 0);
    end
    if (others_free) begin
      int key = (msg << 14) | seqs[release_at_first ? 1 : 6];
      while (!board.packets.exists(key) || board.packets[key].accepted > cycle) wait_cycles(1);
      for (int index = 1; index < MERGE_DEPTH; index++) host.release_page(pasid, y + 2 * index * 4096);
    end
    while (!board.packets.exists((msg << 14) | seqs[6])) wait_cycles(1);
    for (int index = 1; index < 7; index++) accepted[index] = board.packets[(msg << 14) | seqs[index]].accepted;
    for (int index = 2; index < 7; index++)
      if (accepted[index] - accepted[index - 1] != 2)
        note($sformatf("%s: %s accepted %0d cycles after %s", what, names[index], accepted[index] - accepted[index - 1],
                       names[index - 1]));

    // b's answer
    while (cycle < accepted[6] + delay) wait_cycles(1);
    if (!others_free && host.page_requests(pasid, page_c) != 0)
      error($sformatf("%s: c was requested while every entry was held", what));
    host.release_page(pasid, page_b);
    start = cycle;
    while (host.log[request_b].filled_at < 0 && cycle - start < 2000) wait_cycles(1);
    answer = host.log[request_b].filled_at;
    if (answer < 0) error($sformatf("%s: the block did not take b's answer", what));
    bound = replay_bound(7, others_free ? MERGE_DEPTH - 1 : 0);
    reached = 0;
    while (answer >= 0 && reached < 7 && cycle <= answer + bound) begin
      wait_cycles(1);
      reached = 0;
      foreach (seqs[index]) if (left_at(msg, seqs[index]) >= 0) reached++;
    end
    foreach (seqs[index]) begin
      left[index] = left_at(msg, seqs[index]);
      times = {times, $sformatf(" %s %s", names[index], left[index] < 0 ? "not yet" : signed_text(left[index] - answer))};
    end
    if (reached < 7)
      error($sformatf("%s: %0d of P and Q1 to Q6 left within %0d core cycles of b's answer:%s", what, reached, bound, times));

    // The other answers are held for 600 cycles after b's, so that a packet left waiting for an unrelated
    // entry shows as such. Then everything is answered, and every page is checked for its order.
    while (answer >= 0 && reached < 7 && cycle < answer + 600) begin
      wait_cycles(4);
      reached = 0;
      foreach (seqs[index]) if (left_at(msg, seqs[index]) >= 0) reached++;
    end
    released = cycle;
    host.release_all();
    wait_idle();
    times = "";
    foreach (seqs[index]) begin
      left[index] = left_at(msg, seqs[index]);
      times = {times, $sformatf(" %s %s", names[index], signed_text(left[index] - answer))};
    end
    for (int index = 1; index < 7; index++)
      if (left[index] < left[index - 1])
        error($sformatf("%s: %s left before %s, in cycles after b's answer:%s", what, names[index], names[index - 1], times));
    note($sformatf("%s: b answered %0d cycles after Q6 was accepted; cycles from the answer to each command (bound %0d, held answers released at %s):%s",
                   what, answer - accepted[6], bound, signed_text(released - answer), times));
    check_page_order(what);
    board.log_departures = 0;
    read_register(REG_STAT_MERGE, merges_after);
    read_register(REG_STAT_HIT, hits_after);
    if (merges_after - merges != 6 || hits_after != hits)
      error($sformatf("%s: STAT_MERGE rose by %0d and STAT_HIT by %0d, expected 6 merges for Q1 to Q6 and no hit", what,
                      merges_after - merges, hits_after - hits));
    merges = merges_after;
    hits = hits_after;
  endtask

  // Q1 to Q6 behind b's issued entry while R waits, and b answered with the table still full
  task automatic case_issued_page_full_table();
    int delays[3] = '{10, 60, 127};
    string rate = use_core ? "full" : "reduced";
    logic [31:0] merges, hits;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    read_register(REG_STAT_MERGE, merges);
    read_register(REG_STAT_HIT, hits);
    foreach (delays[index])
      issued_page_round($sformatf("issued page, table full, b answered %0d cycles after Q6 at %s rate", delays[index], rate),
                        0, 0, delays[index], merges, hits);
  endtask

  // The same with the other 15 answers released as Q1 or Q6 is accepted, so that entries are free while
  // the packets of b would retry, and b's answer swept across those retries
  task automatic case_issued_page_answer_race();
    string rate = use_core ? "full" : "reduced";
    logic [31:0] merges, hits;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    read_register(REG_STAT_MERGE, merges);
    read_register(REG_STAT_HIT, hits);
    for (int delay = 10; delay <= 127; delay += 2) begin
      bit at_first = delay % 4 == 0;
      issued_page_round($sformatf("issued page, entries freed at Q%0d, b answered %0d cycles after Q6 at %s rate",
                                  at_first ? 1 : 6, delay, rate), 1, at_first, delay, merges, hits);
    end
  endtask

  // One round of the cases in which packets of other pages wait while P's page is issued, with
  // prefetch_off set and every answer held. Sixteen cold pages take every entry, and P waits for one
  // with the packets after it. The first table page's answer lets P's retry request P's page, and
  // Q1 to Q6 follow on that page one every other cycle. Its answer comes delay cycles after Q6 is
  // accepted, with the other answers held for 600 cycles more. No older packet of their page waits,
  // so Q1 to Q6 must park behind P's entry and leave with its answer, after P and in acceptance order.
  task automatic other_page_waiting_round(string what, bit two_mb, int delay, inout logic [31:0] merges,
                                          inout logic [31:0] hits);
    int msg = 64;
    int filler = 65;
    int pasid = make_pasid(two_mb ? MAP_2M : MAP_4K);
    longint unit = two_mb ? 64'h20_0000 : 64'h1000;
    longint base = two_mb ? random_base(1) : random_base(0) & ~64'hF_FFFF;
    longint length = two_mb ? 64 * unit : 512 * unit;
    longint table_pages[$];
    longint waiting_pages[$];
    longint p_page = two_mb ? 50 : 'h101;
    string names[7] = '{"P", "Q1", "Q2", "Q3", "Q4", "Q5", "Q6"};
    int seqs[7];
    longint accepted[7];
    longint left[7];
    int first_request, request_p, beats, bound, reached;
    longint answer, start, released;
    logic [31:0] merges_after, hits_after;
    string times = "";
    for (int index = 0; index < MERGE_DEPTH; index++) table_pages.push_back(two_mb ? 2 * index : 'h11 * index);
    if (two_mb) begin
      waiting_pages.push_back(52);
    end else begin
      waiting_pages.push_back('h102);
      waiting_pages.push_back('h110);
    end
    host.latency_min = 4;
    host.latency_max = 20;
    wait_host_quiet();
    host.hold = 1;
    first_request = host.log.size();
    board.departures.delete();
    board.log_departures = 1;

    // sixteen cold pages take every entry
    push_open(msg, base, pasid, length, two_mb);
    foreach (table_pages[index]) push_write(msg, table_pages[index] * unit + 64, 64);
    wait_unanswered(MERGE_DEPTH, what);
    send_spaced(20);

    // P and the packets after it wait for an entry
    seqs[0] = next_seq[msg];
    push_write(msg, p_page * unit + 'h100, 64);
    foreach (waiting_pages[index]) push_write(msg, waiting_pages[index] * unit + 'h100, 64);
    send_spaced(40);
    if (host.log.size() - first_request != MERGE_DEPTH)
      error($sformatf("%s: %0d requests with every entry in use, expected %0d", what, host.log.size() - first_request, MERGE_DEPTH));

    // the first table page's answer frees one entry, which P's retry takes
    host.release_page(pasid, base);
    wait_request(pasid, base + p_page * unit, 1, what);
    request_p = host.request_of(pasid, base + p_page * unit, 0);
    foreach (waiting_pages[index])
      if (host.page_requests(pasid, base + waiting_pages[index] * unit) != 0)
        error($sformatf("%s: page %h of the message was requested ahead of the older P", what, waiting_pages[index]));
    if (request_p < 0) begin
      host.release_all();
      wait_idle();
      board.log_departures = 0;
      return;
    end

    // Q1 to Q6 on P's page, one every other cycle, with opens of another message between them
    for (int index = 1; index < 7; index++) begin
      seqs[index] = next_seq[msg];
      push_write(msg, p_page * unit + 'h100 + index * 'h100, 64);
      if (index < 6) push_open(filler, random_base(0), make_pasid(MAP_4K), 4096, 0);
    end
    start = cycle;
    while (!board.packets.exists((msg << 14) | seqs[6]) && cycle - start < 400) wait_cycles(1);
    if (!board.packets.exists((msg << 14) | seqs[6])) error($sformatf("%s: Q6 was not accepted within 400 core cycles", what));
    foreach (seqs[index]) accepted[index] = board.packets[(msg << 14) | seqs[index]].accepted;
    for (int index = 2; index < 7; index++)
      if (accepted[index] - accepted[index - 1] != 2)
        note($sformatf("%s: %s accepted %0d cycles after %s", what, names[index], accepted[index] - accepted[index - 1],
                       names[index - 1]));

    // P's answer alone
    while (cycle < accepted[6] + delay) wait_cycles(1);
    foreach (waiting_pages[index])
      if (host.page_requests(pasid, base + waiting_pages[index] * unit) != 0)
        error($sformatf("%s: page %h of the message was requested while every entry was held", what, waiting_pages[index]));
    beats = host.beats_accepted;
    host.release_page(pasid, base + p_page * unit);
    start = cycle;
    while (host.log[request_p].filled_at < 0 && cycle - start < 2000) wait_cycles(1);
    answer = host.log[request_p].filled_at;
    if (answer < 0) error($sformatf("%s: the block did not take the answer for P's page", what));
    bound = replay_bound(7, 0);
    reached = 0;
    while (answer >= 0 && reached < 7 && cycle <= answer + bound) begin
      wait_cycles(1);
      reached = 0;
      foreach (seqs[index]) if (left_at(msg, seqs[index]) >= 0) reached++;
    end
    if (host.beats_accepted != beats + 1)
      error($sformatf("%s: %0d completions taken after the answer for P's page was released, so the case missed its condition",
                      what, host.beats_accepted - beats));
    foreach (seqs[index]) begin
      left[index] = left_at(msg, seqs[index]);
      times = {times, $sformatf(" %s %s", names[index], left[index] < 0 ? "not yet" : signed_text(left[index] - answer))};
    end
    if (reached < 7)
      error($sformatf("%s: %0d of P and Q1 to Q6 left within %0d core cycles of the answer for their page:%s", what,
                      reached, bound, times));

    // every other answer held for 600 cycles, then released
    while (answer >= 0 && reached < 7 && cycle < answer + 600) begin
      wait_cycles(4);
      reached = 0;
      foreach (seqs[index]) if (left_at(msg, seqs[index]) >= 0) reached++;
    end
    released = cycle;
    host.release_all();
    wait_idle();
    times = "";
    foreach (seqs[index]) begin
      left[index] = left_at(msg, seqs[index]);
      times = {times, $sformatf(" %s %s", names[index], signed_text(left[index] - answer))};
    end
    for (int index = 1; index < 7; index++)
      if (left[index] < left[index - 1])
        error($sformatf("%s: %s left before %s, in cycles after their page's answer:%s", what, names[index],
                        names[index - 1], times));
    note($sformatf("%s: cycles from the answer for P's page to each command (bound %0d, other answers released at %s):%s",
                   what, bound, signed_text(released - answer), times));
    check_page_order(what);
    board.log_departures = 0;
    read_register(REG_STAT_MERGE, merges_after);
    read_register(REG_STAT_HIT, hits_after);
    if (merges_after - merges != 6 || hits_after != hits)
      error($sformatf("%s: STAT_MERGE rose by %0d and STAT_HIT by %0d, expected 6 merges for Q1 to Q6 and no hit", what,
                      merges_after - merges, hits_after - hits));
    merges = merges_after;
    hits = hits_after;
  endtask

  // 2 MB pages y, y + 2, ..., y + 30 in the table, P on y + 50 and R on y + 52
  task automatic case_issued_page_two_mb();
    string rate = use_core ? "full" : "reduced";
    logic [31:0] merges, hits;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    read_register(REG_STAT_MERGE, merges);
    read_register(REG_STAT_HIT, hits);
    for (int delay = 10; delay <= 118; delay += 12)
      other_page_waiting_round($sformatf("issued 2 MB page, answered %0d cycles after Q6 at %s rate", delay, rate), 1,
                               delay, merges, hits);
  endtask

  // 4 KB pages 0x00, 0x11, ..., 0xff of a 1 MB-aligned base in the table, all in one bucket. P on
  // 0x101, then a packet on 0x102 and R on 0x110, which shares P's bucket. Once P's entry frees, the
  // packet on 0x102 takes it and R is left at the head of the waiting chain with no entry to find.
  task automatic case_issued_page_bucket_head();
    string rate = use_core ? "full" : "reduced";
    logic [31:0] merges, hits;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    read_register(REG_STAT_MERGE, merges);
    read_register(REG_STAT_HIT, hits);
    for (int delay = 10; delay <= 118; delay += 12)
      other_page_waiting_round($sformatf("issued 4 KB page behind a waiting head of its bucket, answered %0d cycles after Q6 at %s rate",
                                         delay, rate), 0, delay, merges, hits);
  endtask

  // Answered prefetches whose fills wait, and held demand misses, take every pending entry while hits on
  // eight warm pages arrive at one per cycle, none of them answered by the L0 translations. A fill that
  // finds no entry free holds admission back for a cycle, so entries free under the stream and a new
  // miss is requested long before the stream ends.
  task automatic case_fill_under_hits();
    int warm_pasid = make_pasid(MAP_4K);
    int pasid = make_pasid(MAP_4K);
    int cold_pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    longint cold = random_base(0);
    longint sent, accepted;
    int first_request, extra, checked;
    int request = -1;
    host.latency_min = 4;
    host.latency_max = 20;

    // one-page messages, so that the stream prefetches nothing
    for (int index = 0; index < 8; index++) begin
      push_open(100 + index, random_base(0), warm_pasid, 4096, 0);
      push_write(100 + index, 0, 64);
    end
    wait_idle();

    // prefetches of two messages, then demand misses until no entry is free
    host.hold = 1;
    first_request = host.log.size();
    push_open(110, base, pasid, 64'd64 << 12, 0);
    for (int index = 0; index < 8; index++) push_write(110, 128 * index, 128);
    push_open(111, base + (64'd64 << 12), pasid, 64'd64 << 12, 0);
    push_write(111, 0, 128);
    send_spaced(100);
    for (extra = 0; extra < 12 && host.log.size() - first_request < MERGE_DEPTH; extra++) begin
      push_open(112 + extra % 8, random_base(0), make_pasid(MAP_4K), 4096, 0);
      push_write(112 + extra % 8, 0, 64);
      send_spaced(100);
    end
    if (host.log.size() - first_request != MERGE_DEPTH)
      error($sformatf("fills under hits: %0d requests fill the %0d pending entries", host.log.size() - first_request, MERGE_DEPTH));

    // the stream, with a cold miss after 600 hits, and the prefetch answers released under it
    push_open(120, cold, cold_pasid, 4096, 0);
    for (int index = 0; index < 2400; index++) begin
      if (index == 600) push_write(120, 0, 64);
      push_write(100 + index % 8, (index / 8 % 32) * 128, 64);
    end
    sent = transport.sent;
    while (transport.sent < sent + 100) wait_cycles(1);
    for (int page = 1; page <= 8; page++) host.release_page(pasid, base + page * 4096);
    host.release_page(pasid, base + (64'd65 << 12));
    while (transport.sent < sent + 602) wait_cycles(1);
    accepted = board.last_at;
    checked = host.log.size();
    while (request < 0 && transport.queue.size() > 0) begin
      wait_cycles(1);
      for (; checked < host.log.size(); checked++)
        if (host.log[checked].pasid == cold_pasid) request = checked;
    end
    if (request < 0)
      error($sformatf("fills under hits: a miss accepted at cycle %0d under the stream was not requested before the stream ended at cycle %0d",
                      accepted, cycle));
    else
      note($sformatf("fills under hits: a miss under the stream was requested %0d cycles after it was accepted, %0d hits before the stream ended",
                     host.log[request].at - accepted, transport.queue.size()));
    host.release_all();
    wait_idle();
  endtask

  // A pass reads the next waiting packet once merge has decided the one before at S4, about 7 core
  // cycles a packet. A replay read or the unlink of a packet that left can take the pass's read cycle,
  // so we allow 8.
  localparam int RETRY_CYCLES = 8;

  // Core cycles from the command of the one packet parked on a freed entry to the ATS request of the
  // waiting chain's head, while a pass over count packets that kept its packets for want of an entry
  // runs. The entry is free in the cycle after that command, 4 cycles after parking reported the chain
  // drained. The pass runs on to the tail, which takes at most one retry for each waiting packet, the
  // one in flight included. The next pass starts, reads the head, admits it and allocates at S4 in 8
  // cycles. The request is registered, its batch closes after 4 cycles without another, and it is
  // written into the crossing FIFO 7 cycles after S4. The host takes it within 5 ck_hif cycles: up to
  // one to the next edge, two synchronizer flops, the output register and the host's own edge.
  function automatic int head_request_bound(int count);
    real core_ns = use_core ? 2.0 * core_half : 1.6;
    return 1 + count * RETRY_CYCLES + 8 + 7 + int'($ceil(5 * 2.0 / core_ns));
  endfunction

  // Core cycles from a completion to the command of a waiting packet of its page, with count packets on
  // the waiting chain. The pass that runs when the answer arrives may have retried that packet just
  // before, so it runs on to the tail and the next pass reaches the packet from the head, together at
  // most one retry for each waiting packet and one more in flight. The crossing is that of
  // replay_bound, and the retry then leaves within the hit latency limit.
  function automatic int pass_bound(int count);
    real core_ns = use_core ? 2.0 * core_half : 1.6;
    int crossing = int'($ceil(2 * 2.0 / core_ns)) + 5;
    return crossing + (count + 1) * RETRY_CYCLES + HIT_LATENCY_LIMIT;
  endfunction

  // One round of the freed-entry case, with prefetch_off set and every answer held. Sixteen cold pages
  // take every entry, then 48 packets on 48 other cold pages join the waiting chain back to back, so a
  // pass over them takes about 7 cycles per packet. One table page's answer is released some cycles
  // after the last of them was accepted. Its entry frees while a pass runs, the pass runs on to the
  // tail and the next one starts at the head, so the head's page must be the first requested, within
  // head_request_bound of the command of the packet that waited on the freed entry.
  localparam int RESTART_CHAIN = 48;

  task automatic pass_restart_round(string what, int release_after, int released, inout string times);
    int msg = 64;
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    longint released_page = base + 2 * released * 4096;
    longint head_page = base + 40 * 4096;
    int released_seq, last_key, first_request, request;
    longint last_accepted, start, departure;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_host_quiet();
    host.hold = 1;
    board.departures.delete();
    board.log_departures = 1;

    // sixteen cold pages take every entry
    push_open(msg, base, pasid, 64'd128 << 12, 0);
    for (int index = 0; index < MERGE_DEPTH; index++) begin
      if (index == released) released_seq = next_seq[msg];
      push_write(msg, 2 * index * 4096 + 64, 64);
    end
    wait_unanswered(MERGE_DEPTH, what);
    send_spaced(20);

    // the waiting chain
    first_request = host.log.size();
    for (int index = 0; index < RESTART_CHAIN; index++) begin
      last_key = (msg << 14) | next_seq[msg];
      push_write(msg, (40 + index) * 4096 + 64, 64);
    end
    while (!board.packets.exists(last_key)) wait_cycles(1);
    last_accepted = board.packets[last_key].accepted;

    // one answer, some cycles into the passes
    while (cycle < last_accepted + release_after) wait_cycles(1);
    if (host.log.size() != first_request)
      error($sformatf("%s: %0d requests with every entry held", what, host.log.size() - first_request));
    host.release_page(pasid, released_page);
    start = cycle;
    while (host.log.size() == first_request && cycle - start < 2000) wait_cycles(1);
    departure = left_at(msg, released_seq);
    if (host.log.size() == first_request) begin
      error($sformatf("%s: no request within 2000 cycles of the answer", what));
    end else if (departure < 0) begin
      error($sformatf("%s: the packet on the answered page had not left when the next request came", what));
    end else begin
      request = first_request;
      if (!host.same_page(host.log[request].pasid, host.log[request].vpn, pasid, head_page)) begin
        error($sformatf("%s: page %0d was requested first, not the head's page 40", what,
                        host.log[request].vpn - (base >> 12)));
        times = {times, " (another page)"};
      end else begin
        times = {times, $sformatf(" %0d", host.log[request].at - departure)};
      end
      if (host.log[request].at - departure > head_request_bound(RESTART_CHAIN))
        error($sformatf("%s: the head's page was requested %0d cycles after the freed entry's packet left, bound %0d",
                        what, host.log[request].at - departure, head_request_bound(RESTART_CHAIN)));
    end
    host.release_all();
    wait_idle();
    check_page_order(what);
    board.log_departures = 0;
  endtask

  // The answer comes early in the first pass and early in the second, which starts about 300 cycles
  // after the last packet joined.
  task automatic case_pass_restart();
    int release_points[2] = '{110, 380};
    string rate = use_core ? "full" : "reduced";
    string times = "";
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    foreach (release_points[point])
      pass_restart_round($sformatf("freed entry, answer %0d cycles after the chain at %s rate", release_points[point], rate),
                         release_points[point], (5 * point + 5) % MERGE_DEPTH, times);
    note($sformatf("freed entry at %s rate, answers 110 and 380 cycles after the chain: the head's page requested%s cycles after the freed entry's packet left (bound %0d)",
                   rate, times, head_request_bound(RESTART_CHAIN)));
  endtask

  // Start of the answer-stream cases, with prefetch_off set and every answer held. Sixteen cold pages 0,
  // 2, ..., 30 of a 4 MB message take every entry. P on page 100 and 59 packets on pages 101 to 159
  // follow one every other cycle, and all of them wait for an entry. Page 0's answer lets P's retry
  // request page 100, and Q1 to Q6 on that page follow at once, one every other cycle. Page 100's entry
  // was allocated while packets of its bucket waited, so Q1 to Q6 join the waiting chain. seqs and
  // accepted hold P first, and request is the log index of page 100's request.
  localparam int STREAM_WAITING = 60;

  task automatic answer_stream_start(string what, int msg, int pasid, longint base, ref int seqs[$],
                                     ref longint accepted[$], output int request);
    int filler = 65;
    int first_request, last_key;
    longint last_accepted, start;
    host.latency_min = 4;
    host.latency_max = 20;
    wait_host_quiet();
    host.hold = 1;
    first_request = host.log.size();
    board.departures.delete();
    board.log_departures = 1;
    seqs.delete();
    accepted.delete();

    // sixteen cold pages take every entry
    push_open(msg, base, pasid, 64'd1024 << 12, 0);
    for (int index = 0; index < MERGE_DEPTH; index++) push_write(msg, 2 * index * 4096 + 64, 64);
    wait_unanswered(MERGE_DEPTH, what);
    send_spaced(50);

    // P and the 59 packets after it
    for (int index = 0; index < STREAM_WAITING; index++) begin
      if (index == 0) seqs.push_back(next_seq[msg]);
      last_key = (msg << 14) | next_seq[msg];
      push_write(msg, (100 + index) * 4096 + 'h100, 64);
      if (index < STREAM_WAITING - 1) push_open(filler, random_base(0), make_pasid(MAP_4K), 4096, 0);
    end
    while (!board.packets.exists(last_key)) wait_cycles(1);
    last_accepted = board.packets[last_key].accepted;
    if (host.log.size() - first_request != MERGE_DEPTH)
      error($sformatf("%s: %0d requests with every entry in use, expected %0d", what, host.log.size() - first_request,
                      MERGE_DEPTH));

    // page 0's answer frees the entry that P's retry takes
    while (cycle < last_accepted + 200) wait_cycles(1);
    host.release_page(pasid, base);
    wait_request(pasid, base + 100 * 4096, 1, what);
    request = host.request_of(pasid, base + 100 * 4096, 0);
    if (host.log.size() - first_request != MERGE_DEPTH + 1)
      error($sformatf("%s: %0d requests after page 0's answer, expected page 100's alone", what,
                      host.log.size() - first_request - MERGE_DEPTH));

    // Q1 to Q6 on page 100, with opens of another message between them
    for (int index = 1; index <= 6; index++) begin
      seqs.push_back(next_seq[msg]);
      push_write(msg, 100 * 4096 + 'h100 + index * 'h100, 64);
      if (index < 6) push_open(filler, random_base(0), make_pasid(MAP_4K), 4096, 0);
    end
    start = cycle;
    while (!board.packets.exists((msg << 14) | seqs[6]) && cycle - start < 400) wait_cycles(1);
    if (!board.packets.exists((msg << 14) | seqs[6])) error($sformatf("%s: Q6 was not accepted within 400 core cycles", what));
    foreach (seqs[index]) accepted.push_back(board.packets[(msg << 14) | seqs[index]].accepted);
  endtask

  // packets of the message still waiting: those on a page not yet requested, and Q1 and later on page 100
  function automatic int waiting_count(int msg, int pasid, int seqs[$]);
    int count = 0;
    foreach (board.packets[key]) begin
      longint va;
      if (key >> 14 != msg) continue;
      va = (board.packets[key].state.base + board.packets[key].offset) & VA_MASK;
      if (host.page_requests(pasid, va) == 0) count++;
      for (int index = 1; index < seqs.size(); index++) if ((key & 16'h3FFF) == seqs[index]) count++;
    end
    return count;
  endfunction

  // Cycles from the answer to each command of P and the Q packets, and how many left by the bound. With
  // check, the packets that have left must have left in acceptance order.
  function automatic int departures_after(string what, int msg, int seqs[$], longint answer, int bound, bit check,
                                          output string times);
    string names[8] = '{"P", "Q1", "Q2", "Q3", "Q4", "Q5", "Q6", "Q7"};
    longint left[$];
    int reached = 0;
    times = "";
    foreach (seqs[index]) begin
      left.push_back(left_at(msg, seqs[index]));
      if (left[index] >= 0 && left[index] <= answer + bound) reached++;
      times = {times, $sformatf(" %s %s", names[index], left[index] < 0 ? "not yet" : signed_text(left[index] - answer))};
    end
    for (int index = 1; index < seqs.size(); index++)
      if (check && left[index] >= 0 && (left[index - 1] < 0 || left[index] < left[index - 1]))
        error($sformatf("%s: %s left before %s, in cycles after page 100's answer:%s", what, names[index],
                        names[index - 1], times));
    return reached;
  endfunction

  // The held answers come back in request order, one every 20 to 30 core cycles, page 100's third, and
  // every answer frees an entry that the head of the waiting chain takes for a page answered later in
  // the stream. Q1 to Q6 must leave with page 100's answer, after P and in acceptance order, within
  // pass_bound of it for the packets waiting then. The stream runs on for 300 cycles past the bound, so
  // that packets which leave only once the answers stop coming show as late.
  task automatic case_answer_stream();
    string rate = use_core ? "full" : "reduced";
    string what = $sformatf("answer stream, page 100's answer third, at %s rate", rate);
    int msg = 64;
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    int seqs[$];
    longint accepted[$];
    bit released[int];
    int first_request = host.log.size();
    int request, given, waiting, bound, reached;
    longint answer = -1;
    longint stop = -1;
    string times;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    answer_stream_start(what, msg, pasid, base, seqs, accepted, request);
    released[host.request_of(pasid, base, 0)] = 1;

    // the stream
    while (cycle < accepted[6] + 60) wait_cycles(1);
    given = 0;
    while (stop < 0 || cycle < stop) begin
      int next = -1;
      if (given == 2) begin
        next = request;
      end else begin
        for (int index = first_request; index < host.log.size() && next < 0; index++)
          if (index != request && !released.exists(index) && !host.log[index].answered && host.log[index].pasid == pasid)
            next = index;
      end
      if (next < 0) begin
        wait_cycles(1);
      end else begin
        host.release_request(next);
        released[next] = 1;
        given++;
        if (next == request) begin
          while (host.log[request].filled_at < 0 && cycle < accepted[6] + 4000) wait_cycles(1);
          answer = host.log[request].filled_at;
          if (answer < 0) begin
            error($sformatf("%s: the block did not take page 100's answer", what));
            break;
          end
          waiting = waiting_count(msg, pasid, seqs);
          bound = pass_bound(waiting);
          stop = answer + bound + 300;
        end
        wait_cycles($urandom_range(30, 20));
      end
    end
    if (answer >= 0) begin
      reached = departures_after(what, msg, seqs, answer, bound, 1, times);
      if (reached < 7)
        error($sformatf("%s: %0d of P and Q1 to Q6 left within %0d core cycles of page 100's answer, %0d answers given:%s",
                        what, reached, bound, given, times));
    end
    host.release_all();
    wait_idle();
    if (answer >= 0) begin
      void'(departures_after(what, msg, seqs, answer, bound, 0, times));
      note($sformatf("%s: %0d packets waiting at page 100's answer, %0d answers given in the stream; cycles from the answer to each command (bound %0d):%s",
                     what, waiting, given, bound, times));
    end
    check_page_order(what);
    board.log_departures = 0;
  endtask

  // Two answers close together, page 2's 40 to 60 cycles after Q6 and page 4's 25 to 30 cycles later,
  // each free an entry that the head takes. Q7 on page 100 comes 30 to 50 cycles after that, while Q1
  // to Q6 still wait, and page 100 is answered 1,500 cycles later, after a whole pass. Q7 must not park
  // behind page 100's entry ahead of them: the order is P, Q1 to Q6, Q7, all within pass_bound.
  task automatic case_pass_cut_short();
    string rate = use_core ? "full" : "reduced";
    int msg = 64;
    int pasid = make_pasid(MAP_4K);
    longint base = random_base(0);
    int first_gap = $urandom_range(60, 40);
    int second_gap = $urandom_range(30, 25);
    int third_gap = $urandom_range(50, 30);
    string what = $sformatf("pass cut short, answers %0d and %0d cycles after Q6, Q7 %0d later, at %s rate", first_gap,
                            first_gap + second_gap, third_gap, rate);
    int seqs[$];
    longint accepted[$];
    int request, waiting, bound, reached;
    longint answer, start;
    string times;
    wait_idle();
    if (!prefetch_off) write_prefetch_off(1);
    answer_stream_start(what, msg, pasid, base, seqs, accepted, request);

    // two answers, then Q7
    while (cycle < accepted[6] + first_gap) wait_cycles(1);
    host.release_page(pasid, base + 2 * 4096);
    wait_cycles(second_gap);
    host.release_page(pasid, base + 4 * 4096);
    wait_cycles(third_gap);
    seqs.push_back(next_seq[msg]);
    push_write(msg, 100 * 4096 + 'h800, 64);
    start = cycle;
    while (!board.packets.exists((msg << 14) | seqs[7]) && cycle - start < 400) wait_cycles(1);
    accepted.push_back(board.packets[(msg << 14) | seqs[7]].accepted);

    // page 100's answer alone
    while (cycle < accepted[7] + 1500) wait_cycles(1);
    host.release_request(request);
    while (host.log[request].filled_at < 0 && cycle - accepted[7] < 3500) wait_cycles(1);
    answer = host.log[request].filled_at;
    if (answer < 0) begin
      error($sformatf("%s: the block did not take page 100's answer", what));
    end else begin
      waiting = waiting_count(msg, pasid, seqs);
      bound = pass_bound(waiting);
      while (cycle <= answer + bound) wait_cycles(1);
      reached = departures_after(what, msg, seqs, answer, bound, 1, times);
      if (reached < 8)
        error($sformatf("%s: %0d of P and Q1 to Q7 left within %0d core cycles of page 100's answer:%s", what, reached,
                        bound, times));
    end
    host.release_all();
    wait_idle();
    if (answer >= 0) begin
      void'(departures_after(what, msg, seqs, answer, bound, 0, times));
      note($sformatf("%s: %0d packets waiting at page 100's answer; cycles from the answer to each command (bound %0d):%s",
                     what, waiting, bound, times));
    end
    check_page_order(what);
    board.log_departures = 0;
  endtask

  task automatic run_pending_table();
    host.latency_min = 4;
    host.latency_max = 20;
    case_prefetch_other_message();
    case_prefetch_other_size();
    for (int full = 0; full < 2; full++) begin
      if (full != use_core) set_rate(full);
      case_fill_under_hits();
    end
    check_stats("pending table");

    case_prefetch_first_page();
    case_merge_while_waiting();
    case_waiting_prefetch_order();
    for (int full = 0; full < 2; full++) begin
      set_rate(full);
      case_prefetch_after_kept();
      case_issued_page_full_table();
      case_issued_page_answer_race();
      case_issued_page_two_mb();
      case_issued_page_bucket_head();
      case_pass_restart();
      case_answer_stream();
      case_pass_cut_short();
    end
    if (prefetch_off) write_prefetch_off(0);
    check_stats("pending table with packets waiting");
  endtask

  // register values and edges

  // The command limit in use follows DMA_CREDITS in every bit. With the DMA engine holding its
  // credits, exactly that many commands leave.
  task automatic case_credit_values();
    int values[3] = '{85, 170, 255};
    push_open(40, random_base(0), make_pasid(MAP_4K), 64'd4 << 12, 0);
    for (int index = 0; index < 32; index++) push_write(40, (index % 4) * 4096 + (index / 4) * 64, 64);
    wait_idle();
    foreach (values[v]) begin
      quiesce_port();
      write_register(REG_DMA_CREDITS, 32'(values[v]));
      write_register(REG_CONTROL, {29'd0, prefetch_off, use_core, 1'b1});
      dma.hold = 1;
      for (int index = 0; index < values[v] + 40; index++) push_write(40, (index % 4) * 4096 + (index / 4 % 64) * 64, 64);
      wait_cycles(values[v] + 400);
      if (dma.due.size() != values[v])
        error($sformatf("DMA_CREDITS %0d: %0d commands outstanding with no credit returned", values[v], dma.due.size()));
      dma.hold = 0;
      wait_idle();
    end
    restore_credits(32);
  endtask

  // STATUS.core_in_reset follows rst_core_n through the register port's two-flop reset synchronizer.
  // A read sampled on the first or second ck_cfg edge after the release still sees 1, and one on the
  // third sees 0.
  task automatic case_core_in_reset_release();
    for (int sampled = 1; sampled <= 3; sampled++) begin
      logic [31:0] data;
      bit ok;
      wait_idle();
      core_reset(CORE_RESET_NS, 1, 1);
      repeat (sampled - 1) begin
        @(posedge ck_cfg);
        #1;
      end
      regs.access(0, REG_STATUS, 0, data, ok, 1);
      if (!ok || data[3] !== (sampled < 3))
        error($sformatf("STATUS read on ck_cfg edge %0d after rst_core_n rises: %h, core_in_reset %0d expected", sampled,
                        data, sampled < 3));
      wait_credits(2000);
    end
  endtask

  task automatic run_register_values();
    core_running = 1;
    for (int full = 0; full < 2; full++) begin
      if (full != use_core) set_rate(full);
      case_credit_values();
    end
    case_core_in_reset_release();
    check_stats("register values");
  endtask

  // rst_hif_n alone with prefetch_off set, under a stream on four watched messages and random traffic
  // on others. Prefetches allocated before the write are owed by the host or wait in the block behind
  // ats_req_ready at the reset. The bit stays 1, so the predictor allocates and drops nothing new,
  // while every issued entry is requested again once after the reset and its parked packets leave once.
  // Cleared, the predictor goes on from its frontier.
  localparam int JUMP_PAGE = 20;

  // watched message of a request, or -1
  function automatic int watched_message(int pasids[$], request_t request);
    foreach (pasids[msg]) if (request.pasid == pasids[msg]) return msg;
    return -1;
  endfunction

  // a page that only a prefetch after the jump asks for
  function automatic bit above_jump(int pasids[$], longint bases[4], request_t request);
    int msg = watched_message(pasids, request);
    longint page = msg < 0 ? -1 : request.vpn - page_of(bases[msg], 0);
    return page > JUMP_PAGE && page <= JUMP_PAGE + PREFETCH_AHEAD;
  endfunction

  // A page leaves the cache only when another translation is filled into its set (va[19:12] for a
  // 4 KB page, va[28:21] for a 2 MB one). The order of the fills is free, so every answer taken
  // after the page's own request counts.
  function automatic bit set_refilled(request_t page, longint from, longint to);
    foreach (host.log[index]) begin
      request_t other = host.log[index];
      longint other_set = other.filled_size ? other.vpn >> 9 : other.vpn;
      if (other.filled_at > from && other.filled_at < to && !(other.pasid == page.pasid && other.vpn == page.vpn)
          && other_set[7:0] == page.vpn[7:0])
        return 1;
    end
    return 0;
  endfunction

  task automatic case_prefetch_hif_reset();
    string what = $sformatf("rst_hif_n with prefetch_off set at %s rate", use_core ? "full" : "reduced");
    int pasids[$];
    longint bases[4];
    longint offsets[4];
    int first_request, after_reset, taken, resent, resumed, owed, waited, remissed;
    longint start, released, cleared;
    logic [31:0] dropped_set, dropped_end;
    host.latency_min = 20;
    host.latency_max = 120;
    wait_idle();
    if (prefetch_off) write_prefetch_off(0);
    watch_begin();
    first_request = host.log.size();
    for (int msg = 0; msg < 4; msg++) begin
      pasids.push_back(make_pasid(MAP_4K));
      bases[msg] = random_base(0);
      board.watch[msg] = 1;
      push_open(msg, bases[msg], pasids[msg], 64'd64 << 12, 0);
      offsets[msg] = 0;
    end
    for (int index = 0; index < 1200; index++) begin
      if (index == 300) begin
        // Under this traffic the pending table sits at its prefetch reserve, so a jump now would get
        // no prefetch. We let it drain and jump into an empty table.
        wait_idle();
        for (int msg = 0; msg < 4; msg++) begin
          for (int page = JUMP_PAGE; page <= JUMP_PAGE + PREFETCH_AHEAD; page++)
            host.hold_page(pasids[msg], bases[msg] + page * 4096);
          push_write(msg, JUMP_PAGE * 4096, 128);
          push_write(msg, JUMP_PAGE * 4096 + 128, 128);
        end
      end
      if ($urandom_range(3) == 0) begin
        random_traffic(1, 8, 8);
      end else begin
        int msg = $urandom_range(3);
        push_write(msg, offsets[msg], 128);
        offsets[msg] += 128;
      end
    end

    // Each jump asks for pages 21 and 22, whose answers are held. Ready falls once the host has taken
    // the first of them, and stays low until after the reset, so the others wait in the block.
    start = cycle;
    taken = 0;
    while (taken == 0 && cycle - start < 2000) begin
      wait_cycles(1);
      for (int index = first_request; index < host.log.size(); index++)
        if (above_jump(pasids, bases, host.log[index])) taken++;
    end
    host.ready_pct = 0;
    wait_cycles($urandom_range(60, 20));
    write_prefetch_off(1);
    wait_cycles(20);
    read_register(REG_STAT_PF_DROPPED, dropped_set);
    #($urandom_range(999) / 100.0);
    hif_reset(HIF_RESET_NS, 1);
    released = cycle;
    after_reset = host.log.size();
    begin
      logic [31:0] data;
      bit ok;
      regs.access(0, REG_CONTROL, 0, data, ok, 1);
      if (!ok || data !== {29'd0, 1'b1, use_core, 1'b1})
        error($sformatf("%s: CONTROL reads %h in the first ck_cfg cycle after the reset", what, data));
    end
    host.ready_pct = 100;
    host.release_all();
    if (transport.queue.size() == 0) error({what, ": the stream ended before the reset"});

    // The bit is still 1, and each message now writes above its frontier, where a predictor that lost
    // the bit in the reset would ask for more.
    foreach (offsets[msg]) push_write(msg, (JUMP_PAGE + PREFETCH_AHEAD + 1) * 4096, 128);
    wait_idle(100000);
    wait_host_quiet();
    read_register(REG_STAT_PF_DROPPED, dropped_end);
    if (dropped_end != dropped_set)
      error($sformatf("%s: STAT_PF_DROPPED rose by %0d after the bound", what, dropped_end - dropped_set));
    resent = check_prefetch_requests(what, first_request, released);
    if (resent == 0) error({what, ": no request above the highest page after the reset, so no prefetch was in flight"});

    // Prefetches above the jump were owed by the host at the reset, or were first requested after it.
    owed = 0;
    waited = 0;
    for (int index = first_request; index < host.log.size(); index++) begin
      bit earlier = 0;
      if (!above_jump(pasids, bases, host.log[index])) continue;
      if (index < after_reset) begin
        if (host.log[index].drained) owed++;
        continue;
      end
      for (int other = first_request; other < after_reset; other++)
        if (host.log[other].pasid == host.log[index].pasid && host.log[other].vpn == host.log[index].vpn) earlier = 1;
      if (!earlier) waited++;
    end
    if (owed == 0 || waited == 0)
      error($sformatf("%s: %0d prefetches above the jump owed by the host and %0d waiting in the block at the reset, so the case missed its condition",
                      what, owed, waited));

    // cleared, the stream goes on from its highest page
    write_prefetch_off(0);
    cleared = ack_cycle;
    foreach (offsets[msg]) offsets[msg] = (JUMP_PAGE + PREFETCH_AHEAD + 1) * 4096 + 128;
    for (int index = 0; index < 400; index++) begin
      int msg = $urandom_range(3);
      push_write(msg, offsets[msg], 128);
      offsets[msg] += 128;
    end
    wait_idle();
    resumed = check_prefetch_requests(what, first_request, cleared);
    if (resumed == 0) error({what, ": prefetching did not resume once the bit cleared"});

    // A page of a watched message is requested once. A request owed at the reset is followed by one
    // request of the same entry at its next generation, the resend. A page whose answer was taken may
    // miss again, but only after another answer for its cache set has come in.
    remissed = 0;
    for (int index = first_request; index < host.log.size(); index++) begin
      request_t request = host.log[index];
      int previous = -1;
      if (watched_message(pasids, request) < 0) continue;
      for (int other = first_request; other < index; other++)
        if (host.log[other].pasid == request.pasid && host.log[other].vpn == request.vpn) previous = other;
      if (previous < 0) continue;
      if (previous < after_reset && host.log[previous].drained && index >= after_reset) begin
        if (request.tag != {host.log[previous].tag[7:3], host.log[previous].tag[2:0] + 3'd1})
          error($sformatf("%s: pasid %h vpn %h owed with tag %h at the reset and requested again with tag %h", what,
                          request.pasid, request.vpn, host.log[previous].tag, request.tag));
      end else if (host.log[previous].filled_at >= 0 && set_refilled(request, host.log[previous].at, request.at)) begin
        remissed++;
      end else begin
        error($sformatf("%s: pasid %h vpn %h requested at cycle %0d and again at cycle %0d, with no reset or refill of its set between",
                        what, request.pasid, request.vpn, host.log[previous].at, request.at));
      end
    end
    for (int index = first_request; index < after_reset; index++) begin
      bit again = 0;
      if (watched_message(pasids, host.log[index]) < 0 || !host.log[index].drained) continue;
      for (int other = after_reset; other < host.log.size(); other++)
        if (host.log[other].pasid == host.log[index].pasid && host.log[other].vpn == host.log[index].vpn) again = 1;
      if (!again)
        error($sformatf("%s: pasid %h vpn %h owed with tag %h at the reset and never requested again", what,
                        host.log[index].pasid, host.log[index].vpn, host.log[index].tag));
    end
    note($sformatf("%s: %0d requests, %0d of them after the reset; above the jump %0d owed by the host and %0d waiting in the block at the reset; %0d above the highest page after it, %0d after the bit cleared, %0d misses again after a refill",
                   what, host.log.size() - first_request, host.log.size() - after_reset, owed, waited, resent, resumed,
                   remissed));
    watch_end();
  endtask

  task automatic run_prefetch_off_hif();
    core_running = 1;
    wait_ns(50);
    for (int full = 0; full < 2; full++) begin
      if (full != use_core) set_rate(full);
      case_prefetch_hif_reset();
    end
    host.latency_min = 4;
    host.latency_max = 20;
    check_stats("after prefetch_off across a ck_hif reset");

    case_drain_copy(1, 0);
    case_drain_copy(1, 1);
    run_far_host();
  endtask

  // run selection

  string test = "workload";
  string then_test = "";
  int seed = 1;

  task automatic run_test(string name);
    case (name)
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
      "prefetch_off": run_prefetch_off();
      "prefetch_off_resets": run_prefetch_off_resets();
      "prefetch_off_rate": run_prefetch_off_rate();
      "prefetch_off_hif": run_prefetch_off_hif();
      "pending_table": run_pending_table();
      "register_values": run_register_values();
      "drain_copies": run_drain_copies();
      "far_host": run_far_host();
      "prefetch_first_page": case_prefetch_first_page();
      "issued_page": begin
        case_issued_page_full_table();
        case_issued_page_answer_race();
      end
      "issued_page_other_waiting": for (int full = 0; full < 2; full++) begin
        set_rate(full);
        case_issued_page_two_mb();
        case_issued_page_bucket_head();
      end
      "pass_restart": for (int full = 0; full < 2; full++) begin
        set_rate(full);
        case_pass_restart();
      end
      "answer_stream": for (int full = 0; full < 2; full++) begin
        set_rate(full);
        case_answer_stream();
      end
      "pass_cut_short": for (int full = 0; full < 2; full++) begin
        set_rate(full);
        case_pass_cut_short();
      end
      "retry_other_pasid": begin
        push_open(0, random_base(0), make_pasid(MAP_4K), 64'd16 << 10, 0);
        set_rate(1);
        case_retry_other_pasid(0);
      end
      "merge_waiting": begin
        case_merge_while_waiting();
        case_waiting_prefetch_order();
      end
      "prefetch_after_kept": for (int full = 0; full < 2; full++) begin
        set_rate(full);
        case_prefetch_after_kept();
      end
      default: error($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("seed=%d", seed));
    show = $test$plusargs("show");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    board.trace_msg = -1;
    closed_all();
    if (test == "reduced" || test == "clock" || test == "reset_hif") core_running = 0;
    note($sformatf("test %s, seed %0d", test, seed));
    power_up();
    run_test(test);
    if (then_test != "") begin
      wait_idle();
      note($sformatf("test %s", then_test));
      run_test(then_test);
    end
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
