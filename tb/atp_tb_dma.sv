// DMA engine model: takes commands against command credits and returns them
module atp_tb_dma
  import atp_tb_pkg::*;
(
  input logic core_clock,
  input logic rst_core_n,
  input logic dma_valid,
  input logic [127:0] dma_cmd,
  output logic dma_credit
);

  logic [128:0] port_seen = '0;

  initial dma_credit = 0;

  function automatic void take(logic [127:0] word);
    if (dma.available <= 0) error("DMA command sent with no command credit");
    dma.available--;
    dma.received++;
    if (dma.limit - dma.available > dma.outstanding_max) dma.outstanding_max = dma.limit - dma.available;
    dma.due.push_back(cycle + $urandom_range(dma.delay_max, dma.delay_min));
    if (dma.due.size() > dma.held_max) dma.held_max = dma.due.size();
    if (dma.buffer > 0 && dma.due.size() > dma.buffer)
      error($sformatf("DMA engine overrun: %0d commands outstanding, it buffers %0d", dma.due.size(), dma.buffer));
    board.command(word, cycle);
  endfunction

  always begin
    @(posedge core_clock);
    #0.1;
    dma_credit = 0;
    if (!rst_core_n) begin
      dma.reset();
    end else begin
      if (dma.unclocked) begin
      end else if (dma_valid === 1'b1) begin
        take(dma_cmd);
      end else if (dma_valid !== 1'b0) begin
        error("dma_valid is unknown");
      end
      if (!dma.hold && dma.due.size() > 0 && dma.due[0] <= cycle) begin
        void'(dma.due.pop_front());
        dma.available++;
        dma_credit = 1;
      end
    end
  end

  // While the bench cannot tell which source clocks the core, a command is taken when the port
  // changes to a new valid word. Every command differs from the one before it, but a command held
  // over two core edges is taken once here.
  always begin
    @(dma_valid or dma_cmd);
    #0.001;
    if (dma.unclocked && rst_core_n && dma_valid === 1'b1 && {dma_valid, dma_cmd} !== port_seen) take(dma_cmd);
    port_seen = {dma_valid, dma_cmd};
  end

endmodule
