// Bometa-ATP, translation prefetcher of one NIC port
module atp
  import atp_pkg::*;
(
  // west: descriptors
  input  logic dsc_valid,
  input  logic [127:0] dsc_data,
  output logic dsc_credit,
  // east: DMA commands
  output logic dma_valid,
  output logic [127:0] dma_cmd,
  input  logic dma_credit,
  // north: ATS
  output logic ats_req_valid,
  output logic [63:0] ats_req_data,
  input  logic ats_req_ready,
  input  logic ats_cpl_valid,
  input  logic [63:0] ats_cpl_data,
  output logic ats_cpl_ready,
  // south: register port
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  // south: test
  input  logic tst_mode,
  input  logic tst_se,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] tst_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] tst_so,
  // clocks and resets
  input  logic ck_core,
  input  logic ck_eco,
  input  logic ck_cfg,
  input  logic ck_tst,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic ck_hif,
  input  logic rst_hif_n
);

  // clocks and core reset
  logic clk;
  logic hif_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic rst;
  logic rate_write;
  logic rate_wdata;
  logic rate_q;
  logic active_rate;

  // configuration
  logic enable;
  logic prefetch_off;
  logic [7:0] dma_credits;
  logic flush_req;
  logic flush_busy;
  logic idle;

  // intake
  logic credit_pulse;
  logic credit_take;
  logic credit_ok;
  logic read_valid;
  logic [MSG_W-1:0] read_msg;
  logic s1_valid;
  item_t s1;
  logic intake_empty;
  logic stat_desc;
  logic stat_dropped;

  // context and predictor
  predict_t read_predict;
  logic predict_write;
  logic [MSG_W-1:0] predict_msg;
  predict_t predict_data;
  logic s2_valid;
  stage2_t s2;
  logic lookup_valid;
  logic [VA_W-1:0] va;
  logic s3_valid;
  stage3_t s3;
  logic pf_valid;
  prefetch_t pf;

  // lookup
  logic l0_hit;
  logic lookup_hit;
  frame_t lookup_frame;
  logic fill_valid;
  translation_t fill_data;
  logic fill_ready;
  logic sweep_start;
  logic sweep_busy;
  translation_t insert_data;

  // merge
  logic s4_valid;
  stage4_t s4;
  logic req_valid;
  ats_req_t req_data;
  logic req_prefetch;
  logic req_ready;
  logic cpl_valid;
  ats_cpl_t cpl_data;
  logic cpl_pop;
  logic hif_reset_event;
  logic hint_write;
  logic [MSG_W-1:0] hint_msg;
  logic hint_size;
  logic chain_valid;
  logic [ENTRY_W-1:0] chain_entry;
  logic [SLOT_W-1:0] chain_head;
  logic [SLOT_W-1:0] chain_tail;
  logic chain_ready;
  logic retry_ready;
  logic retry_done;
  logic retry_kept;
  logic retry_again;
  logic retry_urgent;
  logic pass_begin;
  logic pass_end;
  logic fill_stall;
  logic merge_in_use;
  logic pipe_busy;
  logic stat_hit;
  logic stat_miss;
  logic stat_merge;
  logic stat_pf_dropped;
  logic stat_cpl_dropped;
  logic stat_cpl_drained;

  // output
  logic dma_valid_q;
  dma_cmd_t dma_cmd_q;
  logic output_busy;
  logic stat_cmd;
  logic stat_fault;
  logic fault_log_valid;
  logic [31:0] fault_log_word;

  // parking
  logic resv_ok_new;
  logic resv_ok_any;
  logic [SLOT_W-1:0] resv_slot_a;
  logic [SLOT_W-1:0] resv_slot_b;
  logic resv_take;
  logic wr_valid;
  logic wr_wait;
  logic wr_return;
  logic [SLOT_W-1:0] wr_slot;
  logic [SLOT_W-1:0] wr_new_tail;
  parked_t wr_word;
  logic free0_valid;
  logic [SLOT_W-1:0] free0_slot;
  logic free1_valid;
  logic [SLOT_W-1:0] free1_slot;
  logic replay_valid;
  parked_t replay_word;
  logic [ENTRY_W-1:0] replay_entry;
  logic replay_take;
  logic drained_valid;
  logic [ENTRY_W-1:0] drained_entry;
  logic retry_valid;
  parked_t retry_word;
  logic retry_take;
  logic park_empty;

  // waiting chain
  logic wait_holds;
  logic wait_coming;
  logic wait_second;
  logic retry_ahead;
  logic wait_block;

  // ATS request path
  logic fifo_push;
  ats_req_t fifo_data;
  logic fifo_full;
  logic hold;
  logic stat_ats_req;
  logic stat_pf;

  // clocking
  atp_clock_switch u_clock_switch (
    .ck_core(ck_core),
    .ck_eco(ck_eco),
    .ck_tst(ck_tst),
    .rst_core_n(rst_core_n),
    .tst_mode(tst_mode),
    .tst_se(tst_se),
    .cfg_clk(cfg_clk),
    .rate_write(rate_write),
    .rate_wdata(rate_wdata),
    .rate_q(rate_q),
    .active_rate(active_rate),
    .clk_out(clk)
  );

  atp_clock_mux u_hif_mux (
    .clk_func(ck_hif),
    .ck_tst(ck_tst),
    .tst_mode(tst_mode),
    .tst_se(tst_se),
    .clk_out(hif_clk)
  );

  atp_clock_mux u_cfg_mux (
    .clk_func(ck_cfg),
    .ck_tst(ck_tst),
    .tst_mode(tst_mode),
    .tst_se(tst_se),
    .clk_out(cfg_clk)
  );

  atp_reset_sync u_rst_sync_core (
    .clk(clk),
    .rst_n_async(rst_core_n),
    .tst_mode(tst_mode),
    .rst_n(core_rst_n)
  );

  assign rst = !core_rst_n;

  // The synchronizer output falls with rst_core_n itself, so these two go low at once, before
  // the first core edge of the reset.
  assign dsc_credit = credit_pulse & core_rst_n;
  assign dma_valid = dma_valid_q & core_rst_n;
  assign dma_cmd = dma_cmd_q;
  assign tst_so = '0;

  // A retry in S2 or S3 is still on its way to S4, and the merge decision at S4 must also see one
  // that admission takes in the same cycle.
  assign retry_ahead = (s2_valid && s2.kind == ITEM_RETRY) || (s3_valid && s3.kind == ITEM_RETRY);
  assign wait_block = wait_holds || wait_coming || retry_take || (s1_valid && s1.kind == ITEM_RETRY) || (s2_valid && s2.kind == ITEM_RETRY);

  // status
  assign pipe_busy = s1_valid || s2_valid || s3_valid || output_busy;
  assign idle = intake_empty && !pipe_busy && !dma_valid_q && park_empty && !merge_in_use;

  atp_intake u_intake (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .credit_pulse(credit_pulse),
    .enable(enable),
    .flush_busy(flush_busy),
    .sweep_busy(sweep_busy),
    .fill_stall(fill_stall),
    .credit_ok(credit_ok),
    .credit_take(credit_take),
    .resv_ok_new(resv_ok_new),
    .resv_ok_any(resv_ok_any),
    .resv_slot_a(resv_slot_a),
    .resv_slot_b(resv_slot_b),
    .resv_take(resv_take),
    .replay_valid(replay_valid),
    .replay_word(replay_word),
    .replay_entry(replay_entry),
    .replay_take(replay_take),
    .retry_valid(retry_valid),
    .retry_urgent(retry_urgent),
    .retry_word(retry_word),
    .retry_take(retry_take),
    .retry_ahead(retry_ahead),
    .wait_write((wr_valid && wr_wait) || wr_return),
    .wait_holds(wait_holds),
    .read_valid(read_valid),
    .read_msg(read_msg),
    .s1_valid(s1_valid),
    .s1(s1),
    .empty(intake_empty),
    .stat_desc(stat_desc),
    .stat_dropped(stat_dropped)
  );

  atp_context u_context (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .read_valid(read_valid),
    .read_msg(read_msg),
    .s1_valid(s1_valid),
    .s1(s1),
    .read_predict(read_predict),
    .predict_write(predict_write),
    .predict_msg(predict_msg),
    .predict_data(predict_data),
    .hint_write(hint_write),
    .hint_msg(hint_msg),
    .hint_size(hint_size),
    .s2_valid(s2_valid),
    .s2(s2),
    .lookup_valid(lookup_valid),
    .va(va),
    .s3_valid(s3_valid),
    .s3(s3)
  );

  atp_predictor u_predictor (
    .clk(clk),
    .rst(rst),
    .prefetch_off(prefetch_off),
    .s1_msg(s1.msg),
    .read_predict(read_predict),
    .s2(s2),
    .s3_valid(s3_valid),
    .s3(s3),
    .write_valid(predict_write),
    .write_msg(predict_msg),
    .write_data(predict_data),
    .pf_valid(pf_valid),
    .pf(pf)
  );

  assign insert_data.pasid = s4.pasid;
  assign insert_data.vpn = s4.va[VA_W-1:12];
  assign insert_data.frame = s4.frame;

  atp_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .lookup_valid(lookup_valid),
    .va(va),
    .pasid(s2.pasid),
    .hint(s2.hint),
    .l0_hit(l0_hit),
    .hit(lookup_hit),
    .frame(lookup_frame),
    .insert_valid(s4_valid && s4.l0_insert),
    .insert_data(insert_data),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy)
  );

  atp_merge u_merge (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .key_va(va),
    .key_pasid(s2.pasid),
    .s3_valid(s3_valid),
    .s3(s3),
    .wait_block(wait_block),
    .wait_second(wait_second),
    .head_word(retry_word),
    .pass_start(pass_begin),
    .pass_end(pass_end),
    .l0_hit(l0_hit),
    .lookup_hit(lookup_hit),
    .lookup_frame(lookup_frame),
    .pf_valid(pf_valid),
    .pf(pf),
    .s4_valid(s4_valid),
    .s4(s4),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_prefetch(req_prefetch),
    .req_ready(req_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_pop(cpl_pop),
    .hif_reset_event(hif_reset_event),
    .hint_write(hint_write),
    .hint_msg(hint_msg),
    .hint_size(hint_size),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .chain_valid(chain_valid),
    .chain_entry(chain_entry),
    .chain_head(chain_head),
    .chain_tail(chain_tail),
    .chain_ready(chain_ready),
    .drained_valid(drained_valid),
    .drained_entry(drained_entry),
    .flush_req(flush_req),
    .pipe_busy(pipe_busy),
    .flush_busy(flush_busy),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .retry_ready(retry_ready),
    .retry_done(retry_done),
    .retry_kept(retry_kept),
    .retry_again(retry_again),
    .retry_urgent(retry_urgent),
    .fill_stall(fill_stall),
    .in_use(merge_in_use),
    .stat_hit(stat_hit),
    .stat_miss(stat_miss),
    .stat_merge(stat_merge),
    .stat_pf_dropped(stat_pf_dropped),
    .stat_cpl_dropped(stat_cpl_dropped)
  );

  atp_output u_output (
    .clk(clk),
    .rst(rst),
    .s4_valid(s4_valid),
    .s4(s4),
    .dma_valid_q(dma_valid_q),
    .dma_cmd(dma_cmd_q),
    .dma_credit(dma_credit),
    .dma_credits(dma_credits),
    .credit_take(credit_take),
    .credit_ok(credit_ok),
    .wr_valid(wr_valid),
    .wr_wait(wr_wait),
    .wr_return(wr_return),
    .wr_slot(wr_slot),
    .wr_new_tail(wr_new_tail),
    .wr_word(wr_word),
    .free0_valid(free0_valid),
    .free0_slot(free0_slot),
    .free1_valid(free1_valid),
    .free1_slot(free1_slot),
    .wait_coming(wait_coming),
    .wait_second(wait_second),
    .busy(output_busy),
    .stat_cmd(stat_cmd),
    .stat_fault(stat_fault),
    .fault_log_valid(fault_log_valid),
    .fault_log_word(fault_log_word)
  );

  atp_park u_park (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .resv_ok_new(resv_ok_new),
    .resv_ok_any(resv_ok_any),
    .resv_slot_a(resv_slot_a),
    .resv_slot_b(resv_slot_b),
    .resv_take(resv_take),
    .wr_valid(wr_valid),
    .wr_wait(wr_wait),
    .wr_slot(wr_slot),
    .wr_new_tail(wr_new_tail),
    .wr_word(wr_word),
    .free0_valid(free0_valid),
    .free0_slot(free0_slot),
    .free1_valid(free1_valid),
    .free1_slot(free1_slot),
    .chain_valid(chain_valid),
    .chain_entry(chain_entry),
    .chain_head(chain_head),
    .chain_tail(chain_tail),
    .chain_ready(chain_ready),
    .replay_valid(replay_valid),
    .replay_word(replay_word),
    .replay_entry(replay_entry),
    .replay_take(replay_take),
    .drained_valid(drained_valid),
    .drained_entry(drained_entry),
    .retry_enable(retry_ready),
    .retry_valid(retry_valid),
    .retry_word(retry_word),
    .retry_take(retry_take),
    .retry_done(retry_done),
    .retry_kept(retry_kept),
    .retry_again(retry_again),
    .pass_begin(pass_begin),
    .pass_end(pass_end),
    .empty(park_empty)
  );

  atp_ats_req u_ats_req (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_prefetch(req_prefetch),
    .req_ready(req_ready),
    .fifo_push(fifo_push),
    .fifo_data(fifo_data),
    .fifo_full(fifo_full),
    .hold(hold),
    .discard(hif_reset_event),
    .stat_req(stat_ats_req),
    .stat_pf(stat_pf)
  );

  atp_ats_if u_ats_if (
    .clk(clk),
    .rst(rst),
    .tst_se(tst_se),
    .req_push(fifo_push),
    .req_data(fifo_data),
    .req_full(fifo_full),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_pop(cpl_pop),
    .hold(hold),
    .hif_reset_event(hif_reset_event),
    .stat_cpl_drained(stat_cpl_drained),
    .hif_clk(hif_clk),
    .rst_core_n(rst_core_n),
    .rst_hif_n(rst_hif_n),
    .tst_mode(tst_mode),
    .ats_req_valid(ats_req_valid),
    .ats_req_data(ats_req_data),
    .ats_req_ready(ats_req_ready),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_data(ats_cpl_data),
    .ats_cpl_ready(ats_cpl_ready)
  );

  atp_regs u_regs (
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .rst_core_n(rst_core_n),
    .tst_mode(tst_mode),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .rate_write(rate_write),
    .rate_wdata(rate_wdata),
    .rate_q(rate_q),
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .prefetch_off(prefetch_off),
    .dma_credits(dma_credits),
    .flush_req(flush_req),
    .flush_busy(flush_busy),
    .idle(idle),
    .active_rate(active_rate),
    .stat_desc(stat_desc),
    .stat_cmd(stat_cmd),
    .stat_hit(stat_hit),
    .stat_miss(stat_miss),
    .stat_merge(stat_merge),
    .stat_ats_req(stat_ats_req),
    .stat_pf(stat_pf),
    .stat_pf_dropped(stat_pf_dropped),
    .stat_cpl_dropped(stat_cpl_dropped),
    .stat_cpl_drained(stat_cpl_drained),
    .stat_fault(stat_fault),
    .stat_dropped(stat_dropped),
    .fault_log_valid(fault_log_valid),
    .fault_log_word(fault_log_word)
  );

endmodule
