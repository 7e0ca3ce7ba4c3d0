// Translation cache: four single-port ways of 256 sets indexed by the message's page-size hint,
// and the last four translations used, held in flops (L0). Only a translation of the hinted size
// hits. L0 is matched at S2, and when it answers, or the item needs no lookup, the way cycle at S3
// goes to a waiting fill. A fill first reads its set and then writes an empty or a random way,
// unless the translation is there already. Tags are compared at S4. After the core reset and on a
// flush every set of every way is cleared by a 256-cycle sweep.
module atp_lookup
  import atp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic tst_se,
  // S2: lookup request
  input  logic lookup_valid,
  input  logic [VA_W-1:0] va,
  input  logic [PASID_W-1:0] pasid,
  input  logic hint,
  // S4 result
  output logic l0_hit,
  output logic hit,
  output frame_t frame,
  // L0 insertion from S4
  input  logic insert_valid,
  input  translation_t insert_data,
  // fills
  input  logic fill_valid,
  input  translation_t fill_data,
  output logic fill_ready,
  // sweep
  input  logic sweep_start,
  output logic sweep_busy
);

  localparam int WAYS = 4;

  // L0
  logic [L0_DEPTH-1:0] l0_valid;
  translation_t l0_entry [L0_DEPTH];
  logic [1:0] l0_next;
  logic [L0_DEPTH-1:0] l0_match;
  logic [L0_DEPTH-1:0] l0_present;
  frame_t l0_frame;
  logic l0_answer;

  // way access
  logic read;
  logic way_free;
  logic probe;
  logic fill_write;
  logic [SETS_W-1:0] read_set;
  logic [SETS_W-1:0] fill_set;
  logic [SETS_W-1:0] way_addr;
  logic [WAYS-1:0] way_ce;
  logic [WAYS-1:0] way_we;
  way_word_t way_wdata;
  logic [127:0] way_rdata [WAYS];
  logic [15:0] lfsr;

  // S3
  logic [VPN_W-1:0] key_vpn;
  logic [PASID_W-1:0] key_pasid;
  logic key_hint;
  logic s3_read;
  logic s3_l0_hit;
  frame_t s3_l0_frame;
  way_word_t way_word [WAYS];
  logic [WAYS-1:0] way_hit;
  frame_t way_frame;

  // fill probe
  logic probe_data;
  logic probed;
  logic probe_present;
  logic [1:0] fill_way;
  logic [WAYS-1:0] fill_same;
  logic [WAYS-1:0] fill_empty;
  logic [1:0] empty_way;

  // sweep
  logic [SETS_W-1:0] sweep_set;

  // L0 match at S2
  always_comb begin
    l0_frame = '0;
    for (int j = 0; j < L0_DEPTH; j++) begin
      l0_match[j] = l0_valid[j] && l0_entry[j].frame.size == hint
                    && page_match(l0_entry[j].pasid, l0_entry[j].vpn, l0_entry[j].frame.size, pasid, va[VA_W-1:12]);
      l0_frame = l0_frame | ({(PPN_W + 1){l0_match[j]}} & l0_entry[j].frame);
    end
  end

  assign l0_answer = lookup_valid && |l0_match;

  // way cycle: sweep, lookup read, fill probe or fill write
  assign read = lookup_valid && !l0_answer && !sweep_busy;
  assign way_free = !read && !sweep_busy;
  assign probe = fill_valid && way_free && !probed && !probe_data;
  assign fill_write = fill_valid && way_free && probed && !probe_present;
  assign fill_ready = (probed && probe_present) || fill_write;
  assign read_set = hint ? va[28:21] : va[19:12];
  assign fill_set = fill_data.frame.size ? fill_data.vpn[16:9] : fill_data.vpn[7:0];

  always_comb begin
    if (sweep_busy) begin
      way_addr = sweep_set;
    end else if (read) begin
      way_addr = read_set;
    end else begin
      way_addr = fill_set;
    end
    way_wdata = '0;
    if (!sweep_busy) begin
      way_wdata.valid = 1'b1;
      way_wdata.translation = fill_data;
    end
    for (int k = 0; k < WAYS; k++) begin
      way_we[k] = sweep_busy || (fill_write && fill_way == 2'(k));
      way_ce[k] = read || probe || way_we[k];
    end
  end

  atp_sram_256x128 u_way0 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(way_ce[0]),
    .we(way_we[0]),
    .addr(way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[0])
  );

  atp_sram_256x128 u_way1 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(way_ce[1]),
    .we(way_we[1]),
    .addr(way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[1])
  );

  atp_sram_256x128 u_way2 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(way_ce[2]),
    .we(way_we[2]),
    .addr(way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[2])
  );

  atp_sram_256x128 u_way3 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(way_ce[3]),
    .we(way_we[3]),
    .addr(way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[3])
  );

  // random replacement
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // probe result: the translation already held, or the way to write
  always_comb begin
    empty_way = lfsr[1:0];
    for (int k = WAYS - 1; k >= 0; k--) begin
      fill_same[k] = way_word[k].valid && way_word[k].translation.frame.size == fill_data.frame.size
                     && page_match(way_word[k].translation.pasid, way_word[k].translation.vpn,
                                   way_word[k].translation.frame.size, fill_data.pasid, fill_data.vpn);
      fill_empty[k] = !way_word[k].valid;
      if (fill_empty[k]) begin
        empty_way = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start || !fill_valid || fill_ready) begin
      probe_data <= 1'b0;
      probed <= 1'b0;
    end else begin
      probe_data <= probe;
      if (probe_data) begin
        probed <= 1'b1;
      end
    end
    if (probe_data) begin
      probe_present <= |fill_same;
      fill_way <= empty_way;
    end
  end

  // S3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_read <= 1'b0;
      s3_l0_hit <= 1'b0;
    end else begin
      s3_read <= read;
      s3_l0_hit <= l0_answer;
    end
    s3_l0_frame <= l0_frame;
  end

  // The way compares take the key from their own register, so that no fanout buffers of the shared S3
  // register sit in front of them. It loads only for a lookup, which also keeps synthesis from merging
  // it with the S3 register of the same input.
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      key_vpn <= va[VA_W-1:12];
      key_pasid <= pasid;
      key_hint <= hint;
    end
  end

  // tag compare and way select at S4
  always_comb begin
    way_frame = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      way_word[k] = way_word_t'(way_rdata[k]);
      way_hit[k] = s3_read && way_word[k].valid && way_word[k].translation.frame.size == key_hint
                   && page_match(way_word[k].translation.pasid, way_word[k].translation.vpn,
                                 way_word[k].translation.frame.size, key_pasid, key_vpn);
      if (way_hit[k]) begin
        way_frame = way_word[k].translation.frame;
      end
    end
  end

  assign l0_hit = s3_l0_hit;
  assign hit = s3_l0_hit || |way_hit;
  assign frame = s3_l0_hit ? s3_l0_frame : way_frame;

  // L0 insertion, skipping a translation already held
  always_comb begin
    for (int j = 0; j < L0_DEPTH; j++) begin
      l0_present[j] = l0_valid[j] && page_match(l0_entry[j].pasid, l0_entry[j].vpn, l0_entry[j].frame.size,
                                                insert_data.pasid, insert_data.vpn);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      l0_valid <= '0;
      l0_next <= '0;
    end else if (insert_valid && !(|l0_present)) begin
      l0_valid[l0_next] <= 1'b1;
      l0_next <= l0_next + 1'b1;
    end
    if (insert_valid && !(|l0_present)) begin
      l0_entry[l0_next] <= insert_data;
    end
  end

  // sweep after reset and on a flush
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        sweep_busy <= 1'b0;
      end
    end
  end

endmodule
