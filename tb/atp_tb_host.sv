// Host model: answers ATS requests after a set latency, in any order
module atp_tb_host
  import atp_tb_pkg::*;
(
  input logic ck_hif,
  input logic rst_hif_n,
  input logic rst_core_n,
  input logic ats_req_valid,
  input logic [63:0] ats_req_data,
  output logic ats_req_ready,
  output logic ats_cpl_valid,
  output logic [63:0] ats_cpl_data,
  input logic ats_cpl_ready
);

  completion_t current;
  bit presenting = 0;
  int hif_up_edges = 0;

  // the block's outputs as the host's flops see them at the next edge
  localparam real HIF_PERIOD_NS = 2.0;
  logic seen_valid = 0;
  logic [63:0] seen_data = '0;
  logic seen_ready = 0;

  initial begin
    ats_req_ready = 0;
    ats_cpl_valid = 0;
    ats_cpl_data = '0;
  end

  // The host's flops see ats_req_valid, ats_req_data and ats_cpl_ready host.wire_ns before each edge,
  // or just before it for a near host. A transfer takes place on an edge where the host sees valid
  // and ready high, whatever the block's resets did after that point.
  always begin
    @(posedge ck_hif);
    #(HIF_PERIOD_NS - (host.wire_ns > 0.02 ? host.wire_ns : 0.02));
    seen_valid = ats_req_valid;
    seen_data = ats_req_data;
    seen_ready = ats_cpl_ready;
  end

  // The host drives from 100 ps after an edge to the next edge.
  always begin
    bit hif_low, core_low;
    int index;
    @(posedge ck_hif);
    hif_low = !rst_hif_n;
    core_low = !rst_core_n;
    hif_up_edges = rst_hif_n ? hif_up_edges + 1 : 0;
    if (ats_req_ready && seen_valid === 1'b1) host.take_request(seen_data, core_low, hif_low);
    if (presenting && seen_ready === 1'b1) begin
      host.delivered(current);
      presenting = 0;
    end
    seen_valid = 0;
    seen_ready = 0;

    #0.1;
    host.now++;
    if (host.withdraw) begin
      presenting = 0;
      host.withdraw = 0;
    end
    ats_req_ready = host.ready_pct >= 100 || $urandom_range(99) < host.ready_pct;
    if (!presenting) begin
      index = host.next_due();
      if (index >= 0) begin
        current = host.queue[index];
        host.queue.delete(index);
        presenting = 1;
      end
    end
    ats_cpl_valid = presenting;
    ats_cpl_data = presenting ? current.beat : '0;

    #0.01;
    if (ats_req_valid !== 1'b0 && ats_req_valid !== 1'b1) error("ats_req_valid is unknown");
    if (ats_cpl_ready !== 1'b0 && ats_cpl_ready !== 1'b1) error("ats_cpl_ready is unknown");
    if (ats_req_valid === 1'b1 && ats_req_ready && core_low)
      error($sformatf("ATS request %h offered while rst_core_n is asserted", ats_req_data));
    if (host.core_pending > 0 && hif_up_edges > 3 && ats_cpl_ready !== 1'b1)
      error($sformatf("ats_cpl_ready is low while %0d requests from before the core reset are unanswered", host.core_pending));
    if (hif_low && ats_req_valid === 1'b1) error("ats_req_valid is high while rst_hif_n is asserted");
    if (hif_low && ats_cpl_ready === 1'b1) error("ats_cpl_ready is high while rst_hif_n is asserted");
  end

endmodule
