// Merge and lookup as they are joined in atp, with atp_merge or its variant. The ports carry
// every other input of the pair and its outputs, and the cache ways' pins only in cycles in which
// a way uses them. The way's read data comes in at the ports, so both sides of the proof read the
// same data, which holds for the macro because their pins agree in every access.
module fill_flush_side
  import atp_pkg::*;
#(
  parameter bit VARIANT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic tst_se,
  // merge
  input  logic [VA_W-1:0] key_va,
  input  logic [PASID_W-1:0] key_pasid,
  input  logic s3_valid,
  input  stage3_t s3,
  input  logic wait_block,
  input  logic wait_second,
  input  parked_t head_word,
  input  logic pass_start,
  input  logic pass_end,
  input  logic pf_valid,
  input  prefetch_t pf,
  input  logic req_ready,
  input  logic cpl_valid,
  input  ats_cpl_t cpl_data,
  input  logic hif_reset_event,
  input  logic chain_ready,
  input  logic drained_valid,
  input  logic [ENTRY_W-1:0] drained_entry,
  input  logic flush_req,
  input  logic pipe_busy,
  output logic s4_valid,
  output stage4_t s4,
  output logic req_valid,
  output ats_req_t req_data,
  output logic req_prefetch,
  output logic cpl_pop,
  output logic hint_write,
  output logic [MSG_W-1:0] hint_msg,
  output logic hint_size,
  output logic chain_valid,
  output logic [ENTRY_W-1:0] chain_entry,
  output logic [SLOT_W-1:0] chain_head,
  output logic [SLOT_W-1:0] chain_tail,
  output logic flush_busy,
  output logic retry_ready,
  output logic retry_done,
  output logic retry_kept,
  output logic retry_again,
  output logic retry_urgent,
  output logic fill_stall,
  output logic in_use,
  output logic [4:0] stat,
  // lookup
  input  logic lookup_valid,
  input  logic hint,
  input  logic insert_valid,
  input  translation_t insert_data,
  output logic l0_hit,
  output logic hit,
  output frame_t frame,
  // between the two
  output logic fill_valid,
  output logic fill_ready,
  output logic sweep_start,
  output logic sweep_busy,
  // cache ways
  input  logic [127:0] way_rdata [4],
  output logic [3:0] way_enable,
  output logic [3:0] way_write,
  output logic [7:0] way_address [4],
  output logic [127:0] way_wdata [4],
  // the fill register while it is valid, and while the lookup probes with it
  output logic [15:0] fill_entry_valid,
  output translation_t fill_data_valid,
  output translation_t fill_data_probed
);

  translation_t fill_data;

  atp_lookup u_lookup (
    .clk(clk), .rst(rst), .tst_se(tst_se),
    .lookup_valid(lookup_valid), .va(key_va), .pasid(key_pasid), .hint(hint),
    .l0_hit(l0_hit), .hit(hit), .frame(frame),
    .insert_valid(insert_valid), .insert_data(insert_data),
    .fill_valid(fill_valid), .fill_data(fill_data), .fill_ready(fill_ready),
    .sweep_start(sweep_start), .sweep_busy(sweep_busy)
  );

  assign u_lookup.u_way0.data = way_rdata[0];
  assign u_lookup.u_way1.data = way_rdata[1];
  assign u_lookup.u_way2.data = way_rdata[2];
  assign u_lookup.u_way3.data = way_rdata[3];

  assign way_enable = u_lookup.way_ce;
  assign way_write = u_lookup.way_ce & u_lookup.way_we;

  for (genvar k = 0; k < 4; k++) begin : g_way
    assign way_address[k] = way_enable[k] ? u_lookup.way_addr : '0;
    assign way_wdata[k] = way_write[k] ? u_lookup.way_wdata : '0;
  end

  if (VARIANT) begin : g_merge
    atp_merge_variant u_merge (
      .clk(clk), .rst(rst), .tst_se(tst_se),
      .key_va(key_va), .key_pasid(key_pasid), .s3_valid(s3_valid), .s3(s3), .wait_block(wait_block),
      .wait_second(wait_second), .head_word(head_word), .pass_start(pass_start), .pass_end(pass_end), .l0_hit(l0_hit), .lookup_hit(hit), .lookup_frame(frame), .pf_valid(pf_valid), .pf(pf),
      .s4_valid(s4_valid), .s4(s4),
      .req_valid(req_valid), .req_data(req_data), .req_prefetch(req_prefetch), .req_ready(req_ready),
      .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_pop(cpl_pop), .hif_reset_event(hif_reset_event),
      .hint_write(hint_write), .hint_msg(hint_msg), .hint_size(hint_size),
      .fill_valid(fill_valid), .fill_data(fill_data), .fill_ready(fill_ready),
      .chain_valid(chain_valid), .chain_entry(chain_entry), .chain_head(chain_head), .chain_tail(chain_tail),
      .chain_ready(chain_ready), .drained_valid(drained_valid), .drained_entry(drained_entry),
      .flush_req(flush_req), .pipe_busy(pipe_busy), .flush_busy(flush_busy),
      .sweep_start(sweep_start), .sweep_busy(sweep_busy),
      .retry_ready(retry_ready), .retry_done(retry_done), .retry_kept(retry_kept), .retry_again(retry_again), .retry_urgent(retry_urgent), .fill_stall(fill_stall), .in_use(in_use),
      .stat_hit(stat[0]), .stat_miss(stat[1]), .stat_merge(stat[2]), .stat_pf_dropped(stat[3]),
      .stat_cpl_dropped(stat[4])
    );
  end else begin : g_merge
    atp_merge u_merge (
      .clk(clk), .rst(rst), .tst_se(tst_se),
      .key_va(key_va), .key_pasid(key_pasid), .s3_valid(s3_valid), .s3(s3), .wait_block(wait_block),
      .wait_second(wait_second), .head_word(head_word), .pass_start(pass_start), .pass_end(pass_end), .l0_hit(l0_hit), .lookup_hit(hit), .lookup_frame(frame), .pf_valid(pf_valid), .pf(pf),
      .s4_valid(s4_valid), .s4(s4),
      .req_valid(req_valid), .req_data(req_data), .req_prefetch(req_prefetch), .req_ready(req_ready),
      .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_pop(cpl_pop), .hif_reset_event(hif_reset_event),
      .hint_write(hint_write), .hint_msg(hint_msg), .hint_size(hint_size),
      .fill_valid(fill_valid), .fill_data(fill_data), .fill_ready(fill_ready),
      .chain_valid(chain_valid), .chain_entry(chain_entry), .chain_head(chain_head), .chain_tail(chain_tail),
      .chain_ready(chain_ready), .drained_valid(drained_valid), .drained_entry(drained_entry),
      .flush_req(flush_req), .pipe_busy(pipe_busy), .flush_busy(flush_busy),
      .sweep_start(sweep_start), .sweep_busy(sweep_busy),
      .retry_ready(retry_ready), .retry_done(retry_done), .retry_kept(retry_kept), .retry_again(retry_again), .retry_urgent(retry_urgent), .fill_stall(fill_stall), .in_use(in_use),
      .stat_hit(stat[0]), .stat_miss(stat[1]), .stat_merge(stat[2]), .stat_pf_dropped(stat[3]),
      .stat_cpl_dropped(stat[4])
    );
  end

  assign fill_entry_valid = fill_valid ? g_merge.u_merge.fill_entry : '0;
  assign fill_data_valid = fill_valid ? fill_data : '0;
  assign fill_data_probed = u_lookup.probe_data ? fill_data : '0;

endmodule
