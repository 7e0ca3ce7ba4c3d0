// Shared widths, descriptor layouts and the pipeline item record
package atp_pkg;

  // sizes
  localparam int MSG_W = 7;
  localparam int SEQ_W = 14;
  localparam int OFFSET_W = 32;
  localparam int LEN_W = 13;
  localparam int HANDLE_W = 16;
  localparam int VA_W = 48;
  localparam int PASID_W = 20;
  localparam int MSG_LEN_W = 32;
  localparam int VPN_W = 36;
  localparam int PPN_W = 40;
  localparam int PA_W = 52;
  localparam int SLOT_W = 9;
  localparam int ENTRY_W = 5;
  localparam int GEN_W = 3;
  localparam int TAG_W = ENTRY_W + GEN_W;
  localparam int INTAKE_DEPTH = 8;
  localparam int PREFETCH_AHEAD = 8;
  localparam int PREFETCH_RESERVE = 4;
  localparam int PARK_RESERVE = 8;

  // descriptor kinds, dsc_data[127:126]
  localparam logic [1:0] DSC_WRITE = 2'b01;
  localparam logic [1:0] DSC_OPEN = 2'b10;

  // fault codes of the DMA command
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_NOT_OPEN = 3'd1;
  localparam logic [2:0] FAULT_BOUNDS = 3'd2;
  localparam logic [2:0] FAULT_LENGTH = 3'd3;
  localparam logic [2:0] FAULT_ATS = 3'd4;

  // parked word part codes
  localparam logic [1:0] PART_WHOLE_4K = 2'b00;
  localparam logic [1:0] PART_WHOLE_2M = 2'b01;
  localparam logic [1:0] PART_SECOND_4K = 2'b10;
  localparam logic [1:0] PART_SECOND_2M = 2'b11;

  // item kinds in the pipeline
  typedef enum logic [1:0] {
    ITEM_WRITE = 2'd0,
    ITEM_OPEN = 2'd1,
    ITEM_REPLAY = 2'd2,
    ITEM_RETRY = 2'd3
  } item_kind_t;

  // write packet fields
  typedef struct packed {
    logic [1:0] kind;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [OFFSET_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic [HANDLE_W-1:0] handle;
    logic [43:0] reserved;
  } dsc_write_t;

  // message open fields
  typedef struct packed {
    logic [1:0] kind;
    logic [MSG_W-1:0] msg;
    logic [VA_W-1:0] base;
    logic [PASID_W-1:0] pasid;
    logic [MSG_LEN_W-1:0] msg_length;
    logic hint;
    logic [17:0] reserved;
  } dsc_open_t;

  // DMA write command
  typedef struct packed {
    logic fault;
    logic last;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [LEN_W-1:0] length;
    logic [LEN_W-1:0] buffer_offset;
    logic [HANDLE_W-1:0] handle;
    logic [2:0] fault_code;
    logic [7:0] reserved;
    logic [PA_W-1:0] pa;
  } dma_cmd_t;

  // ATS request and completion beats
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0] vpn;
  } ats_req_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [1:0] status;
    logic size;
    logic [12:0] reserved;
    logic [PPN_W-1:0] ppn;
  } ats_cpl_t;

  // parked word, one parking slot
  typedef struct packed {
    logic [1:0] part;
    logic [SLOT_W-1:0] next;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [11:0] length_m1;
    logic [HANDLE_W-1:0] handle;
    logic [PASID_W-1:0] pasid;
    logic [VA_W-1:0] va;
  } parked_t;

  // pipeline sizes
  localparam int PAGE_W = 21;
  localparam int AHEAD_W = 4;
  localparam int L0_DEPTH = 4;
  localparam int SETS_W = 8;

  // pending entry states
  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_ISSUED = 2'd1,
    ENTRY_DONE = 2'd2
  } entry_state_t;

  // what S5 does with an item
  typedef enum logic [2:0] {
    OUT_NONE = 3'd0,
    OUT_COMMAND = 3'd1,
    OUT_FAULT = 3'd2,
    OUT_CHAIN = 3'd3,
    OUT_WAIT = 3'd4,
    OUT_RETURN = 3'd5
  } outcome_t;

  // Predictor fields of a message: the hint they are counted in, the highest page relative to the
  // base page, and how far the frontier runs ahead of it (0 to 8).
  typedef struct packed {
    logic unit;
    logic [PAGE_W-1:0] highest;
    logic [AHEAD_W-1:0] ahead;
  } predict_t;

  // context word, low half in one macro, high half in the other
  typedef struct packed {
    logic [1:0] spare;
    predict_t predict;
    logic [MSG_LEN_W-1:0] msg_length;
    logic [PASID_W-1:0] pasid;
    logic [VA_W-1:0] base;
  } context_t;

  // translations
  typedef struct packed {
    logic size;
    logic [PPN_W-1:0] ppn;
  } frame_t;

  typedef struct packed {
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0] vpn;
    frame_t frame;
  } translation_t;

  // cache way word
  typedef struct packed {
    logic [29:0] spare;
    logic valid;
    translation_t translation;
  } way_word_t;

  // prefetch request to merge
  typedef struct packed {
    logic [MSG_W-1:0] msg;
    logic [PASID_W-1:0] pasid;
    logic size;
    logic [VPN_W-1:0] vpn;
  } prefetch_t;

  // admitted item at S1, with the descriptor or the parked word
  typedef struct packed {
    item_kind_t kind;
    logic [MSG_W-1:0] msg;
    logic [127:0] word;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0] slot_a;
    logic [SLOT_W-1:0] slot_b;
  } item_t;

  // S2 record with the context fields (base holds the parked va of replays and retries)
  typedef struct packed {
    item_kind_t kind;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [HANDLE_W-1:0] handle;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0] slot_a;
    logic [SLOT_W-1:0] slot_b;
    logic second;
    logic hint;
    logic open;
    logic length_fault;
    logic [VA_W-1:0] base;
    logic [OFFSET_W-1:0] add;
    logic [OFFSET_W:0] offset_end;
    logic [MSG_LEN_W-1:0] msg_length;
    logic [PASID_W-1:0] pasid;
    logic [LEN_W-1:0] length;
    logic [LEN_W-1:0] buffer_offset;
  } stage2_t;

  // S3: translated address and checks
  typedef struct packed {
    item_kind_t kind;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [HANDLE_W-1:0] handle;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0] slot_a;
    logic [SLOT_W-1:0] slot_b;
    logic second;
    logic hint;
    logic [2:0] fault_code;
    logic [VA_W-1:0] va;
    logic [PASID_W-1:0] pasid;
    logic [LEN_W-1:0] length;
    logic [LEN_W-1:0] buffer_offset;
    logic [MSG_LEN_W-1:0] msg_length;
  } stage3_t;

  // S4: outcome of the lookup
  typedef struct packed {
    outcome_t outcome;
    logic reserved;
    logic l0_insert;
    logic [MSG_W-1:0] msg;
    logic [SEQ_W-1:0] seq;
    logic [HANDLE_W-1:0] handle;
    logic [SLOT_W-1:0] slot_a;
    logic [SLOT_W-1:0] slot_b;
    logic second;
    logic hint;
    logic [2:0] fault_code;
    logic [VA_W-1:0] va;
    logic [PASID_W-1:0] pasid;
    logic [LEN_W-1:0] length;
    logic [LEN_W-1:0] buffer_offset;
    frame_t frame;
    logic [SLOT_W-1:0] link_slot;
    logic [SLOT_W-1:0] link_tail;
    logic link_new;
  } stage4_t;

  // a translation of the given size holds the page key_vpn
  function automatic logic page_match(
    input logic [PASID_W-1:0] pasid,
    input logic [VPN_W-1:0] vpn,
    input logic size,
    input logic [PASID_W-1:0] key_pasid,
    input logic [VPN_W-1:0] key_vpn
  );
    page_match = pasid == key_pasid && vpn[VPN_W-1:9] == key_vpn[VPN_W-1:9] && (size || vpn[8:0] == key_vpn[8:0]);
  endfunction

endpackage
