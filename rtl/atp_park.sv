// Parking store for packets that wait on a translation or on a free pending entry.
// The 512 slots sit in two single-port banks picked by the slot's low bit. Free slots
// are kept in a bitmap, moved sixteen at a time into a scan window per bank, and from
// there into a two-deep list per bank that hands out two slots per admission. Up to
// four chains are walked at once, one read per cycle, into a three-word replay queue.
// The waiting chain is retried in passes from its head, one packet at a time through a
// retry register. A retry that leaves is unlinked from the chain, and one that is kept
// stays in its slot.
module atp_park
  import atp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic tst_se,
  output logic resv_ok_new,
  output logic resv_ok_any,
  output logic [SLOT_W-1:0] resv_slot_a,
  output logic [SLOT_W-1:0] resv_slot_b,
  input  logic resv_take,
  input  logic wr_valid,
  input  logic wr_wait,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [SLOT_W-1:0] wr_new_tail,
  input  parked_t wr_word,
  input  logic free0_valid,
  input  logic [SLOT_W-1:0] free0_slot,
  input  logic free1_valid,
  input  logic [SLOT_W-1:0] free1_slot,
  input  logic chain_valid,
  input  logic [ENTRY_W-1:0] chain_entry,
  input  logic [SLOT_W-1:0] chain_head,
  input  logic [SLOT_W-1:0] chain_tail,
  output logic chain_ready,
  output logic replay_valid,
  output parked_t replay_word,
  output logic [ENTRY_W-1:0] replay_entry,
  input  logic replay_take,
  output logic drained_valid,
  output logic [ENTRY_W-1:0] drained_entry,
  input  logic retry_enable,
  output logic retry_valid,
  output parked_t retry_word,
  input  logic retry_take,
  input  logic retry_done,
  input  logic retry_kept,
  input  logic retry_again,
  output logic pass_begin,
  output logic pass_end,
  output logic empty
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int ROWS = SLOTS / 2;
  localparam int ROW_W = SLOT_W - 1;
  localparam int GROUPS = ROWS / 16;
  localparam int WALKS = 4;
  localparam int WALK_W = 2;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int QUEUE = 3;

  // lowest set bit, one-hot
  function automatic logic [15:0] lowest_onehot(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    lowest_onehot = bits & ~below;
  endfunction

  // one-hot to index
  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int i = 0; i < 16; i++) begin
      encode = encode | ({4{onehot[i]}} & 4'(i));
    end
  endfunction

  // free bitmap, scan windows and prefetched lists
  logic [ROWS-1:0] free_rows [2];
  logic [ROWS-1:0] release_rows [2];
  logic [ROWS-1:0] load_rows [2];
  logic [GROUPS-1:0] group_any [2];
  logic [GROUPS-1:0] load_pick [2];
  logic [15:0] load_bits [2];
  logic [15:0] window [2];
  logic [3:0] window_group [2];
  logic [15:0] window_pick [2];
  logic [15:0] window_rest [2];
  logic [1:0] window_load;
  logic [ROW_W-1:0] list_row [2][2];
  logic [1:0] list_count [2];
  logic [1:0] list_pop [2];
  logic [1:0] list_push;
  logic [1:0] list_insert;
  logic both_banks;
  logic pair_bank;
  logic first_bank;
  logic [COUNT_W-1:0] free_count;
  logic [2:0] released;

  // write stage
  logic write_valid;
  logic write_clk;
  logic [SLOT_W-1:0] write_slot;
  parked_t write_word;
  parked_t linked_word;

  // waiting chain
  logic [SLOT_W-1:0] wait_head;
  logic [SLOT_W-1:0] wait_tail;
  logic wait_pending;
  logic pass_active;
  logic pass_start;
  logic pass_over;
  logic [SLOT_W-1:0] scan_slot;
  logic retry_out;
  logic [SLOT_W-1:0] retry_slot;
  logic kept_valid;
  logic [SLOT_W-1:0] kept_slot;
  parked_t kept_word;
  logic unlink_valid;
  logic unlink_go;
  logic left_valid;
  logic [SLOT_W-1:0] left_slot;
  logic left_go;

  // chain walks
  logic [WALKS-1:0] walk_valid;
  logic [WALKS-1:0] walk_busy;
  logic [WALKS-1:0] walk_done;
  logic [WALKS-1:0] walk_empty;
  logic [WALKS-1:0] walk_at_tail;
  logic [ENTRY_W-1:0] walk_entry [WALKS];
  logic [SLOT_W-1:0] walk_slot [WALKS];
  logic [SLOT_W-1:0] walk_tail [WALKS];
  logic [WALKS-1:0] walk_read;
  logic [WALKS-1:0] walk_finish;
  logic [WALKS-1:0] grant_mask;
  logic [WALKS-1:0] grant_from;
  logic [WALKS-1:0] grant;
  logic [WALK_W-1:0] grant_walk;
  logic [WALK_W-1:0] finish_walk;
  logic [WALK_W-1:0] drain_walk;
  logic [WALK_W-1:0] accept_walk;
  logic accept;
  logic finish_fire;
  logic finish_urgent;
  logic drain_empty;
  logic take_last;
  logic replay_paused;

  // bank access
  logic [1:0] bank_write;
  logic [1:0] bank_ce;
  logic [ROW_W-1:0] bank_addr [2];
  logic [127:0] bank_rdata [2];
  logic replay_read;
  logic retry_read;
  logic read_fire;
  logic [SLOT_W-1:0] walk_read_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] release_slot;
  logic release_valid;
  logic [SLOT_W-1:0] release_slot_late;

  // read in flight
  logic flight_valid;
  logic flight_bank;
  logic flight_retry;
  logic [WALK_W-1:0] flight_walk;
  parked_t flight_word;
  logic replay_arrive;
  logic retry_arrive;
  logic arrive_last;
  logic [ENTRY_W-1:0] arrive_entry;

  // replay queue, head first
  parked_t queue_word [QUEUE];
  logic [ENTRY_W-1:0] queue_entry [QUEUE];
  logic [QUEUE-1:0] queue_last;
  logic [1:0] queue_count;
  logic [1:0] queue_fill;
  logic [QUEUE-1:0] queue_arrive;
  logic [QUEUE-1:0] queue_load;
  logic queue_pop;
  logic replay_room;

  // retry register
  logic retry_full;
  logic retry_clk;
  parked_t retry_held;

  // slot handout
  assign both_banks = list_count[0] != 2'd0 && list_count[1] != 2'd0;
  assign pair_bank = list_count[0] == 2'd0;
  assign resv_ok_any = both_banks || list_count[0] == 2'd2 || list_count[1] == 2'd2;
  assign resv_ok_new = resv_ok_any && free_count >= COUNT_W'(PARK_RESERVE + 2);
  assign resv_slot_a = both_banks ? {list_row[first_bank][0], first_bank} : {list_row[pair_bank][0], pair_bank};
  assign resv_slot_b = both_banks ? {list_row[!first_bank][0], !first_bank} : {list_row[pair_bank][1], pair_bank};

  // Slot a alternates between the banks, so a pipeline that favours a for single-slot
  // use still draws on both banks evenly.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_bank <= 1'b0;
    end else if (resv_take && both_banks) begin
      first_bank <= !first_bank;
    end
  end

  // A window holds the free rows of one group of sixteen, taken out of the bitmap. The
  // next group is loaded when the window runs empty, in the same cycle as its last claim.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[b][g] = |free_rows[b][16*g +: 16];
      end
      load_pick[b] = lowest_onehot(group_any[b]);
      load_bits[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        load_bits[b] = load_bits[b] | ({16{load_pick[b][g]}} & free_rows[b][16*g +: 16]);
      end
      list_push[b] = |window[b] && list_count[b] != 2'd2;
      window_pick[b] = list_push[b] ? lowest_onehot(window[b]) : '0;
      window_rest[b] = window[b] & ~window_pick[b];
      window_load[b] = |group_any[b] && window_rest[b] == '0;
      for (int g = 0; g < GROUPS; g++) begin
        load_rows[b][16*g +: 16] = {16{window_load[b] && load_pick[b][g]}};
      end
      if (!resv_take) begin
        list_pop[b] = 2'd0;
      end else if (both_banks) begin
        list_pop[b] = 2'd1;
      end else if (pair_bank == 1'(b)) begin
        list_pop[b] = 2'd2;
      end else begin
        list_pop[b] = 2'd0;
      end
      list_insert[b] = list_count[b][0] && list_pop[b] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        window[b] <= '0;
        list_count[b] <= 2'd0;
      end else begin
        window[b] <= window_load[b] ? load_bits[b] : window_rest[b];
        list_count[b] <= list_count[b] - list_pop[b] + 2'(list_push[b]);
      end
      if (window_load[b]) begin
        window_group[b] <= encode(load_pick[b]);
      end
      if (list_pop[b] != 2'd0) begin
        list_row[b][0] <= list_row[b][1];
      end
      if (list_push[b]) begin
        list_row[b][list_insert[b]] <= {window_group[b], encode(window_pick[b])};
      end
    end
  end

  // bitmap update
  always_comb begin
    release_rows[0] = '0;
    release_rows[1] = '0;
    if (free0_valid) begin
      release_rows[free0_slot[0]][free0_slot[SLOT_W-1:1]] = 1'b1;
    end
    if (free1_valid) begin
      release_rows[free1_slot[0]][free1_slot[SLOT_W-1:1]] = 1'b1;
    end
    if (release_valid) begin
      release_rows[release_slot_late[0]][release_slot_late[SLOT_W-1:1]] = 1'b1;
    end
  end

  assign released = 3'(free0_valid) + 3'(free1_valid) + 3'(release_valid);

  // Slots freed by a replay read, a walk end or a retry that left reach the bitmap one cycle
  // late, to keep the read arbitration out of the bitmap's decode path.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= replay_read || finish_fire || left_go;
    end
    release_slot_late <= release_slot;
  end

  // Slot 0 starts as the waiting chain's empty tail, so it is never free after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_rows[0] <= {{(ROWS-1){1'b1}}, 1'b0};
      free_rows[1] <= '1;
      free_count <= COUNT_W'(SLOTS - 1);
    end else begin
      free_rows[0] <= (free_rows[0] & ~load_rows[0]) | release_rows[0];
      free_rows[1] <= (free_rows[1] & ~load_rows[1]) | release_rows[1];
      free_count <= free_count + COUNT_W'(released) - {{(COUNT_W-2){1'b0}}, resv_take, 1'b0};
    end
  end

  // write stage
  always_comb begin
    linked_word = wr_word;
    linked_word.next = wr_new_tail;
  end

  // Park registers the S5 write once more, so that the bank arbitration starts from its own
  // flops and not from the pipeline's. An unlink rewrites the kept word ahead of a retry that
  // left, in a cycle without an S5 write.
  assign unlink_go = unlink_valid && !wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid || unlink_go;
    end
  end

  atp_clock_gate u_write_gate (
    .clk(clk),
    .en(wr_valid || unlink_go),
    .tst_se(tst_se),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (wr_valid) begin
      write_slot <= wr_wait ? wait_tail : wr_slot;
      write_word <= linked_word;
    end else begin
      write_slot <= kept_slot;
      write_word <= kept_word;
    end
  end

  // waiting chain
  // A pass starts at the head and reads one packet at a time, each once the one before it has
  // been decided at S4. A packet that leaves is unlinked: the head moves past it, or the last
  // packet kept in the pass is written again with its link, and its slot is freed. A pass ends only
  // when it reaches the tail, new packets included, so every pass end follows a comparison of every
  // waiting packet.
  assign wait_pending = wait_head != wait_tail;
  assign pass_start = !pass_active && wait_pending && retry_enable && !unlink_valid && !left_valid;
  assign pass_over = pass_active && !retry_out && scan_slot == wait_tail;
  assign left_go = left_valid && !replay_read && !finish_fire;
  assign pass_begin = pass_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head <= '0;
      wait_tail <= '0;
      pass_active <= 1'b0;
      pass_end <= 1'b0;
      retry_out <= 1'b0;
      kept_valid <= 1'b0;
      unlink_valid <= 1'b0;
      left_valid <= 1'b0;
    end else begin
      pass_end <= pass_over;
      if (wr_valid && wr_wait) begin
        wait_tail <= wr_new_tail;
      end
      if (pass_start) begin
        pass_active <= 1'b1;
        kept_valid <= 1'b0;
      end
      if (pass_over) begin
        pass_active <= 1'b0;
      end
      if (retry_read) begin
        retry_out <= 1'b1;
      end
      if (retry_done) begin
        retry_out <= 1'b0;
        if (retry_kept) begin
          kept_valid <= 1'b1;
        end else if (!retry_again) begin
          left_valid <= 1'b1;
          if (kept_valid) begin
            unlink_valid <= 1'b1;
          end else begin
            wait_head <= retry_held.next;
          end
        end
      end
      if (unlink_go) begin
        unlink_valid <= 1'b0;
      end
      if (left_go) begin
        left_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      scan_slot <= wait_head;
    end
    if (retry_read) begin
      retry_slot <= scan_slot;
    end
    if (retry_done && !retry_again) begin
      scan_slot <= retry_held.next;
      if (retry_kept) begin
        kept_slot <= retry_slot;
        kept_word <= retry_held;
      end else begin
        left_slot <= retry_slot;
        kept_word.next <= retry_held.next;
      end
    end
  end

  // the write stage owns its bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_valid && write_slot[0] == 1'(b);
    end
  end

  // A replay read is issued only if the queue can take its word without a pop in between,
  // so the read decision never waits on replay_take.
  assign replay_room = 3'(queue_count) + 3'(replay_arrive) < 3'(QUEUE);
  assign take_last = replay_take && replay_valid && queue_last[0];
  assign replay_paused = |walk_done && replay_valid && queue_last[0];

  // walk requests
  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      walk_finish[i] = walk_valid[i] && !walk_busy[i] && !walk_done[i] && walk_at_tail[i];
      walk_read[i] = walk_valid[i] && !walk_busy[i] && !walk_done[i] && !walk_at_tail[i]
                     && !bank_write[walk_slot[i][0]] && replay_room && !replay_paused && !finish_urgent;
    end
  end

  // round-robin read grant, one-hot
  assign grant_from = |(walk_read & grant_mask) ? walk_read & grant_mask : walk_read;
  assign grant = WALKS'(lowest_onehot(16'(grant_from)));
  assign replay_read = |walk_read;

  always_comb begin
    walk_read_slot = '0;
    grant_walk = '0;
    for (int i = 0; i < WALKS; i++) begin
      walk_read_slot = walk_read_slot | ({SLOT_W{grant[i]}} & walk_slot[i]);
      grant_walk = grant_walk | ({WALK_W{grant[i]}} & WALK_W'(i));
    end
  end

  // lowest-index picks
  always_comb begin
    finish_walk = '0;
    drain_walk = '0;
    accept_walk = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (walk_finish[i]) begin
        finish_walk = WALK_W'(i);
      end
      if (walk_done[i]) begin
        drain_walk = WALK_W'(i);
      end
      if (!walk_valid[i]) begin
        accept_walk = WALK_W'(i);
      end
    end
  end

  assign chain_ready = !(&walk_valid);
  assign accept = chain_valid && chain_ready;
  assign drain_empty = |walk_done && !take_last;

  // One read per cycle, replays first. Replay reads, walk ends and retries that left share one
  // release port of the bitmap in that order, and a walk end held off by a read blocks reads in
  // the next cycle. A retry read doesn't free its slot.
  assign retry_read = !replay_read && !finish_urgent && pass_active && scan_slot != wait_tail && !retry_out
                      && !retry_full && !unlink_valid && !left_valid && !bank_write[scan_slot[0]];
  assign read_fire = replay_read || retry_read;
  assign read_slot = replay_read ? walk_read_slot : scan_slot;
  assign finish_fire = |walk_finish && !read_fire;
  assign release_slot = replay_read ? walk_read_slot : finish_fire ? walk_tail[finish_walk] : left_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_urgent <= 1'b0;
      grant_mask <= '0;
    end else begin
      finish_urgent <= |walk_finish && read_fire;
      if (replay_read) begin
        for (int i = 0; i < WALKS; i++) begin
          grant_mask[i] <= |(grant & WALKS'((1 << i) - 1));
        end
      end
    end
  end

  // banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = bank_write[b] || (read_fire && read_slot[0] == 1'(b));
      bank_addr[b] = bank_write[b] ? write_slot[SLOT_W-1:1] : read_slot[SLOT_W-1:1];
    end
  end

  atp_sram_256x128 u_bank0 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(bank_ce[0]),
    .we(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(write_word),
    .rdata(bank_rdata[0])
  );

  atp_sram_256x128 u_bank1 (
    .clk(clk),
    .tst_se(tst_se),
    .ce(bank_ce[1]),
    .we(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(write_word),
    .rdata(bank_rdata[1])
  );

  // read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_fire;
    end
    flight_bank <= read_slot[0];
    flight_retry <= retry_read;
    flight_walk <= grant_walk;
  end

  assign flight_word = parked_t'(bank_rdata[flight_bank]);
  assign replay_arrive = flight_valid && !flight_retry;
  assign retry_arrive = flight_valid && flight_retry;
  assign arrive_last = flight_word.next == walk_tail[flight_walk];
  assign arrive_entry = walk_entry[flight_walk];

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= '0;
      walk_busy <= '0;
      walk_done <= '0;
    end else begin
      for (int i = 0; i < WALKS; i++) begin
        if (accept && accept_walk == WALK_W'(i)) begin
          walk_valid[i] <= 1'b1;
        end
        if (replay_read && grant[i]) begin
          walk_busy[i] <= 1'b1;
        end
        if (replay_arrive && flight_walk == WALK_W'(i)) begin
          walk_busy[i] <= 1'b0;
        end
        if (finish_fire && finish_walk == WALK_W'(i)) begin
          walk_valid[i] <= walk_empty[i];
          walk_done[i] <= walk_empty[i];
        end
        if (drain_empty && drain_walk == WALK_W'(i)) begin
          walk_valid[i] <= 1'b0;
          walk_done[i] <= 1'b0;
        end
      end
    end
    for (int i = 0; i < WALKS; i++) begin
      if (accept && accept_walk == WALK_W'(i)) begin
        walk_entry[i] <= chain_entry;
        walk_slot[i] <= chain_head;
        walk_tail[i] <= chain_tail;
        walk_empty[i] <= chain_head == chain_tail;
        walk_at_tail[i] <= chain_head == chain_tail;
      end
      if (replay_arrive && flight_walk == WALK_W'(i)) begin
        walk_slot[i] <= flight_word.next;
        walk_at_tail[i] <= arrive_last;
      end
    end
  end

  // replay queue
  assign replay_valid = queue_count != 2'd0;
  assign queue_pop = replay_take && replay_valid;
  assign queue_fill = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_fill + 2'(replay_arrive);
    end
  end

  // each entry on its own clock gate
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic entry_clk;
    parked_t entry_word;
    logic [ENTRY_W-1:0] entry_number;
    logic entry_last;

    assign queue_arrive[q] = replay_arrive && queue_fill == 2'(q);
    assign queue_load[q] = queue_arrive[q] || (queue_pop && q < QUEUE - 1);

    atp_clock_gate u_entry_gate (
      .clk(clk),
      .en(queue_load[q]),
      .tst_se(tst_se),
      .gclk(entry_clk)
    );

    if (q < QUEUE - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry_word <= queue_arrive[q] ? flight_word : queue_word[q+1];
        entry_number <= queue_arrive[q] ? arrive_entry : queue_entry[q+1];
        entry_last <= queue_arrive[q] ? arrive_last : queue_last[q+1];
      end
    end else begin : g_end
      always_ff @(posedge entry_clk) begin
        entry_word <= flight_word;
        entry_number <= arrive_entry;
        entry_last <= arrive_last;
      end
    end

    assign queue_word[q] = entry_word;
    assign queue_entry[q] = entry_number;
    assign queue_last[q] = entry_last;
  end

  // retry register
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_full <= 1'b0;
    end else if (retry_arrive) begin
      retry_full <= 1'b1;
    end else if (retry_take) begin
      retry_full <= 1'b0;
    end
  end

  atp_clock_gate u_retry_gate (
    .clk(clk),
    .en(retry_arrive),
    .tst_se(tst_se),
    .gclk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_held <= flight_word;
  end

  // drained pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= take_last || |walk_done;
    end
    drained_entry <= take_last ? queue_entry[0] : walk_entry[drain_walk];
  end

  // outputs
  assign replay_word = queue_word[0];
  assign replay_entry = queue_entry[0];
  assign retry_valid = retry_full && retry_enable;
  assign retry_word = retry_held;
  assign empty = free_count == COUNT_W'(SLOTS - 1) && !(|walk_valid) && !replay_valid && !flight_valid
                 && !retry_full && !drained_valid && !left_valid && !unlink_valid;

endmodule
