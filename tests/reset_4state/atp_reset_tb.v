// Four-state reset check of atp: no control output is unknown after its reset, and a flush from the reset state ends
`timescale 1ns/1ps
module atp_reset_tb;
  reg ck_core = 0;
  reg ck_eco = 0;
  reg ck_hif = 0;
  reg ck_cfg = 0;
  reg ck_tst = 0;
  reg rst_core_n = 1;
  reg rst_hif_n = 1;
  reg rst_cfg_n = 1;
  reg core_running = 1;

  reg dsc_valid = 0;
  reg [127:0] dsc_data = 0;
  reg dma_credit = 0;
  reg ats_req_ready = 1;
  reg ats_cpl_valid = 0;
  reg [63:0] ats_cpl_data = 0;
  reg cfg_req = 0;
  reg cfg_write = 0;
  reg [11:0] cfg_addr = 0;
  reg [31:0] cfg_wdata = 0;
  reg tst_mode = 0;
  reg tst_se = 0;
  reg [7:0] tst_si = 0;

  wire dsc_credit;
  wire dma_valid;
  wire [127:0] dma_cmd;
  wire ats_req_valid;
  wire [63:0] ats_req_data;
  wire ats_cpl_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] tst_so;

  integer failures = 0;
  integer credits = 0;
  reg checking = 0;

  atp dut (
    .ck_core(ck_core), .ck_eco(ck_eco), .ck_hif(ck_hif), .ck_cfg(ck_cfg), .ck_tst(ck_tst),
    .rst_core_n(rst_core_n), .rst_hif_n(rst_hif_n), .rst_cfg_n(rst_cfg_n),
    .dsc_valid(dsc_valid), .dsc_data(dsc_data), .dsc_credit(dsc_credit),
    .dma_valid(dma_valid), .dma_cmd(dma_cmd), .dma_credit(dma_credit),
    .ats_req_valid(ats_req_valid), .ats_req_data(ats_req_data), .ats_req_ready(ats_req_ready),
    .ats_cpl_valid(ats_cpl_valid), .ats_cpl_data(ats_cpl_data), .ats_cpl_ready(ats_cpl_ready),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .tst_mode(tst_mode), .tst_se(tst_se), .tst_si(tst_si), .tst_so(tst_so)
  );

  // clocks at their own phases; ck_core stays low on the 400G part
  always #0.5 if (core_running) ck_core = !ck_core;
  initial #0.37 forever #0.8 ck_eco = !ck_eco;
  initial #0.61 forever #1.0 ck_hif = !ck_hif;
  initial #2.3 forever #5.0 ck_cfg = !ck_cfg;

  task report;
    input [8*40-1:0] name;
    input value_unknown;
    begin
      if (value_unknown) begin
        failures = failures + 1;
        if (failures <= 20) $display("RESET4 FAIL %0t ps: %0s is unknown", $time, name);
      end
    end
  endtask

  // forced low from the assertion of the core reset
  always @(ck_eco or ck_core or dsc_credit or dma_valid)
    if (!rst_core_n && $time > 1000 && (dsc_credit !== 1'b0 || dma_valid !== 1'b0)) begin
      failures = failures + 1;
      if (failures <= 20) $display("RESET4 FAIL %0t ps: dsc_credit or dma_valid not low in the core reset", $time);
    end

  always @(posedge ck_eco or posedge ck_hif or posedge ck_cfg) begin
    #0.1;
    if (checking) begin
      report("dsc_credit", ^dsc_credit === 1'bx);
      report("dma_valid", ^dma_valid === 1'bx);
      report("ats_req_valid", ^ats_req_valid === 1'bx);
      report("ats_cpl_ready", ^ats_cpl_ready === 1'bx);
      report("cfg_ack", ^cfg_ack === 1'bx);
      report("tst_so", ^tst_so === 1'bx);
    end
  end

  // the block comes out of reset on ck_eco
  always @(posedge ck_eco) begin
    #0.1;
    if (checking && dsc_credit === 1'b1) credits = credits + 1;
  end

  // one register access through the cfg port
  task access;
    input write;
    input [11:0] address;
    input [31:0] wdata;
    output [31:0] rdata;
    begin
      @(posedge ck_cfg) #1;
      cfg_req = 1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = wdata;
      wait (cfg_ack === 1'b1);
      rdata = cfg_rdata;
      @(posedge ck_cfg) #1;
      cfg_req = 0;
      cfg_write = 0;
    end
  endtask

  initial begin
    reg [31:0] data;
    integer polls;
    if ($test$plusargs("core_stopped")) core_running = 0;

    // asserted with an edge, then held for the minimum lengths from the interface specification
    #0.01;
    rst_core_n = 0;
    rst_hif_n = 0;
    rst_cfg_n = 0;
    #64.2 rst_core_n = 1;
    #0.3 rst_hif_n = 1;
    #36 rst_cfg_n = 1;
    #20 checking = 1;

    // one register read, so that cfg_ack and cfg_rdata move through the core handshake
    access(0, 12'h020, 0, data);
    if (^data === 1'bx) begin
      failures = failures + 1;
      $display("RESET4 FAIL %0t ps: STAT_DESC reads %h", $time, data);
    end

    // a flush from the reset state: its drain waits on state that only the reset sets, so it must
    // end, and STATUS must read known while it runs
    access(1, 12'h010, 32'h1, data);
    polls = 0;
    data = 32'h4;
    while (polls < 40 && (^data === 1'bx || data[2] !== 1'b0)) begin
      access(0, 12'h008, 0, data);
      polls = polls + 1;
      if (^data === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20) $display("RESET4 FAIL %0t ps: STATUS reads %h during a flush", $time, data);
      end
    end
    if (data[2] !== 1'b0) begin
      failures = failures + 1;
      $display("RESET4 FAIL %0t ps: STATUS.flush_busy reads %b after %0d reads", $time, data[2], polls);
    end
    #(core_running ? 1500 : 2000);
    if (credits != 8) begin
      failures = failures + 1;
      $display("RESET4 FAIL %0t ps: %0d descriptor credits after reset, expected 8", $time, credits);
    end
    if (failures == 0) $display("RESET4 PASS %0s", core_running ? "ck_core running" : "ck_core stopped");
    else $display("RESET4 FAIL: %0d findings", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET4 FAIL: watchdog");
    $finish;
  end
endmodule
