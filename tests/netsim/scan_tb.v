// Scan shift through all eight chains of the netlist
`timescale 1ps/1ps
module scan_tb;

  localparam integer PERIOD = 10000;

  reg ck_tst = 1'b0;
  reg [7:0] tst_si = 8'd0;
  wire [7:0] tst_so;
  wire [31:0] cfg_rdata;
  wire [127:0] dma_cmd;
  wire [63:0] ats_req_data;
  wire cfg_ack;
  wire dma_valid;
  wire dsc_credit;
  wire ats_req_valid;
  wire ats_cpl_ready;

  // Functional clocks stay low and every other input is held, so only ck_tst moves the design.
  atp dut (
    .ck_core(1'b0),
    .ck_eco(1'b0),
    .ck_hif(1'b0),
    .ck_cfg(1'b0),
    .ck_tst(ck_tst),
    .rst_core_n(1'b1),
    .rst_hif_n(1'b1),
    .rst_cfg_n(1'b1),
    .tst_mode(1'b1),
    .tst_se(1'b1),
    .tst_si(tst_si),
    .tst_so(tst_so),
    .dsc_valid(1'b0),
    .dsc_data(128'd0),
    .dsc_credit(dsc_credit),
    .dma_valid(dma_valid),
    .dma_cmd(dma_cmd),
    .dma_credit(1'b0),
    .ats_req_valid(ats_req_valid),
    .ats_req_data(ats_req_data),
    .ats_req_ready(1'b0),
    .ats_cpl_valid(1'b0),
    .ats_cpl_data(64'd0),
    .ats_cpl_ready(ats_cpl_ready),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // One line per cycle: the bits shifted in before the edge and the bits seen after it.
  integer cycles;
  integer seed;
  integer cycle;
  integer log;
  reg [7:0] pattern;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    log = $fopen("scan_shift.txt", "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pattern = $random(seed);
      tst_si = pattern;
      #(PERIOD / 4);
      ck_tst = 1'b1;
      #(PERIOD / 4);
      $fdisplay(log, "%b %b", pattern, tst_so);
      #(PERIOD / 4);
      ck_tst = 1'b0;
      #(PERIOD / 4);
    end
    $fclose(log);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
