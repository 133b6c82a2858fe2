// Shared formats, codes and sizes of the command-chain engine.
package ficon_pkg;

  // VARIANT
  localparam int VARIANT_DISK = 0;
  localparam int VARIANT_TAPE = 1;

  // SIZES
  localparam int SLICES          = 4;
  localparam int SLOTS_PER_SLICE = 1024;
  localparam int ENTRIES         = 2048;  // queue entries per slice
  localparam int WINDOW          = 4;     // credit window W, in CCWs
  localparam int WINDOWS         = 32;    // credit windows per slice
  localparam int ROB_ENTRIES     = SLICES * WINDOWS * WINDOW * 2;  // 1,024
  localparam int PARK_DEPTH      = 32;    // parked exchanges per slice

  localparam int SLOT_W   = 10;
  localparam int RXID_W   = 12;           // {slice[1:0], slot[9:0]}
  localparam int ENTRY_W  = 11;
  localparam int WIN_W    = 5;
  localparam int CCWIX_W  = 16;
  localparam int DEV_W    = 16;
  localparam logic [15:0] RXID_NONE = 16'hFFFF;

  function automatic int devices(int variant);
    return (variant == VARIANT_TAPE) ? 512 : 2048;
  endfunction

  // LINK WORDS
  localparam int FRONT_LANES = 8;         // 32-bit word per 120 MHz beat
  localparam int BACK_LANES  = 6;         // 24-bit word per beat

  // Frame-lane nibble in the DATA state, one per beat
  localparam logic [3:0] FL_IDLE = 4'h0;
  localparam logic [3:0] FL_SOF  = 4'h3;
  localparam logic [3:0] FL_MID  = 4'h5;
  localparam logic [3:0] FL_EOF  = 4'h6;

  // Training sequence, four beats, bit 0 of each nibble first on the wire
  localparam logic [3:0] TS_BEAT0     = 4'hD;
  localparam logic [3:0] TS_BEAT1     = 4'hF;
  localparam logic [3:0] TS_BEAT2     = 4'h0;
  localparam logic [3:0] TS1_BEAT3    = 4'h0;  // receiver not aligned
  localparam logic [3:0] TS2_BEAT3    = 4'h8;  // receiver aligned (frame lane only)

  // Link header, first three bytes of every frame
  localparam logic [3:0] LH_IU   = 4'h1;  // carries one IU, consumes a sequence number
  localparam logic [3:0] LH_ACK  = 4'h2;  // header and CRC only

  // INBOUND IU TYPES (channel to engine), word 0 bits [31:28]
  localparam logic [3:0] IU_CMD     = 4'h1;
  localparam logic [3:0] IU_DATAHDR = 4'h2;
  localparam logic [3:0] IU_CONTROL = 4'h3;

  // CMD flags, word 0 bits [27:24]
  localparam int IUF_FIRST = 24;
  localparam int IUF_RETRY = 25;

  // CCW flags, word 3 bits [23:16]
  localparam int CCWF_CD   = 23;  // data chaining, passed through
  localparam int CCWF_CC   = 22;  // command chaining: another CCW follows
  localparam int CCWF_SLI  = 21;
  localparam int CCWF_SKIP = 20;
  localparam int CCWF_PCI  = 19;
  localparam int CCWF_DH   = 18;  // a data-header IU follows for this CCW

  // DATA-HEADER WORD 0: window, RX_ID bits 11..0 and k modulo 2,048 below the type
  localparam int DH_K_W      = 11;
  localparam int DH_RXID_LSB = DH_K_W;
  localparam int DH_WIN_LSB  = DH_RXID_LSB + 12;

  // CONTROL codes, word 0 bits [27:24]
  localparam logic [3:0] CTL_ABORT = 4'h1;

  // OUTBOUND IU TYPES (engine to channel)
  localparam logic [3:0] IU_STATUS = 4'h8;
  localparam logic [3:0] IU_CREDIT = 4'h9;
  localparam logic [3:0] IU_RETRY  = 4'hA;

  // Ending status codes, STATUS word 0 bits [27:24]
  localparam logic [3:0] ST_GOOD       = 4'h0;
  localparam logic [3:0] ST_UNIT_CHECK = 4'h1;
  localparam logic [3:0] ST_BUSY       = 4'h2;
  localparam logic [3:0] ST_LINK_ERROR = 4'h3;
  localparam logic [3:0] ST_ABORTED    = 4'h4;
  localparam logic [3:0] ST_PROTOCOL   = 4'h5;
  localparam logic [3:0] ST_CONTEXT    = 4'h6;  // a context word was uncorrectable

  // Sense of a ST_CONTEXT status: 32'hECC0_00nn, nn naming the store that was uncorrectable
  localparam logic [23:0] CONTEXT_SENSE = 24'hECC000;
  localparam logic [7:0]  CTX_DEV = 8'h01, CTX_EXCH = 8'h02, CTX_LINK = 8'h03, CTX_ENTRY = 8'h04;
  localparam logic [7:0]  CTX_FREE = 8'h05, CTX_READY = 8'h06, CTX_WAIT = 8'h07;
  localparam logic [7:0]  CTX_SLOT_TABLE = 8'h08, CTX_WINDOW_MAP = 8'h09, CTX_REORDER = 8'h0A;
  localparam logic [7:0]  CTX_FIRST_DH = 8'h0B, CTX_PARK = 8'h0C;

  // BACK-END RECORDS (engine to back-end), record word 0 bits [31:28]
  localparam logic [3:0] REC_DISPATCH = 4'h1;
  localparam logic [3:0] REC_ABORT    = 4'h2;
  localparam logic [3:0] REC_REPLAY   = 4'hF;  // tape replay request, never leaves the engine
  localparam int REC_TAG_WORD = 6;              // replay tag of a tape dispatch record
  localparam int RECF_RETRY = 24;

  // COMPLETIONS (back-end to engine), type in word 0 bits [31:28], status in bits [27:24]
  localparam logic [3:0] CPL_TYPE      = 4'h1;
  localparam logic [3:0] CS_OK         = 4'h0;
  localparam logic [3:0] CS_ERROR      = 4'h1;
  localparam logic [3:0] CS_RETRY      = 4'h2;
  localparam logic [3:0] CS_ABORTED    = 4'h3;

  // IU and record widths at the shell boundary
  localparam int IU_IN_BITS  = 320;  // 40 bytes, largest inbound IU
  localparam int IU_OUT_BITS = 128;  // 16 bytes, largest outbound IU
  localparam int REC_BITS    = 256;  // 32-byte back-end record
  localparam int CPL_BITS    = 96;   // 12-byte completion

  // SLICE OPERATIONS
  typedef enum logic [3:0] {
    OP_CMD        = 4'h1,
    OP_DATAHDR    = 4'h2,
    OP_ABORT      = 4'h3,
    OP_ACKED      = 4'h4,
    OP_FRONT_UP   = 4'h6,
    OP_BACK_LOSS  = 4'h7,
    OP_CONTEXT    = 4'h8,  // ends the exchange of slot, sense in buffer
    OP_BACK_UP    = 4'h9,
    OP_REPLAY     = 4'hA   // replay store entry mark in the park RAM, never an op
  } op_kind_e;

  // OP_BACK_LOSS carries the back-end fall count in its CCW index. OP_FRONT_UP, OP_ACKED and a first
  // command carry the front-loss count there, since a first command's k is always 0.
  localparam int BACK_FALL_W  = CCWIX_W;
  localparam int FRONT_FALL_W = CCWIX_W;

  typedef struct packed {
    op_kind_e            kind;
    logic [SLOT_W-1:0]   slot;
    logic                first;       // admits the exchange into slot
    logic                retry;
    logic                credited;    // went through the reorder buffer
    logic [15:0]         ox_id;
    logic [DEV_W-1:0]    device;
    logic [CCWIX_W-1:0]  ccw_index;
    logic [7:0]          command;
    logic [7:0]          ccw_flags;
    logic [15:0]         count;
    logic [31:0]         buffer;
  } slice_op_t;

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [CCWIX_W-1:0]  ccw_index;
    logic [DEV_W-1:0]    device;
    logic [3:0]          status;
    logic [31:0]         sense;
  } completion_t;

  // Replay answers, retry manager to one slice (tape)
  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [DEV_W-1:0]    device;
    logic [CCWIX_W-1:0]  ccw_index;
    logic                served;
    logic [31:0]         ccw;         // DH clear, served only
    logic [31:0]         buffer;      // served only
  } replay_answer_t;

  // Events from a slice to the status builder
  typedef enum logic [1:0] {
    EV_STATUS = 2'd0,
    EV_CREDIT = 2'd1,
    EV_RETRY  = 2'd2
  } event_kind_e;

  typedef struct packed {
    event_kind_e         kind;
    logic [SLOT_W-1:0]   slot;
    logic [15:0]         ox_id;
    logic [3:0]          status;      // EV_STATUS
    logic [CCWIX_W-1:0]  ccw_index;   // EV_STATUS, EV_RETRY; limit for EV_CREDIT
    logic [WIN_W-1:0]    window;      // EV_CREDIT
    logic [31:0]         sense;
    logic [DEV_W-1:0]    device;
  } slice_event_t;

endpackage
