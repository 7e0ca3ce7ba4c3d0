// Pending translations. At S4 every lookup is matched against the registered table and, in the
// same cycle, parked behind a matching issued entry or given a free one, while the prefetch of an
// item two places ahead is matched and allocated beside it. A completion turns its entry done,
// queues the fill and hands the parked chain to the parking unit. The entry is freed once the chain
// has drained and the fill was written or dropped. An entry has at most one request out, so after
// a host interface reset it is asked again only once the old answers were drained, and a flush
// marks it to be asked again when its old answer comes back. Waiting packets are counted by a hash
// of their page, so that a new miss parks behind an issued entry unless an older packet of that
// page may still wait. Waiting packets are retried in passes over the waiting chain, and a retry
// that cannot leave in order stays in its place.
module atp_merge
  import atp_pkg::*;
#(
  parameter int MERGE_DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic tst_se,
  // lookup key at S2, and the S3 item with its cache result
  input  logic [VA_W-1:0] key_va,
  input  logic [PASID_W-1:0] key_pasid,
  input  logic s3_valid,
  input  stage3_t s3,
  input  logic wait_block,
  input  logic wait_second,
  input  parked_t head_word,
  input  logic pass_start,
  input  logic pass_end,
  input  logic l0_hit,
  input  logic lookup_hit,
  input  frame_t lookup_frame,
  // prefetch
  input  logic pf_valid,
  input  prefetch_t pf,
  // S4
  output logic s4_valid,
  output stage4_t s4,
  // ATS requests
  output logic req_valid,
  output ats_req_t req_data,
  output logic req_prefetch,
  input  logic req_ready,
  // completions
  input  logic cpl_valid,
  input  ats_cpl_t cpl_data,
  output logic cpl_pop,
  input  logic hif_reset_event,
  // page-size hint
  output logic hint_write,
  output logic [MSG_W-1:0] hint_msg,
  output logic hint_size,
  // fills
  output logic fill_valid,
  output translation_t fill_data,
  input  logic fill_ready,
  // chains
  output logic chain_valid,
  output logic [ENTRY_W-1:0] chain_entry,
  output logic [SLOT_W-1:0] chain_head,
  output logic [SLOT_W-1:0] chain_tail,
  input  logic chain_ready,
  input  logic drained_valid,
  input  logic [ENTRY_W-1:0] drained_entry,
  // flush
  input  logic flush_req,
  input  logic pipe_busy,
  output logic flush_busy,
  output logic sweep_start,
  input  logic sweep_busy,
  // status
  output logic retry_ready,
  output logic retry_done,
  output logic retry_kept,
  output logic retry_again,
  output logic retry_urgent,
  output logic fill_stall,
  output logic in_use,
  output logic stat_hit,
  output logic stat_miss,
  output logic stat_merge,
  output logic stat_pf_dropped,
  output logic stat_cpl_dropped
);

  localparam int DEPTH = MERGE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CPL_DELAY = 2;
  localparam int DRAIN_DELAY = 4;
  localparam int BUCKET_W = 4;
  localparam int BUCKETS = 1 << BUCKET_W;
  localparam int WAIT_W = 3;

  typedef enum logic [1:0] {
    FLUSH_IDLE = 2'd0,
    FLUSH_DRAIN = 2'd1,
    FLUSH_SWEEP = 2'd2
  } flush_state_t;

  // lowest set bit, through a prefix OR of log depth
  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [ENTRY_W-1:0] index_of(input logic [DEPTH-1:0] onehot);
    index_of = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (onehot[i]) begin
        index_of = index_of | ENTRY_W'(i);
      end
    end
  endfunction

  function automatic logic [DEPTH-1:0] decode(input logic valid, input logic [ENTRY_W-1:0] index);
    for (int i = 0; i < DEPTH; i++) begin
      decode[i] = valid && index == ENTRY_W'(i);
    end
  endfunction

  // bucket of a waiting 4 KB page
  function automatic logic [BUCKET_W-1:0] hash(input logic [PASID_W-1:0] page_pasid, input logic [7:0] page);
    hash = page[3:0] ^ page[7:4] ^ page_pasid[3:0];
  endfunction

  function automatic logic [COUNT_W-1:0] count_ones(input logic [DEPTH-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count_ones = count_ones + COUNT_W'(bits[i]);
    end
  endfunction

  // pending table
  entry_state_t state [DEPTH];
  logic [GEN_W-1:0] generation [DEPTH];
  logic [PASID_W-1:0] pasid [DEPTH];
  logic [VPN_W-1:0] vpn [DEPTH];
  logic [MSG_W-1:0] owner [DEPTH];
  logic [PPN_W-1:0] ppn [DEPTH];
  logic [SLOT_W-1:0] head [DEPTH];
  logic [SLOT_W-1:0] tail [DEPTH];
  logic [DEPTH-1:0] page_size;
  logic [DEPTH-1:0] ok;
  logic [DEPTH-1:0] has_chain;
  logic [DEPTH-1:0] prefetch;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] chain_due;
  logic [DEPTH-1:0] chain_live;
  logic [DEPTH-1:0] marked;
  logic [BUCKET_W-1:0] bucket [DEPTH];

  // table views
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] joinable;
  logic [DEPTH-1:0] parkable;
  logic [COUNT_W-1:0] free_count;
  logic free_any;

  // demand match
  logic is_lookup;
  logic [VPN_W-1:0] item_vpn;
  logic [PASID_W-1:0] item_pasid;
  logic [DEPTH-1:0] demand_equal;
  logic [DEPTH-1:0] hinted;
  logic [DEPTH-1:0] done_one;
  logic [DEPTH-1:0] failed_one;
  logic [DEPTH-1:0] issued_one;
  logic done_any;
  logic failed_any;
  logic issued_any;
  logic issued_unseen;
  logic chain_ahead;
  logic retry_held;
  logic issued_has_chain;
  logic [SLOT_W-1:0] issued_tail;
  logic hit;
  logic may_alloc;
  logic may_merge;
  logic demand_merge;
  logic queue_open;
  logic merge_open;
  logic alloc_open;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] demand_alloc_one;
  logic [DEPTH-1:0] merge_one;

  // The picks and the table's next values on a cache hit stay nets through synthesis, so that the hit
  // is mapped as the last select of each table register. Mapped as one cone with the way compares and
  // the pick, the hit sat about ten cells from the flop.
  (* keep *) logic [DEPTH-1:0] alloc_pick_one;
  (* keep *) logic [DEPTH-1:0] merge_pick_one;
  (* keep *) entry_state_t [DEPTH-1:0] state_on_hit;
  (* keep *) logic [DEPTH-1:0][GEN_W-1:0] generation_on_hit;
  (* keep *) logic [DEPTH-1:0] request_on_hit;
  (* keep *) logic [DEPTH-1:0][SLOT_W-1:0] head_on_hit;
  (* keep *) logic [DEPTH-1:0][SLOT_W-1:0] tail_on_hit;
  (* keep *) logic [DEPTH-1:0] has_chain_on_hit;

  // waiting pages
  logic [7:0] item_next;
  logic [LEN_W-1:0] item_end;
  logic [BUCKET_W-1:0] item_bucket;
  logic [BUCKET_W-1:0] first_bucket;
  logic [BUCKET_W-1:0] next_bucket;
  logic may_cross;
  logic [BUCKET_W-1:0] pf_bucket;
  logic enter_wait;
  logic enter_cross;
  logic enter;
  logic [BUCKET_W-1:0] enter_bucket;
  logic leave;
  logic wait_clear;
  logic [WAIT_W-1:0] waiting [BUCKETS];
  logic [BUCKETS-1:0] waiting_any;
  logic [BUCKETS-1:0] item_onehot;
  logic [WAIT_W-1:0] item_waiting;
  logic item_others;
  logic others_any;
  logic emptied;
  logic [DEPTH-1:0] enter_match;
  logic [DEPTH-1:0] unmatched;
  logic [DEPTH-1:0] next_same;
  logic demand_unmatched;
  logic pf_unmatched;
  logic [DEPTH-1:0] unseen;
  logic [DEPTH-1:0] replaying;

  // passes over the waiting chain
  logic retry_item;
  logic s4_retry;
  logic s4_again;
  logic kept;
  logic again;
  logic retry_starved;
  logic s4_starved;
  logic pass_needy;
  logic [VPN_W-1:0] head_page;
  logic head_step;
  logic head_carry;
  logic [VPN_W-1:0] head_need;
  logic [VPN_W-1:0] head_chain;
  logic [DEPTH-1:0] head_equal;
  logic newcomer;
  logic table_event;
  logic pass_failed;
  logic pass_changed;
  logic pass_joined;
  logic pass_blocked;
  logic pass_hold;
  logic [DEPTH-1:0] pass_flag;
  logic [DEPTH-1:0] pass_seen;
  logic [DEPTH-1:0] seen_next;
  logic [DEPTH-1:0] alloc_now;
  logic [DEPTH-1:0] alloc_last;

  // prefetch
  logic [DEPTH-1:0] pf_equal;
  logic pf_same;
  logic pf_room;
  logic pf_alloc;
  (* keep *) logic [DEPTH-1:0] pf_alloc_one;

  // replay
  logic is_replay;
  logic [DEPTH-1:0] replay_one;
  logic replay_ok;
  logic replay_in_page;
  logic [DEPTH-1:0] frame_one;
  frame_t table_frame;

  // S4 record
  stage4_t record;

  // completions
  logic cpl_q_valid;
  ats_cpl_t cpl_q;
  logic [ENTRY_W-1:0] cpl_entry;
  logic [DEPTH-1:0] cpl_one;
  logic [DEPTH-1:0] cpl_take_one;
  logic [DEPTH-1:0] cpl_stale_one;
  logic cpl_take;
  logic [MSG_W-1:0] cpl_owner;
  logic [CPL_DELAY-1:0] cpl_delay_valid;
  logic [ENTRY_W-1:0] cpl_delay_entry [CPL_DELAY];
  logic [DEPTH-1:0] cpl_delay_any;
  logic [DEPTH-1:0] cpl_end_one;
  logic [DRAIN_DELAY-1:0] drain_delay_valid;
  logic [ENTRY_W-1:0] drain_delay_entry [DRAIN_DELAY];
  logic [DEPTH-1:0] drain_end_one;
  logic [DEPTH-1:0] release_one;

  // request, chain and fill registers
  logic req_load;
  logic [DEPTH-1:0] req_one;
  ats_req_t req_pick;
  logic req_pick_prefetch;
  logic chain_load;
  logic [DEPTH-1:0] chain_one;
  logic [SLOT_W-1:0] chain_pick_head;
  logic [SLOT_W-1:0] chain_pick_tail;
  logic [DEPTH-1:0] fill_entry;
  logic [DEPTH-1:0] fill_done_one;
  logic [DEPTH-1:0] fill_pick;
  logic fill_load;
  logic [DEPTH-1:0] fill_one;
  translation_t fill_pick_data;

  // flush
  flush_state_t flush_state;
  logic flush_again;
  logic drain_done;
  logic flush_clear;

  // table views
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = state[i] == ENTRY_FREE;
      issued[i] = state[i] == ENTRY_ISSUED;
      done[i] = state[i] == ENTRY_DONE;
      live[i] = issued[i] || done[i];
      joinable[i] = done[i] && has_chain[i] && cpl_delay_any[i];
      parkable[i] = issued[i] || joinable[i];
    end
  end

  assign free_count = count_ones(free);
  assign free_any = |free;
  assign in_use = !(&free);
  assign first_free = lowest_one(free);
  assign second_free = lowest_one(free & ~first_free);

  // Merge keeps its own copy of the S3 page and PASID, which drive every entry's compare and nothing
  // else. The page registers load from the shared S3 register, which holds the same key.
  always_ff @(posedge clk) begin
    item_vpn <= key_va[VA_W-1:12];
    item_pasid <= key_pasid;
  end

  // demand match against the registered table
  assign is_lookup = s3_valid && ((s3.kind == ITEM_WRITE && s3.fault_code == FAULT_NONE) || s3.kind == ITEM_RETRY);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      demand_equal[i] = page_match(pasid[i], vpn[i], page_size[i], item_pasid, item_vpn);
      hinted[i] = page_size[i] == s3.hint;
    end
  end

  // A completed entry answers like the cache, only under its own page size. A failed one makes a
  // fault of every lookup that matches it until it is freed. At most one completed entry of the
  // hinted size holds a page, since another is allocated for it only under the other size, so the
  // frame is selected without a priority pick. Until its chain is handed to parking, a completed
  // entry with a chain still takes packets like an issued one, so that a packet of its page that
  // reaches S4 just after the completion leaves behind that chain and not ahead of it.
  assign done_one = demand_equal & done & ok & hinted & ~joinable;
  assign failed_one = demand_equal & done & ~ok & ~joinable;
  assign issued_one = lowest_one(demand_equal & parkable);
  assign done_any = |done_one;
  assign failed_any = |failed_one;
  assign issued_any = |issued_one;
  assign issued_unseen = |(demand_equal & parkable & unseen);
  assign chain_ahead = |(demand_equal & replaying);

  always_comb begin
    issued_has_chain = 1'b0;
    issued_tail = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issued_has_chain = issued_has_chain | (issued_one[i] & has_chain[i]);
      issued_tail = issued_tail | ({SLOT_W{issued_one[i]}} & tail[i]);
    end
  end

  // Allocate and update in the same cycle. While a packet waits for an entry, is on its way to the
  // waiting chain or follows as a retry, a new packet that misses joins the waiting chain instead of
  // allocating, and merges into an issued entry unless a packet of that page may be waiting, so a
  // waiting packet is never passed by a younger one of its page.
  //
  // Retries come in passes over the waiting chain, oldest first. Until a retry of the pass is kept,
  // each one is the oldest waiting packet and merges or allocates as usual. Once one is kept, an
  // older packet of a retry's page may be waiting, so for the rest of the pass a retry is kept when it
  // matches a flagged entry, and after one was kept for want of an entry, no retry allocates. A retry
  // whose page's completed chain still replays is tried again.
  assign hit = lookup_hit || done_any;
  assign retry_item = is_lookup && s3.kind == ITEM_RETRY;
  assign pass_hold = |(demand_equal & live & pass_flag);
  assign retry_held = retry_item && (chain_ahead || (pass_failed && pass_hold));
  assign may_alloc = is_lookup && !done_any && !failed_any && !issued_any && !retry_held;
  assign may_merge = is_lookup && !done_any && !failed_any && issued_any && !retry_held;
  assign queue_open = s3.kind == ITEM_RETRY || !wait_block;
  assign merge_open = queue_open || !issued_unseen;
  assign alloc_open = free_any && queue_open && !(s3.kind == ITEM_RETRY && pass_needy);
  assign retry_starved = retry_item && s3.fault_code == FAULT_NONE && !retry_held && !hit && !failed_any && !issued_any
                         && !alloc_open;

  // The cache hit comes last, from the way compares. Entries are picked as if the lookup missed, and
  // the hit only cancels the pick at the table registers.
  assign alloc_pick_one = may_alloc && alloc_open ? first_free : '0;
  assign merge_pick_one = may_merge && merge_open ? issued_one : '0;
  assign demand_alloc_one = lookup_hit ? '0 : alloc_pick_one;
  assign merge_one = lookup_hit ? '0 : merge_pick_one;
  assign demand_merge = may_merge && merge_open && !lookup_hit;

  // Waiting pages. A packet is counted under the bucket of its 4 KB page from the cycle after its
  // decision to wait, when it is in the S4 register, until its retry is decided at S4, so a retry in
  // flight still holds its page back. A second part counts under the page above its packet's first
  // page. Counts stop at their top value and are cleared only once nothing waits, so an overflow only
  // holds merges back longer.
  assign item_next = s3.va[19:12] + 1'b1;
  assign item_end = {1'b0, s3.va[11:0]} + s3.length - 1'b1;
  assign item_bucket = hash(s3.pasid, s3.va[19:12]);

  always_ff @(posedge clk) begin
    first_bucket <= item_bucket;
    next_bucket <= hash(s3.pasid, item_next);
    may_cross <= item_end[12];
  end

  assign enter_wait = s4_valid && (s4.outcome == OUT_WAIT || s4.outcome == OUT_RETURN);
  assign enter_cross = s4_valid && s4.outcome == OUT_COMMAND && may_cross;
  assign enter = enter_wait || wait_second;
  assign enter_bucket = wait_second ? next_bucket : first_bucket;
  assign leave = s3_valid && s3.kind == ITEM_RETRY;
  assign wait_clear = !wait_block && !leave;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (rst || wait_clear) begin
        waiting[b] <= '0;
      end else if (waiting[b] != '1) begin
        waiting[b] <= waiting[b] + WAIT_W'(enter && enter_bucket == BUCKET_W'(b)) - WAIT_W'(leave && item_bucket == BUCKET_W'(b));
      end
    end
  end

  // Packets of the S4 item's bucket other than a retry leaving it, and a bucket that empties in
  // this cycle.
  always_comb begin
    item_waiting = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      waiting_any[b] = waiting[b] != '0;
      item_onehot[b] = item_bucket == BUCKET_W'(b);
      item_waiting = item_waiting | ({WAIT_W{item_onehot[b]}} & waiting[b]);
    end
  end

  assign item_others = item_waiting > WAIT_W'(leave);
  assign emptied = leave && item_waiting == WAIT_W'(1) && !(enter && enter_bucket == item_bucket);

  // An entry is unmatched while an older packet of its page may wait: a waiting packet matched it
  // at S4, a second part entered its bucket, or it was allocated while a packet of its bucket
  // waited and so was never compared with that packet. The flag clears when its bucket empties. A
  // 2 MB entry spans many buckets and takes every bucket as its own, so its flag clears only once
  // nothing waits.
  always_ff @(posedge clk) begin
    enter_match <= demand_equal & live;
  end

  assign others_any = |(waiting_any & ~item_onehot);
  assign demand_unmatched = s3.hint ? enter || item_others || others_any
                                    : (enter && enter_bucket == item_bucket) || item_others;
  assign pf_bucket = hash(pf.pasid, pf.vpn[7:0]);
  assign pf_unmatched = pf.size ? enter || s3_valid || item_others || others_any
                                : (enter && enter_bucket == pf_bucket) || (s3_valid && item_bucket == pf_bucket)
                                  || (pf_bucket == item_bucket ? item_others : waiting_any[pf_bucket]);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_same[i] = page_size[i] || bucket[i] == next_bucket;
      replaying[i] = chain_due[i] || chain_live[i];
    end
  end

  // A pass also compares every waiting packet with every entry. An entry that no packet kept in the
  // pass matched, and that was in the table before the pass reached any packet that is still
  // waiting, is matched once the pass ends, whatever the buckets hold.
  always_comb begin
    seen_next = pass_start ? '1 : pass_seen;
    seen_next = (seen_next & ~alloc_now) | (alloc_now & {DEPTH{!pass_failed && !kept}});
    if (kept || newcomer) begin
      seen_next = seen_next & ~(enter_match | alloc_last | alloc_now);
    end
    if (wait_second) begin
      seen_next = seen_next & ~next_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_seen <= '0;
    end else begin
      pass_seen <= seen_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst || wait_clear) begin
        unmatched[i] <= 1'b0;
      end else if (alloc_pick_one[i]) begin
        unmatched[i] <= demand_unmatched;
      end else if (pf_alloc_one[i]) begin
        unmatched[i] <= pf_unmatched;
      end else begin
        unmatched[i] <= (unmatched[i] && !(emptied && !page_size[i] && bucket[i] == item_bucket)
                         && !(pass_end && pass_seen[i]))
                        || (enter_wait && enter_match[i]) || (wait_second && next_same[i]);
      end
    end
  end

  // The packet in the S4 register is not counted yet, and whether it crosses its page is known only
  // late in the cycle, so every command that may cross holds back the page above it for that cycle.
  assign unseen = unmatched | (enter_match & {DEPTH{enter_wait}}) | (next_same & {DEPTH{enter_cross}});

  // Pass state. A kept retry flags every live entry that it matched and the entries allocated while
  // it looked up, and every prefetch allocated later in the pass is flagged too. Flagged entries stay
  // in the table until the pass ends, so that a younger retry of the kept packet's page can't find
  // its page answered and cached before the kept one. After a pass that kept a retry while the table
  // stayed the same and no packet joined the chain, the chain waits for a change of either.
  assign kept = s4_valid && s4.outcome == OUT_RETURN && !s4_again;
  assign again = s4_valid && s4.outcome == OUT_RETURN && s4_again;
  assign newcomer = (s4_valid && s4.outcome == OUT_WAIT) || wait_second;
  assign table_event = |cpl_take_one || |release_one || flush_clear || |pf_alloc_one || |demand_alloc_one
                       || |drain_end_one;
  assign alloc_now = pf_alloc_one | demand_alloc_one;

  always_ff @(posedge clk) begin
    alloc_last <= alloc_now;
    if (rst) begin
      s4_retry <= 1'b0;
      s4_again <= 1'b0;
      s4_starved <= 1'b0;
    end else begin
      s4_retry <= s3_valid && s3.kind == ITEM_RETRY;
      s4_again <= retry_item && chain_ahead;
      s4_starved <= retry_starved;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_end) begin
      pass_failed <= 1'b0;
      pass_changed <= 1'b0;
      pass_joined <= 1'b0;
      pass_flag <= '0;
      pass_needy <= 1'b0;
    end else begin
      pass_failed <= pass_failed || kept;
      pass_changed <= pass_changed || table_event;
      pass_joined <= pass_joined || newcomer;
      pass_flag <= pass_flag | ({DEPTH{kept}} & (enter_match | alloc_last | alloc_now))
                   | ({DEPTH{pass_failed}} & pf_alloc_one);
      pass_needy <= pass_needy || (kept && s4_starved);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || table_event || newcomer) begin
      pass_blocked <= 1'b0;
    end else if (pass_end && pass_failed && !pass_changed && !pass_joined) begin
      pass_blocked <= 1'b1;
    end
  end

  assign retry_ready = !pass_blocked;
  assign retry_done = s4_valid && s4_retry;
  assign retry_kept = kept;

  // The retry register's packet goes ahead of new descriptors when its page is in the table or an
  // entry is free. A second part looks up the page above its first byte's. That sum is not formed:
  // each bit of an entry's page is checked against the carry that the bits below it would bring,
  // which keeps an adder off the admission path.
  assign head_page = head_word.va[VA_W-1:12];
  assign head_step = head_word.part[1];
  assign head_carry = head_step && &head_page[8:0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_need = head_page ^ vpn[i];
      head_chain = {head_page[VPN_W-2:0] & head_need[VPN_W-2:0], head_step};
      head_equal[i] = live[i] && pasid[i] == head_word.pasid && head_need[VPN_W-1:10] == head_chain[VPN_W-1:10]
                      && head_need[9] == (page_size[i] ? head_carry : head_chain[9])
                      && (page_size[i] || head_need[8:0] == head_chain[8:0]);
    end
  end

  // A pass that kept a packet for want of an entry runs on to the tail, so that packets of pending
  // and answered pages further down leave, and the next pass starts at the head, where the oldest
  // waiting packet takes the free entry. While an entry is free, every retry goes ahead of new
  // descriptors, so that a stream of hits can't hold that pass back.
  assign retry_urgent = |head_equal || free_any;
  assign retry_again = again;

  // Prefetch against the table and against this cycle's demand page, both at the prefetch's own page
  // size. It always takes the second free entry, so neither its entry nor the page written there waits
  // for the demand's outcome. The reserve leaves at least five free whenever it allocates.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pf_equal[i] = live[i] && page_size[i] == pf.size && page_match(pasid[i], vpn[i], pf.size, pf.pasid, pf.vpn);
    end
  end

  assign pf_same = is_lookup && pf.size == s3.hint && page_match(pf.pasid, pf.vpn, pf.size, item_pasid, item_vpn);
  assign pf_room = may_alloc ? free_count > COUNT_W'(PREFETCH_RESERVE + 1) : free_count > COUNT_W'(PREFETCH_RESERVE);
  assign pf_alloc = pf_valid && !(|pf_equal) && !pf_same && pf_room;
  assign pf_alloc_one = pf_alloc ? second_free : '0;

  // A replay takes the frame of its own entry, and the demand compare of that entry tells whether
  // the packet lies in the page that came back. Outside it, failed or not, the packet looks up again.
  assign is_replay = s3_valid && s3.kind == ITEM_REPLAY;
  assign replay_one = decode(1'b1, s3.entry);
  assign replay_ok = |(replay_one & ok);
  assign replay_in_page = |(replay_one & demand_equal);
  assign frame_one = is_replay ? replay_one : done_one;

  always_comb begin
    table_frame = '0;
    for (int i = 0; i < DEPTH; i++) begin
      table_frame = table_frame | ({(PPN_W + 1){frame_one[i]}} & {page_size[i], ppn[i]});
    end
  end

  // outcome
  always_comb begin
    record.outcome = OUT_NONE;
    record.reserved = s3.kind != ITEM_OPEN;
    record.l0_insert = is_lookup && hit && !l0_hit;
    record.msg = s3.msg;
    record.seq = s3.seq;
    record.handle = s3.handle;
    record.slot_a = s3.slot_a;
    record.slot_b = s3.slot_b;
    record.second = s3.second;
    record.hint = s3.hint;
    record.fault_code = s3.fault_code;
    record.va = s3.va;
    record.pasid = s3.pasid;
    record.length = s3.length;
    record.buffer_offset = s3.buffer_offset;
    record.frame = lookup_hit ? lookup_frame : table_frame;
    record.link_slot = s3.slot_a;
    record.link_tail = s3.slot_b;
    record.link_new = 1'b1;
    if (s3.kind == ITEM_REPLAY) begin
      record.frame = table_frame;
      if (!replay_in_page) begin
        record.outcome = OUT_WAIT;
        if (!s3.second) begin
          record.hint = table_frame.size;
        end
      end else if (!replay_ok) begin
        record.outcome = OUT_FAULT;
        record.fault_code = FAULT_ATS;
      end else begin
        record.outcome = OUT_COMMAND;
      end
    end else if (s3.kind != ITEM_OPEN) begin
      if (s3.fault_code != FAULT_NONE) begin
        record.outcome = OUT_FAULT;
      end else if (retry_held) begin
        record.outcome = OUT_RETURN;
      end else if (hit) begin
        record.outcome = OUT_COMMAND;
      end else if (failed_any) begin
        record.outcome = OUT_FAULT;
        record.fault_code = FAULT_ATS;
      end else if (issued_any && merge_open) begin
        record.outcome = OUT_CHAIN;
        if (issued_has_chain) begin
          record.link_slot = issued_tail;
          record.link_tail = s3.slot_a;
          record.link_new = 1'b0;
        end
      end else if (alloc_open) begin
        record.outcome = OUT_CHAIN;
      end else if (s3.kind == ITEM_RETRY) begin
        record.outcome = OUT_RETURN;
      end else begin
        record.outcome = OUT_WAIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4 <= record;
  end

  // completion intake
  assign cpl_pop = cpl_valid && !flush_busy;
  assign cpl_entry = cpl_q.tag[TAG_W-1:GEN_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_q_valid <= 1'b0;
    end else begin
      cpl_q_valid <= cpl_pop;
    end
    if (cpl_pop) begin
      cpl_q <= cpl_data;
    end
  end

  // A completion counts only for an issued entry of its generation. The answer of an entry marked
  // by a flush is dropped, and the entry asks again under its next generation.
  always_comb begin
    cpl_owner = '0;
    for (int i = 0; i < DEPTH; i++) begin
      cpl_one[i] = cpl_q_valid && cpl_entry == ENTRY_W'(i) && issued[i] && generation[i] == cpl_q.tag[GEN_W-1:0];
      cpl_owner = cpl_owner | ({MSG_W{cpl_one[i]}} & owner[i]);
    end
  end

  assign cpl_stale_one = cpl_one & marked;
  assign cpl_take_one = cpl_one & ~marked;
  assign cpl_take = |cpl_take_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      hint_write <= 1'b0;
    end else begin
      hint_write <= cpl_take;
    end
    hint_msg <= cpl_owner;
    hint_size <= cpl_q.size;
  end

  // The chain goes to parking two cycles after the completion and takes every packet merged until
  // then. The last of them is written to its slot three cycles after its S4 decision, while the
  // walk reads the head no earlier than two cycles after the hand-off and that slot after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_delay_valid <= '0;
      drain_delay_valid <= '0;
    end else begin
      cpl_delay_valid <= {cpl_delay_valid[CPL_DELAY-2:0], cpl_take};
      drain_delay_valid <= {drain_delay_valid[DRAIN_DELAY-2:0], drained_valid};
    end
    cpl_delay_entry[0] <= cpl_entry;
    for (int d = 1; d < CPL_DELAY; d++) begin
      cpl_delay_entry[d] <= cpl_delay_entry[d-1];
    end
    drain_delay_entry[0] <= drained_entry;
    for (int d = 1; d < DRAIN_DELAY; d++) begin
      drain_delay_entry[d] <= drain_delay_entry[d-1];
    end
  end

  always_comb begin
    cpl_delay_any = '0;
    for (int d = 0; d < CPL_DELAY; d++) begin
      cpl_delay_any = cpl_delay_any | decode(cpl_delay_valid[d], cpl_delay_entry[d]);
    end
  end

  // The drained pulse is delayed until the last replay of the chain has read its frame at S4.
  assign cpl_end_one = decode(cpl_delay_valid[CPL_DELAY-1], cpl_delay_entry[CPL_DELAY-1]);
  assign drain_end_one = decode(drain_delay_valid[DRAIN_DELAY-1], drain_delay_entry[DRAIN_DELAY-1]);
  assign release_one = done & ~chain_live & ~fill & ~cpl_delay_any & ~pass_flag & ~({DEPTH{kept}} & enter_match);

  // The request register is emptied by a host interface reset, since its entry is asked again.
  assign req_load = (!req_valid || req_ready) && |request && !hif_reset_event;
  assign req_one = lowest_one(request);

  always_comb begin
    req_pick = '0;
    req_pick_prefetch = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      req_pick.tag[GEN_W-1:0] = req_pick.tag[GEN_W-1:0] | ({GEN_W{req_one[i]}} & generation[i]);
      req_pick.pasid = req_pick.pasid | ({PASID_W{req_one[i]}} & pasid[i]);
      req_pick.vpn = req_pick.vpn | ({VPN_W{req_one[i]}} & vpn[i]);
      req_pick_prefetch = req_pick_prefetch | (req_one[i] & prefetch[i]);
    end
    req_pick.tag[TAG_W-1:GEN_W] = index_of(req_one);
  end

  always_ff @(posedge clk) begin
    if (rst || hif_reset_event) begin
      req_valid <= 1'b0;
    end else if (req_load) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
    if (req_load) begin
      req_data <= req_pick;
      req_prefetch <= req_pick_prefetch;
    end
  end

  // chain hand-off register
  assign chain_load = (!chain_valid || chain_ready) && |chain_due;
  assign chain_one = lowest_one(chain_due);

  always_comb begin
    chain_pick_head = '0;
    chain_pick_tail = '0;
    for (int i = 0; i < DEPTH; i++) begin
      chain_pick_head = chain_pick_head | ({SLOT_W{chain_one[i]}} & head[i]);
      chain_pick_tail = chain_pick_tail | ({SLOT_W{chain_one[i]}} & tail[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else if (chain_load) begin
      chain_valid <= 1'b1;
    end else if (chain_ready) begin
      chain_valid <= 1'b0;
    end
    if (chain_load) begin
      chain_entry <= index_of(chain_one);
      chain_head <= chain_pick_head;
      chain_tail <= chain_pick_tail;
    end
  end

  // fill register
  assign fill_done_one = fill_valid && fill_ready ? fill_entry : '0;
  assign fill_pick = fill_valid ? fill & ~fill_entry : fill;
  assign fill_load = (!fill_valid || fill_ready) && |fill_pick && !flush_clear;
  assign fill_one = lowest_one(fill_pick);
  assign fill_stall = fill_valid && !free_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (flush_clear) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
    if (fill_load) begin
      fill_entry <= fill_one;
      fill_data <= fill_pick_data;
    end
  end

  always_comb begin
    fill_pick_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fill_pick_data.pasid = fill_pick_data.pasid | ({PASID_W{fill_one[i]}} & pasid[i]);
      fill_pick_data.vpn = fill_pick_data.vpn | ({VPN_W{fill_one[i]}} & vpn[i]);
      fill_pick_data.frame = fill_pick_data.frame | ({(PPN_W + 1){fill_one[i]}} & {page_size[i], ppn[i]});
    end
  end

  // Table contents. The fields of the free entry that a demand miss would take are written whether or
  // not the cache hits, because nothing reads them while the entry stays free. A merge updates an
  // issued entry, whose chain fields nothing else writes, so it is applied last, over the next values
  // on a hit.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_on_hit[i] = head[i];
      tail_on_hit[i] = tail[i];
      has_chain_on_hit[i] = has_chain[i];
      if (alloc_pick_one[i]) begin
        head_on_hit[i] = s3.slot_a;
        tail_on_hit[i] = s3.slot_b;
        has_chain_on_hit[i] = 1'b1;
      end
      if (pf_alloc_one[i]) begin
        has_chain_on_hit[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_pick_one[i]) begin
        page_size[i] <= s3.hint;
        prefetch[i] <= 1'b0;
      end
      if (pf_alloc_one[i]) begin
        page_size[i] <= pf.size;
        prefetch[i] <= 1'b1;
      end
      if (cpl_take_one[i]) begin
        page_size[i] <= cpl_q.size;
      end
      if (req_load && req_one[i]) begin
        prefetch[i] <= 1'b0;
      end

      head[i] <= head_on_hit[i];
      tail[i] <= tail_on_hit[i];
      has_chain[i] <= has_chain_on_hit[i];
      if (merge_one[i] && has_chain[i]) begin
        tail[i] <= s3.slot_a;
      end
      if (merge_one[i] && !has_chain[i]) begin
        has_chain[i] <= 1'b1;
        head[i] <= s3.slot_a;
        tail[i] <= s3.slot_b;
      end
    end
  end

  // Pages are written only into the two free entries that an allocation can take, so each entry's page
  // has its own clock gate. Its enable comes from the state registers alone: the gate sits near the
  // root of the clock tree and sees the clock early, and an enable that waited for the demand compare
  // missed the gating check by 246 ps at global route. Writing a candidate entry that is not taken is
  // harmless, because only the state makes an entry live.
  for (genvar i = 0; i < DEPTH; i++) begin : g_page
    logic page_clk;
    logic [PASID_W-1:0] page_pasid;
    logic [VPN_W-1:0] page_vpn;
    logic [MSG_W-1:0] page_owner;
    logic [BUCKET_W-1:0] page_bucket;

    atp_clock_gate u_page_gate (
      .clk(clk),
      .en(first_free[i] || second_free[i]),
      .tst_se(tst_se),
      .gclk(page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_pasid <= second_free[i] ? pf.pasid : s3.pasid;
      page_vpn <= second_free[i] ? pf.vpn : s3.va[VA_W-1:12];
      page_owner <= second_free[i] ? pf.msg : s3.msg;
      page_bucket <= second_free[i] ? pf_bucket : item_bucket;
    end

    assign pasid[i] = page_pasid;
    assign bucket[i] = page_bucket;
    assign vpn[i] = page_vpn;
    assign owner[i] = page_owner;
  end

  // Completed frames are written only by a completion, so each entry's frame has its own clock gate
  // instead of a load mux on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_frame
    logic frame_clk;
    logic [PPN_W-1:0] frame_ppn;
    logic frame_ok;

    atp_clock_gate u_frame_gate (
      .clk(clk),
      .en(cpl_take_one[i]),
      .tst_se(tst_se),
      .gclk(frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      frame_ppn <= cpl_q.ppn;
      frame_ok <= cpl_q.status == 2'b00;
    end

    assign ppn[i] = frame_ppn;
    assign ok[i] = frame_ok;
  end

  // Table state. A demand allocation takes a free entry, which no other write of the cycle touches, so
  // it is applied last, over the next state on a hit.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      state_on_hit[i] = state[i];
      generation_on_hit[i] = generation[i];
      request_on_hit[i] = request[i];
      if (req_load && req_one[i]) begin
        request_on_hit[i] = 1'b0;
      end
      if (hif_reset_event && issued[i] && !cpl_take_one[i]) begin
        generation_on_hit[i] = generation[i] + 1'b1;
        request_on_hit[i] = 1'b1;
      end
      if (cpl_stale_one[i]) begin
        generation_on_hit[i] = generation[i] + 1'b1;
        request_on_hit[i] = 1'b1;
      end
      if (cpl_take_one[i]) begin
        state_on_hit[i] = ENTRY_DONE;
        request_on_hit[i] = 1'b0;
      end
      if (flush_clear && done[i]) begin
        state_on_hit[i] = ENTRY_FREE;
      end
      if (release_one[i]) begin
        state_on_hit[i] = ENTRY_FREE;
      end
      if (pf_alloc_one[i]) begin
        state_on_hit[i] = ENTRY_ISSUED;
        generation_on_hit[i] = generation[i] + 1'b1;
        request_on_hit[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        state[i] <= ENTRY_FREE;
        generation[i] <= '0;
        request[i] <= 1'b0;
        fill[i] <= 1'b0;
        chain_due[i] <= 1'b0;
        chain_live[i] <= 1'b0;
        marked[i] <= 1'b0;
      end else begin
        state[i] <= state_on_hit[i];
        generation[i] <= generation_on_hit[i];
        request[i] <= request_on_hit[i];
        if (hif_reset_event && issued[i] && !cpl_take_one[i]) begin
          marked[i] <= 1'b0;
        end
        if (cpl_stale_one[i]) begin
          marked[i] <= 1'b0;
        end
        if (cpl_take_one[i]) begin
          fill[i] <= cpl_q.status == 2'b00;
        end
        if (flush_clear && issued[i] && !cpl_take_one[i]) begin
          marked[i] <= 1'b1;
        end
        if (flush_clear && done[i]) begin
          fill[i] <= 1'b0;
        end
        if (cpl_end_one[i]) begin
          chain_due[i] <= has_chain[i];
          chain_live[i] <= has_chain[i];
        end
        if (chain_load && chain_one[i]) begin
          chain_due[i] <= 1'b0;
        end
        if (drain_end_one[i]) begin
          chain_live[i] <= 1'b0;
        end
        if (fill_done_one[i]) begin
          fill[i] <= 1'b0;
        end
        if (demand_alloc_one[i]) begin
          state[i] <= ENTRY_ISSUED;
          generation[i] <= generation[i] + 1'b1;
          request[i] <= 1'b1;
        end
      end
    end
  end

  // flush: drain the pipeline and the completed chains, then sweep and mark the waiting entries. A
  // flush written during the drain is merged with it, as its clear is still ahead. One written during
  // the sweep comes after the clear, so it is remembered and the flush runs again from its drain when
  // the sweep ends, with flush_busy held at 1 throughout.
  assign drain_done = !pipe_busy && !(|chain_live) && !(|chain_due) && !cpl_q_valid && !(|cpl_delay_valid);
  assign flush_clear = flush_state == FLUSH_DRAIN && drain_done;
  assign sweep_start = flush_clear;
  assign flush_busy = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_again <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (drain_done) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        default: begin
          if (!sweep_busy) begin
            flush_state <= flush_again || flush_req ? FLUSH_DRAIN : FLUSH_IDLE;
            flush_again <= 1'b0;
          end else if (flush_req) begin
            flush_again <= 1'b1;
          end
        end
      endcase
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_merge <= 1'b0;
      stat_pf_dropped <= 1'b0;
      stat_cpl_dropped <= 1'b0;
    end else begin
      stat_hit <= is_lookup && hit;
      stat_miss <= is_lookup && !hit;
      stat_merge <= demand_merge;
      stat_pf_dropped <= pf_valid && !pf_alloc;
      stat_cpl_dropped <= cpl_q_valid && !cpl_take;
    end
  end

`ifdef ATP_ASSERTIONS
  // protocol rules M1 and P4, simulation only
  // A packet counts as on its entry's chain from its S4 decision until it passes S4 again as a
  // replay, so an entry may be freed only once the count, with this cycle's decision, is zero.
  logic [DEPTH-1:0] freed;
  logic [DEPTH-1:0] linked;
  logic [DEPTH-1:0] replayed;
  int on_chain [DEPTH];
  int on_chain_next [DEPTH];

  assign freed = release_one | (done & {DEPTH{flush_clear}});
  assign linked = merge_one | demand_alloc_one;
  assign replayed = replay_one & {DEPTH{is_replay}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      on_chain_next[i] = on_chain[i] + int'(linked[i]) - int'(replayed[i]);
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      on_chain[i] <= rst ? 0 : on_chain_next[i];
    end
  end

  always @(posedge clk) begin
    assert (rst || !is_replay || |(replay_one & done))
      else $error("M1: a replay of entry %0d reached S4 with the entry not completed", s3.entry);
    assert (rst || !fill_valid || |(fill_entry & done))
      else $error("M1: entry %0d was freed before its fill was written", index_of(fill_entry));
    for (int i = 0; i < DEPTH; i++) begin
      assert (rst || !freed[i] || on_chain_next[i] == 0)
        else $error("P4: entry %0d freed with %0d packets decided at S4 on its chain", i, on_chain_next[i]);
    end
  end

  // Only an issued entry asks, and only a completed one fills or hands over a chain. The allocation
  // comes last in the state update on the first ground, and the fields that a hit leaves written in
  // a free entry stay unread on the second.
  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      assert (rst || !request[i] || issued[i])
        else $error("entry %0d asks for a translation while not issued", i);
      assert (rst || !(fill[i] || chain_due[i] || cpl_end_one[i]) || done[i])
        else $error("entry %0d fills or hands over its chain while not completed", i);
    end
  end

  // Every retry was counted when it went to the waiting chain.
  always @(posedge clk) begin
    assert (rst || wait_clear || !leave || waiting[item_bucket] != '0)
      else $error("a retry leaves bucket %0d, which counts no waiting packet", item_bucket);
  end
`endif

endmodule
