// ATS crossing between the core domain and ck_hif.
// Requests cross in an 8-entry flop FIFO and completions in a 64-entry FIFO held in the 64x64
// register file, both with Gray pointers. A reset of either domain clears both FIFOs on both
// sides, and neither side moves data until both are out of reset. After either reset the ck_hif
// side drains: it sends nothing and drops completions until every request sent before the reset
// has been answered, which the ck_hif domain's record of the tags still out tells. The core keeps
// its requests on hold until the drain has ended, and after a ck_hif reset it is told to send every
// issued entry again only then.
module atp_ats_if
  import atp_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic tst_se,
  input  logic req_push,
  input  ats_req_t req_data,
  output logic req_full,
  output logic cpl_valid,
  output ats_cpl_t cpl_data,
  input  logic cpl_pop,
  output logic hold,
  output logic hif_reset_event,
  output logic stat_cpl_drained,
  input  logic hif_clk,
  input  logic rst_core_n,
  input  logic rst_hif_n,
  input  logic tst_mode,
  output logic ats_req_valid,
  output logic [63:0] ats_req_data,
  input  logic ats_req_ready,
  input  logic ats_cpl_valid,
  input  logic [63:0] ats_cpl_data,
  output logic ats_cpl_ready
);

  localparam int REQ_PTR_W = 4;
  localparam int CPL_PTR_W = 7;
  localparam logic [CPL_PTR_W:0] CPL_DEPTH = 8'd64;
  localparam int OUT_TAGS = ENTRIES << GEN_W;
  localparam int DROP_W = 4;

  function automatic logic [REQ_PTR_W-1:0] req_gray(input logic [REQ_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [CPL_PTR_W-1:0] cpl_gray(input logic [CPL_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [CPL_PTR_W-1:0] cpl_binary(input logic [CPL_PTR_W-1:0] gray);
    logic [CPL_PTR_W-1:0] value;
    value[CPL_PTR_W-1] = gray[CPL_PTR_W-1];
    for (int i = CPL_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [DROP_W-1:0] drop_gray(input logic [DROP_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DROP_W-1:0] drop_binary(input logic [DROP_W-1:0] gray);
    logic [DROP_W-1:0] value;
    value[DROP_W-1] = gray[DROP_W-1];
    for (int i = DROP_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // reset crossing
  logic core_hif_rst_n;
  logic hif_rst_n;
  logic hif_core_rst_n;
  logic core_fifo_rst;
  logic hif_rst;
  logic hif_fifo_rst;
  logic core_live;
  logic hif_live;
  logic core_peer_live;
  logic hif_peer_live;
  logic core_ready;
  logic hif_ready;

  atp_reset_sync u_core_hif_reset (
    .clk(clk),
    .rst_n_async(rst_hif_n),
    .tst_mode(tst_mode),
    .rst_n(core_hif_rst_n)
  );

  atp_reset_sync u_hif_reset (
    .clk(hif_clk),
    .rst_n_async(rst_hif_n),
    .tst_mode(tst_mode),
    .rst_n(hif_rst_n)
  );

  atp_reset_sync u_hif_core_reset (
    .clk(hif_clk),
    .rst_n_async(rst_core_n),
    .tst_mode(tst_mode),
    .rst_n(hif_core_rst_n)
  );

  assign core_fifo_rst = rst | !core_hif_rst_n;
  assign hif_rst = !hif_rst_n;
  assign hif_fifo_rst = hif_rst | !hif_core_rst_n;

  always_ff @(posedge clk) begin
    core_live <= !core_fifo_rst;
  end

  always_ff @(posedge hif_clk) begin
    hif_live <= !hif_fifo_rst;
  end

  // each side waits for the other side's reset to end
  atp_sync u_core_peer_sync (
    .clk(clk),
    .d(hif_live),
    .q(core_peer_live)
  );

  atp_sync u_hif_peer_sync (
    .clk(hif_clk),
    .d(core_live),
    .q(hif_peer_live)
  );

  assign core_ready = core_live & core_peer_live;
  assign hif_ready = hif_live & hif_peer_live;

  // request FIFO, write side
  logic [REQ_PTR_W-1:0] req_wptr;
  logic [REQ_PTR_W-1:0] req_wptr_gray;
  logic [REQ_PTR_W-1:0] core_req_rptr_gray;
  logic req_write;
  ats_req_t req_mem [0:7];

  assign req_full = !core_ready | (req_wptr_gray == {~core_req_rptr_gray[REQ_PTR_W-1:REQ_PTR_W-2], core_req_rptr_gray[REQ_PTR_W-3:0]});
  assign req_write = req_push & !req_full;

  always_ff @(posedge clk) begin
    if (core_fifo_rst) begin
      req_wptr <= '0;
      req_wptr_gray <= '0;
    end else if (req_write) begin
      req_wptr <= req_wptr + 1'b1;
      req_wptr_gray <= req_gray(req_wptr + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (req_write) begin
      req_mem[req_wptr[REQ_PTR_W-2:0]] <= req_data;
    end
  end

  // request FIFO, read side and port register
  logic [REQ_PTR_W-1:0] req_rptr;
  logic [REQ_PTR_W-1:0] req_rptr_gray;
  logic [REQ_PTR_W-1:0] hif_req_wptr_gray;
  logic req_empty;
  logic req_load;
  logic req_valid_q;
  logic draining;

  atp_sync #(.WIDTH(REQ_PTR_W)) u_req_wptr_sync (
    .clk(hif_clk),
    .d(req_wptr_gray),
    .q(hif_req_wptr_gray)
  );

  atp_sync #(.WIDTH(REQ_PTR_W)) u_req_rptr_sync (
    .clk(clk),
    .d(req_rptr_gray),
    .q(core_req_rptr_gray)
  );

  assign req_empty = req_rptr_gray == hif_req_wptr_gray;
  assign req_load = hif_ready & !draining & !req_empty & (!req_valid_q | ats_req_ready);

  always_ff @(posedge hif_clk) begin
    if (hif_fifo_rst) begin
      req_rptr <= '0;
      req_rptr_gray <= '0;
      req_valid_q <= 1'b0;
    end else begin
      if (req_load) begin
        req_rptr <= req_rptr + 1'b1;
        req_rptr_gray <= req_gray(req_rptr + 1'b1);
      end
      if (req_load) begin
        req_valid_q <= 1'b1;
      end else if (ats_req_ready) begin
        req_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hif_clk) begin
    if (req_load) begin
      ats_req_data <= req_mem[req_rptr[REQ_PTR_W-2:0]];
    end
  end

  assign ats_req_valid = req_valid_q;

  // ports open
  // Both ports follow rst_hif_n only on ck_hif edges, so the host and the block always see the
  // same transfers. The edge that first sees the reset still completes a transfer: a request
  // counts as sent, and a completion is dropped and counted.
  logic port_open;

  always_ff @(posedge hif_clk) begin
    port_open <= hif_rst_n;
  end

  // requests out and drain
  // The host answers requests sent before a reset of either domain alone, so the record is
  // cleared only while both resets are low together. Only a completion whose tag has a request out
  // clears it, and a duplicate or a stray tag leaves the record as it was. Both sides are
  // recorded one edge after the transfer, which keeps the port inputs off the record's decoders.
  logic [OUT_TAGS-1:0] tags_out;
  logic count_clear;
  logic req_fire;
  logic cpl_fire;
  logic req_sent;
  logic [TAG_W-1:0] req_sent_tag;
  logic cpl_taken;
  logic [TAG_W-1:0] cpl_taken_tag;

  ats_req_t req_word;
  ats_cpl_t cpl_word;

  assign req_word = ats_req_t'(ats_req_data);
  assign cpl_word = ats_cpl_t'(ats_cpl_data);
  assign count_clear = !hif_rst_n & !hif_core_rst_n;
  assign req_fire = ats_req_valid & ats_req_ready;
  assign cpl_fire = ats_cpl_valid & ats_cpl_ready;

  always_ff @(posedge hif_clk) begin
    if (count_clear) begin
      req_sent <= 1'b0;
      cpl_taken <= 1'b0;
    end else begin
      req_sent <= req_fire;
      cpl_taken <= cpl_fire;
    end
    if (req_fire) begin
      req_sent_tag <= req_word.tag;
    end
    if (cpl_fire) begin
      cpl_taken_tag <= cpl_word.tag;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (count_clear) begin
      tags_out <= '0;
    end else begin
      for (int i = 0; i < OUT_TAGS; i++) begin
        if (req_sent && req_sent_tag == TAG_W'(i)) begin
          tags_out[i] <= 1'b1;
        end else if (cpl_taken && cpl_taken_tag == TAG_W'(i)) begin
          tags_out[i] <= 1'b0;
        end
      end
    end
  end

  // Either reset starts the drain, and a reset during a drain keeps it going. It ends on the
  // first edge with both sides out of reset, no tag out and no request still to be recorded.
  always_ff @(posedge hif_clk) begin
    if (count_clear) begin
      draining <= 1'b0;
    end else if (hif_fifo_rst) begin
      draining <= 1'b1;
    end else if (!(|tags_out) && !req_sent) begin
      draining <= 1'b0;
    end
  end

  // drained answers, counted on ck_hif
  // Only a reset of both domains clears the count, and the core side follows it while the core is
  // in reset, so the two counts never disagree by more than the answers still crossing.
  logic [DROP_W-1:0] drop_count;
  logic [DROP_W-1:0] drop_count_gray;

  always_ff @(posedge hif_clk) begin
    if (count_clear) begin
      drop_count <= '0;
      drop_count_gray <= '0;
    end else if (cpl_fire && (draining || hif_fifo_rst)) begin
      drop_count <= drop_count + 1'b1;
      drop_count_gray <= drop_gray(drop_count + 1'b1);
    end
  end

  // completion FIFO, write side
  logic [CPL_PTR_W-1:0] cpl_wptr;
  logic [CPL_PTR_W-1:0] cpl_wptr_gray;
  logic [CPL_PTR_W-1:0] hif_cpl_rptr_gray;
  logic [CPL_PTR_W-1:0] hif_cpl_rptr;
  logic [CPL_PTR_W:0] cpl_fill;
  logic cpl_space;
  logic cpl_hold_valid;
  logic [63:0] cpl_hold_data;

  assign hif_cpl_rptr = cpl_binary(hif_cpl_rptr_gray);
  assign cpl_fill = {1'b0, cpl_wptr - hif_cpl_rptr} + {{CPL_PTR_W{1'b0}}, cpl_hold_valid};
  assign cpl_space = cpl_fill < CPL_DEPTH;
  assign ats_cpl_ready = port_open & (draining | (hif_ready & cpl_space));

  always_ff @(posedge hif_clk) begin
    if (hif_fifo_rst) begin
      cpl_hold_valid <= 1'b0;
    end else begin
      cpl_hold_valid <= cpl_fire & !draining;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (cpl_fire) begin
      cpl_hold_data <= ats_cpl_data;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (hif_fifo_rst) begin
      cpl_wptr <= '0;
      cpl_wptr_gray <= '0;
    end else if (cpl_hold_valid) begin
      cpl_wptr <= cpl_wptr + 1'b1;
      cpl_wptr_gray <= cpl_gray(cpl_wptr + 1'b1);
    end
  end

  // completion FIFO, read side
  logic [CPL_PTR_W-1:0] cpl_rptr;
  logic [CPL_PTR_W-1:0] cpl_rptr_gray;
  logic [CPL_PTR_W-1:0] core_cpl_wptr_gray;
  logic cpl_empty;
  logic cpl_read;
  logic cpl_head_valid;
  logic [63:0] cpl_rdata;

  atp_sync #(.WIDTH(CPL_PTR_W)) u_cpl_wptr_sync (
    .clk(clk),
    .d(cpl_wptr_gray),
    .q(core_cpl_wptr_gray)
  );

  atp_sync #(.WIDTH(CPL_PTR_W)) u_cpl_rptr_sync (
    .clk(hif_clk),
    .d(cpl_rptr_gray),
    .q(hif_cpl_rptr_gray)
  );

  assign cpl_empty = cpl_rptr_gray == core_cpl_wptr_gray;
  assign cpl_read = core_ready & !cpl_empty & (!cpl_head_valid | cpl_pop);

  always_ff @(posedge clk) begin
    if (core_fifo_rst) begin
      cpl_rptr <= '0;
      cpl_rptr_gray <= '0;
      cpl_head_valid <= 1'b0;
    end else begin
      if (cpl_read) begin
        cpl_rptr <= cpl_rptr + 1'b1;
        cpl_rptr_gray <= cpl_gray(cpl_rptr + 1'b1);
      end
      if (cpl_read) begin
        cpl_head_valid <= 1'b1;
      end else if (cpl_pop) begin
        cpl_head_valid <= 1'b0;
      end
    end
  end

  atp_sram_64x64 u_cpl_ram (
    .rclk(clk),
    .wclk(hif_clk),
    .tst_se(tst_se),
    .ren(cpl_read),
    .raddr(cpl_rptr[CPL_PTR_W-2:0]),
    .rdata(cpl_rdata),
    .wen(cpl_hold_valid),
    .waddr(cpl_wptr[CPL_PTR_W-2:0]),
    .wdata(cpl_hold_data)
  );

  assign cpl_valid = cpl_head_valid;
  assign cpl_data = ats_cpl_t'(cpl_rdata);

  // core side: hold and the ck_hif reset event
  // The event waits for the drain to end, so every resend leaves after the last answer owed from
  // before the reset. Hold stays up through the event cycle, because merge and the request batch
  // empty themselves in that cycle and must not push an old request on the same edge.
  logic core_draining;
  logic drain_done;
  logic hif_was_reset;

  atp_sync u_drain_sync (
    .clk(clk),
    .d(draining),
    .q(core_draining)
  );

  assign drain_done = core_ready & !core_draining;
  assign hold = !drain_done | hif_was_reset | hif_reset_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      hif_was_reset <= 1'b0;
      hif_reset_event <= 1'b0;
    end else begin
      hif_reset_event <= hif_was_reset & drain_done;
      if (!core_hif_rst_n) begin
        hif_was_reset <= 1'b1;
      end else if (drain_done) begin
        hif_was_reset <= 1'b0;
      end
    end
  end

  // drained answers, one pulse each in the core domain
  // Answers drained while the core is in reset are not counted, because its reset clears the
  // statistics.
  logic [DROP_W-1:0] core_drop_gray;
  logic [DROP_W-1:0] core_drop_count;
  logic [DROP_W-1:0] drop_seen;

  atp_sync #(.WIDTH(DROP_W)) u_drop_sync (
    .clk(clk),
    .d(drop_count_gray),
    .q(core_drop_gray)
  );

  assign core_drop_count = drop_binary(core_drop_gray);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= core_drop_count;
      stat_cpl_drained <= 1'b0;
    end else begin
      stat_cpl_drained <= drop_seen != core_drop_count;
      if (drop_seen != core_drop_count) begin
        drop_seen <= drop_seen + 1'b1;
      end
    end
  end

endmodule
