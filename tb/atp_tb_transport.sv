// Transport model: sends queued descriptors against descriptor credits
module atp_tb_transport
  import atp_tb_pkg::*;
(
  input logic core_clock,
  input logic rst_core_n,
  output logic dsc_valid,
  output logic [127:0] dsc_data,
  input logic dsc_credit
);

  initial begin
    dsc_valid = 0;
    dsc_data = '0;
  end

  // Inputs are driven and outputs read 100 ps after each edge, clear of the design's own edge.
  always begin
    @(posedge core_clock);
    #0.1;
    dsc_valid = 0;
    if (!rst_core_n) begin
      transport.credits = 0;
      if (transport.junk) begin
        dsc_valid = 1;
        dsc_data = write_word($urandom_range(127), $urandom, $urandom, 64, $urandom);
      end
    end else begin
      if (dsc_credit) begin
        transport.credits++;
        transport.returned++;
        if (transport.first_credit_cycle < 0) transport.first_credit_cycle = cycle;
        if (transport.credits > INTAKE_CREDITS)
          error($sformatf("transport holds %0d descriptor credits, more than the intake FIFO", transport.credits));
      end
      if (transport.credits > 0 && transport.queue.size() > 0
          && (transport.idle_pct == 0 || $urandom_range(99) >= transport.idle_pct)) begin
        dsc_valid = 1;
        dsc_data = transport.queue.pop_front();
        transport.credits--;
        transport.sent++;
        board.accept(dsc_data, cycle + 1);
      end
    end
  end

endmodule
