// Line split, partition hash and the broadcast line request bus.
module rre_line_split
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            cfg_hash_mode,
  input  logic [1:0]            cfg_fixed_part,
  input  logic [6:0]            cfg_line_limit,

  input  logic                  desc_valid,
  input  logic [SOURCE_W-1:0]   desc_source,
  input  logic                  desc_write,
  input  logic                  desc_counter,
  input  logic [37:0]           desc_dw_addr,
  input  logic [5:0]            desc_len_m1,
  input  logic [9:0]            desc_tag,
  input  logic [7:0]            desc_slot,
  output logic                  split_take,

  output logic                  stage_read_valid,
  output logic [7:0]            stage_read_slot,
  input  logic                  stage_read_grant,
  input  logic [FLIT_W-1:0]     stage_read_data,
  output logic [7:0]            stage_link_slot,
  input  logic [5:0]            stage_link_index,
  output logic                  stage_free_valid,
  output logic [7:0]            stage_free_slot,

  output logic [PARTS-1:0]      lreq_valid,
  output logic [LREQ_CMD_W-1:0] lreq_cmd,
  output logic [FLIT_W-1:0]     lreq_data,
  input  logic [PARTS-1:0]      lreq_credit,
  input  logic [PARTS-1:0]      lreq_beat_credit,

  input  logic                  dec_idle,
  input  logic                  ordq_idle,
  input  logic                  dep_idle,
  output logic                  reqpath_idle
);

  localparam int SPLIT_SLOTS = 4;    // matches the split credits of rre_rel_arb

  typedef struct packed {
    logic [SOURCE_W-1:0] source;
    logic                write;
    logic                counter;
    logic [37:0]         dw_addr;
    logic [5:0]          len_m1;
    logic [9:0]          tag;
    logic [7:0]          slot;
  } request_t;

  function automatic logic [1:0] part_hash(input logic [32:0] line_addr,
                                           input logic [1:0]  mode,
                                           input logic [1:0]  fixed);
    logic [1:0] fold;
    fold = {1'b0, line_addr[32]};
    for (int i = 0; i < 16; i++)
      fold = fold ^ line_addr[2*i +: 2];
    case (mode)
      2'd1:    return line_addr[1:0];
      2'd2:    return fixed;
      default: return fold;
    endcase
  endfunction

  // REQUEST QUEUE
  request_t   queue [SPLIT_SLOTS];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  request_t   incoming;
  request_t   next_request;
  logic       request_ready;
  logic       push;
  logic       pop;

  always_comb begin
    incoming.source  = desc_source;
    incoming.write   = desc_write;
    incoming.counter = desc_counter;
    incoming.dw_addr = desc_dw_addr;
    incoming.len_m1  = desc_len_m1;
    incoming.tag     = desc_tag;
    incoming.slot    = desc_slot;
  end

  assign next_request  = queue_count != 3'd0 ? queue[queue_head] : incoming;
  assign request_ready = queue_count != 3'd0 || desc_valid;
  assign pop           = split_take && queue_count != 3'd0;
  assign push          = desc_valid && !(split_take && queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (pop)
        queue_head <= queue_head + 2'd1;
      if (push)
        queue_tail <= queue_tail + 2'd1;
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_tail] <= incoming;
  end

  // LINE AND BEAT STATE
  logic                line_valid;
  logic                line_write;
  logic [SOURCE_W-1:0] line_source;
  logic [9:0]          line_tag;
  logic [1:0]          line_index;
  logic                line_last;
  logic                line_counter;
  logic [32:0]         line_addr;
  logic [3:0]          line_mask;
  logic [4:0]          line_first_dw;
  logic [4:0]          line_last_dw;
  logic [1:0]          line_part;
  logic [1:0]          beat_sector;
  logic                beat_first;
  logic [1:0]          end_sector;
  logic [7:0]          beat_slot;
  logic [7:0]          next_slot;        // slot of the following beat of the request
  logic                data_ready;       // staging read for this beat was done last cycle

  logic                more_valid;       // further lines of the request
  logic [32:0]         more_addr;
  logic [1:0]          more_index;
  logic [1:0]          more_last_index;
  logic [4:0]          more_end_dw;
  logic                more_write;
  logic [SOURCE_W-1:0] more_source;
  logic [9:0]          more_tag;
  logic                more_counter;

  // BEAT ISSUE
  logic [PARTS-1:0] line_ok;             // partition has a line slot within the limit
  logic [PARTS-1:0] beat_ok;             // partition can take a write beat
  logic             go;
  logic             beat_last;
  logic             line_done;
  logic             need_line;
  logic             load_line;

  assign go        = line_valid && (!beat_first || line_ok[line_part]) &&
                     (!line_write || (beat_ok[line_part] && data_ready));
  assign beat_last = !line_write || beat_sector == end_sector;
  assign line_done = go && beat_last;
  assign need_line = !line_valid || line_done;
  assign load_line = need_line && (more_valid || request_ready);

  assign split_take = need_line && !more_valid && request_ready;

  // NEXT LINE
  logic [6:0]          request_span;
  logic [32:0]         new_addr;
  logic [1:0]          new_index;
  logic [1:0]          new_last_index;
  logic [4:0]          new_end_dw;
  logic [4:0]          new_first_dw;
  logic                new_write;
  logic [SOURCE_W-1:0] new_source;
  logic [9:0]          new_tag;
  logic                new_counter;
  logic                new_last;
  logic [4:0]          new_last_dw;
  logic [3:0]          new_mask;

  assign request_span = {2'b00, next_request.dw_addr[4:0]} + {1'b0, next_request.len_m1};

  always_comb begin
    if (more_valid) begin
      new_addr       = more_addr;
      new_index      = more_index;
      new_last_index = more_last_index;
      new_end_dw     = more_end_dw;
      new_first_dw   = 5'd0;
      new_write      = more_write;
      new_source     = more_source;
      new_tag        = more_tag;
      new_counter    = more_counter;
    end else begin
      new_addr       = next_request.dw_addr[37:5];
      new_index      = 2'd0;
      new_last_index = request_span[6:5];
      new_end_dw     = request_span[4:0];
      new_first_dw   = next_request.dw_addr[4:0];
      new_write      = next_request.write;
      new_source     = next_request.source;
      new_tag        = next_request.tag;
      new_counter    = next_request.counter;
    end
  end

  assign new_last    = new_index == new_last_index;
  assign new_last_dw = new_last ? new_end_dw : 5'd31;

  assign new_mask = (4'hf << new_first_dw[4:3]) & (4'hf >> (2'd3 - new_last_dw[4:3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      more_valid <= 1'b0;
    end else begin
      if (need_line)
        line_valid <= load_line;
      if (load_line)
        more_valid <= !new_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      line_write    <= new_write;
      line_source   <= new_source;
      line_tag      <= new_tag;
      line_index    <= new_index;
      line_last     <= new_last;
      line_counter  <= new_write && new_counter;
      line_addr     <= new_addr;
      line_mask     <= new_mask;
      line_first_dw <= new_first_dw;
      line_last_dw  <= new_last_dw;
      line_part     <= part_hash(new_addr, cfg_hash_mode, cfg_fixed_part);
      end_sector    <= new_last_dw[4:3];
    end
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      more_addr       <= new_addr + 33'd1;
      more_index      <= new_index + 2'd1;
      more_last_index <= new_last_index;
      more_end_dw     <= new_end_dw;
      more_write      <= new_write;
      more_source     <= new_source;
      more_tag        <= new_tag;
      more_counter    <= new_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_first <= 1'b0;
    end else if (load_line) begin
      beat_first <= 1'b1;
    end else if (go) begin
      beat_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_line)
      beat_sector <= new_first_dw[4:3];
    else if (go)
      beat_sector <= beat_sector + 2'd1;
  end

  // STAGED DATA
  // The following beat's slot comes from the link table one beat ahead. The
  // staging read for a beat goes out in the cycle before the beat may leave and
  // is repeated while the beat waits, since SRAM data lasts one cycle.
  logic       final_beat;
  logic       chain_step;
  logic       next_write;
  logic [7:0] link_next;

  assign final_beat      = !line_valid || (beat_last && !more_valid);
  assign stage_link_slot = final_beat ? next_request.slot : next_slot;
  assign link_next       = {stage_link_slot[7:6] + 2'd1, stage_link_index};
  assign chain_step      = (load_line && more_valid) || (go && !beat_last);

  always_ff @(posedge clk) begin
    if (split_take) begin
      beat_slot <= next_request.slot;
      next_slot <= link_next;
    end else if (chain_step) begin
      beat_slot <= next_slot;
      next_slot <= link_next;
    end
  end

  always_comb begin
    if (load_line)
      next_write = new_write;
    else
      next_write = line_valid && !line_done && line_write;
  end

  assign stage_read_valid = next_write;
  assign stage_read_slot  = split_take ? next_request.slot : chain_step ? next_slot : beat_slot;

  always_ff @(posedge clk) begin
    if (rst)
      data_ready <= 1'b0;
    else
      data_ready <= stage_read_valid && stage_read_grant;
  end

  assign stage_free_valid = go && line_write;
  assign stage_free_slot  = beat_slot;

  // BUS REGISTER
  lreq_cmd_t beat_cmd;

  always_comb begin
    beat_cmd.first       = beat_first;
    beat_cmd.last        = beat_last;
    beat_cmd.opcode      = line_write;
    beat_cmd.source      = line_source;
    beat_cmd.tag         = line_tag;
    beat_cmd.line_index  = line_index;
    beat_cmd.last_line   = line_last;
    beat_cmd.counter     = line_counter;
    beat_cmd.line_addr   = line_addr;
    beat_cmd.sector_mask = line_mask;
    beat_cmd.first_dw    = line_first_dw;
    beat_cmd.last_dw     = line_last_dw;
    beat_cmd.sector      = beat_sector;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lreq_valid <= '0;
    else
      lreq_valid <= {PARTS{go}} & (PARTS'(1) << line_part);
  end

  always_ff @(posedge clk) begin
    if (go)
      lreq_cmd <= beat_cmd;
  end

  always_ff @(posedge clk) begin
    if (go && line_write)
      lreq_data <= stage_read_data;
  end

  // LINE SLOTS AND BEAT CREDITS PER PARTITION
  logic [PARTS-1:0] credit_in;
  logic [PARTS-1:0] beat_credit_in;
  logic [6:0]       limit;

  always_comb begin
    if (cfg_line_limit == 7'd0)
      limit = 7'd1;
    else if (cfg_line_limit > 7'(PART_LINES))
      limit = 7'(PART_LINES);
    else
      limit = cfg_line_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in      <= '0;
      beat_credit_in <= '0;
    end else begin
      credit_in      <= lreq_credit;
      beat_credit_in <= lreq_beat_credit;
    end
  end

  logic [PARTS-1:0] part_empty;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [6:0] lines_out;
    logic [6:0] lines_next;
    logic       opened;
    logic [2:0] beats_free;
    logic [2:0] beats_next;
    logic       beat_sent;

    assign opened     = go && beat_first && line_part == p;
    assign lines_next = lines_out + {6'd0, opened} - {6'd0, credit_in[p]};
    assign beat_sent  = go && line_write && line_part == p;
    assign beats_next = beats_free - {2'd0, beat_sent} + {2'd0, beat_credit_in[p]};

    always_ff @(posedge clk) begin
      if (rst) begin
        lines_out  <= 7'd0;
        line_ok[p] <= 1'b1;
        beats_free <= 3'(LREQ_BEAT_CREDITS);
        beat_ok[p] <= 1'b1;
      end else begin
        lines_out  <= lines_next;
        line_ok[p] <= lines_next < limit;
        beats_free <= beats_next;
        beat_ok[p] <= beats_next != 3'd0;
      end
    end

    assign part_empty[p] = lines_out == 7'd0 && beats_free == 3'(LREQ_BEAT_CREDITS);
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst)
      reqpath_idle <= 1'b0;
    else
      reqpath_idle <= dec_idle && ordq_idle && dep_idle && &part_empty &&
                      !line_valid && !more_valid && queue_count == 3'd0 && !desc_valid;
  end

endmodule
