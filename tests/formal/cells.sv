// Proof models of the kit's clock gate and of a cache way wrapper

module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

// The way's contents are cut out, and its read data is driven from the ports of the proof.
module atp_sram_256x128 (
  input  logic clk,
  input  logic tst_se,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] data;

  assign rdata = data;

endmodule
