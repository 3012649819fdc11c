// Shared sizes and field positions of the remote request executor.
package rre_pkg;

  // SIZES
  localparam int SOURCES       = 32;
  localparam int SOURCE_W      = 5;
  localparam int DESC_ROWS     = 512;   // two 256x64 SRAMs
  localparam int DESC_ROW_W    = 9;
  localparam int STAGE_SLOTS   = 256;   // four 64x256 SRAMs
  localparam int STAGE_SLOT_W  = 8;
  localparam int PARTS         = 4;
  localparam int PART_LINES    = 48;    // outstanding lines per partition, 48 to 64 accepted
  localparam int LINE_ID_W     = 6;
  localparam int FLIT_W        = 256;
  localparam int MEM_W         = 320;
  localparam int HDR_W         = 32;
  localparam int ECC_W         = 10;
  localparam int LRSP_CREDITS  = 4;     // line packet beats a partition may send ahead, one packet
  localparam int LREQ_BEAT_CREDITS = 4;  // write beats a partition may hold before its banks take them
  localparam int RX_CREDITS_DEFAULT = 64;

  // OPCODES AND STATUS
  localparam logic OP_READ  = 1'b0;
  localparam logic OP_WRITE = 1'b1;

  localparam logic [1:0] ST_OK      = 2'd0;
  localparam logic [1:0] ST_CORR    = 2'd1;  // single-bit error corrected
  localparam logic [1:0] ST_UNCORR  = 2'd2;  // double-bit error detected
  localparam logic [1:0] ST_MEM_ERR = 2'd3;  // memory slice reported an error

  // REQUEST HEADER FLIT (rx)
  localparam int RQ_OP      = 0;
  localparam int RQ_ORD     = 1;
  localparam int RQ_SRC_LO  = 2;    // [6:2]
  localparam int RQ_TAG_LO  = 7;    // [16:7]
  localparam int RQ_ADDR_LO = 17;   // [54:17] dword address, byte address [39:2]
  localparam int RQ_LEN_LO  = 55;   // [60:55] length in dwords minus one

  typedef struct packed {
    logic [5:0]  len_m1;
    logic [37:0] dw_addr;
    logic [9:0]  tag;
    logic [4:0]  source;
    logic        ordered;
    logic        opcode;
  } rq_hdr_t;                       // bits [60:0] of a header flit

  // LINE RESPONSE HEADER (tx_hdr and lrsp_hdr)
  typedef struct packed {
    logic        sop;               // [31] first flit of a packet
    logic [4:0]  rsvd;              // [30:26] zero
    logic        counter;           // [25] dependency counter of a write
    logic [3:0]  sector_mask;       // [24:21]
    logic        last_line;         // [20]
    logic [1:0]  status;            // [19:18]
    logic        opcode;            // [17]
    logic [1:0]  line_index;        // [16:15]
    logic [9:0]  tag;               // [14:5]
    logic [4:0]  source;            // [4:0]
  } line_hdr_t;

  // LINE REQUEST COMMAND (lreq_cmd), one per beat on the broadcast bus
  typedef struct packed {
    logic        first;             // beat opens a line
    logic        last;              // last beat of the line
    logic        opcode;
    logic [4:0]  source;
    logic [9:0]  tag;
    logic [1:0]  line_index;        // line of the request, 0 to 2
    logic        last_line;         // last line of the request
    logic        counter;           // dependency counter of a write
    logic [32:0] line_addr;         // byte address [39:7]
    logic [3:0]  sector_mask;       // sectors of the line touched
    logic [4:0]  first_dw;          // first dword touched in the line
    logic [4:0]  last_dw;           // last dword touched in the line
    logic [1:0]  sector;            // sector of lreq_data in a write beat
  } lreq_cmd_t;

  localparam int LREQ_CMD_W = $bits(lreq_cmd_t);

  // MEMORY REQUEST BEAT
  localparam int MQ_DATA_LO = 0;    // [255:0]
  localparam int MQ_ECC_LO  = 256;  // [265:256]
  localparam int MQ_DWEN_LO = 266;  // [273:266] dword enables
  localparam int MQ_OP      = 274;
  localparam int MQ_TAG_LO  = 275;  // [282:275] line id [280:275], sector [282:281]
  localparam int MQ_ADDR_LO = 283;  // [317:283] sector address, byte address [39:5]
  localparam int MQ_GEN     = 318;  // reset generation
  localparam int MQ_RSVD    = 319;  // zero

  // MEMORY RESPONSE BEAT
  localparam int MS_DATA_LO = 0;    // [255:0]
  localparam int MS_ECC_LO  = 256;  // [265:256] over the data only
  localparam int MS_TAG_LO  = 266;  // [273:266] line id [271:266], sector [273:272]
  localparam int MS_KIND    = 274;  // 0 read data, 1 write acknowledge
  localparam int MS_ERR     = 275;  // slice error
  localparam int MS_GEN     = 276;  // reset generation, echoed
  // [319:277] unused, ignored

endpackage
