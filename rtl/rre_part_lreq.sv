// Line intake of a partition: input register, line ids, header and write beats.
module rre_part_lreq
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // line request bus
  input  logic                  lreq_valid,
  input  logic [LREQ_CMD_W-1:0] lreq_cmd,
  input  logic [FLIT_W-1:0]     lreq_data,

  // line id returned at readout
  input  logic                  release_valid,
  input  logic [LINE_ID_W-1:0]  release_line,

  // oldest write beat for the banks
  output logic                  intake_valid,
  output logic [1:0]            intake_bank,
  output logic [LINE_ID_W-1:0]  intake_row,
  output logic [FLIT_W-1:0]     intake_data,
  input  logic                  intake_grant,
  output logic                  lreq_beat_credit,

  // header row
  output logic                  header_write,
  output logic [LINE_ID_W-1:0]  header_row,
  output logic [27:0]           header_data,

  // sector tracking
  output logic                  init_valid,
  output logic [LINE_ID_W-1:0]  init_line,
  output logic [3:0]            init_mask,

  // complete line for issue
  output logic                  line_valid,
  output logic [LINE_ID_W-1:0]  line_id,
  output logic                  line_write,
  output logic [32:0]           line_addr,
  output logic [3:0]            line_mask,
  output logic [2:0]            line_first_dw,
  output logic [2:0]            line_last_dw
);

  // INPUT REGISTER
  logic                  beat_valid;
  logic [LREQ_CMD_W-1:0] beat_cmd;
  logic [FLIT_W-1:0]     beat_data;
  lreq_cmd_t             cmd;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= lreq_valid;
  end

  always_ff @(posedge clk) begin
    beat_cmd  <= lreq_cmd;
    beat_data <= lreq_data;
  end

  assign cmd = lreq_cmd_t'(beat_cmd);

  // LINE ID FREE LIST
  logic [PART_LINES-1:0] free_lines;
  logic [PART_LINES-1:0] free_next;
  logic [LINE_ID_W-1:0]  next_line;      // lowest free id, ready for the next first beat
  logic                  next_valid;
  logic                  allocate;
  logic [63:0]           free_padded;    // ids from PART_LINES up never free
  logic [7:0]            group_free;
  logic [7:0][2:0]       group_lowest;
  logic [2:0]            lowest_group;
  logic                  any_free;

  assign allocate = beat_valid & cmd.first;

  always_comb begin
    free_next = free_lines;
    if (allocate)
      free_next[next_line] = 1'b0;
    if (release_valid)
      free_next[release_line] = 1'b1;
  end

  assign free_padded = 64'(free_next);

  // two-level search keeps the encoder shallow
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_padded[8*g +: 8];
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_padded[8*g + i])
          group_lowest[g] = 3'(i);
      end
    end
    lowest_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g])
        lowest_group = 3'(g);
    end
    any_free = |group_free;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_lines <= '1;
      next_line  <= '0;
      next_valid <= 1'b1;
    end else begin
      free_lines <= free_next;
      next_line  <= {lowest_group, group_lowest[lowest_group]};
      next_valid <= any_free;
    end
  end

  // OPEN WRITE LINE
  logic [LINE_ID_W-1:0] open_line;
  logic [LINE_ID_W-1:0] beat_line;

  always_ff @(posedge clk) begin
    if (rst)
      open_line <= '0;
    else if (allocate)
      open_line <= next_line;
  end

  assign beat_line = cmd.first ? next_line : open_line;

  // INTAKE QUEUE
  // Write beats wait here while responses hold their bank. The top sends a
  // write beat only against a beat credit, so the queue never overflows.
  typedef struct packed {
    logic [1:0]           bank;
    logic [LINE_ID_W-1:0] row;
    logic [FLIT_W-1:0]    data;
  } beat_t;

  localparam int QUEUE_W = $clog2(LREQ_BEAT_CREDITS);

  beat_t [LREQ_BEAT_CREDITS-1:0] queue;
  logic  [LREQ_BEAT_CREDITS-1:0] queued_valid;
  beat_t                         arriving;
  beat_t                         head;
  logic  [QUEUE_W-1:0]           write_slot;
  logic  [QUEUE_W-1:0]           read_slot;
  logic                          write_beat;
  logic                          queued;
  logic                          push;
  logic                          pop;

  assign write_beat = beat_valid & (cmd.opcode == OP_WRITE);
  assign queued     = |queued_valid;
  assign head       = queued ? queue[read_slot] : arriving;
  assign push       = write_beat & (queued | ~intake_grant);
  assign pop        = queued & intake_grant;

  always_comb begin
    arriving.bank = cmd.sector;
    arriving.row  = beat_line;
    arriving.data = beat_data;
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[write_slot] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot       <= '0;
      read_slot        <= '0;
      queued_valid     <= '0;
      lreq_beat_credit <= 1'b0;
    end else begin
      write_slot <= write_slot + QUEUE_W'(push);
      read_slot  <= read_slot + QUEUE_W'(pop);
      for (int i = 0; i < LREQ_BEAT_CREDITS; i++) begin
        if (push && write_slot == QUEUE_W'(i))
          queued_valid[i] <= 1'b1;
        else if (pop && read_slot == QUEUE_W'(i))
          queued_valid[i] <= 1'b0;
      end
      lreq_beat_credit <= intake_valid & intake_grant;
    end
  end

  // OUTPUTS
  assign intake_valid = queued | write_beat;
  assign intake_bank  = head.bank;
  assign intake_row   = head.row;
  assign intake_data  = head.data;

  // Row layout follows the line header, with the status bits [19:18] left zero.
  assign header_write = allocate;
  assign header_row   = next_line;
  assign header_data  = {2'b00, cmd.counter, cmd.sector_mask, cmd.last_line, 2'b00,
                         cmd.opcode, cmd.line_index, cmd.tag, cmd.source};

  assign init_valid = allocate;
  assign init_line  = next_line;
  assign init_mask  = cmd.sector_mask;

  assign line_valid    = beat_valid & cmd.last;
  assign line_id       = beat_line;
  assign line_write    = cmd.opcode;
  assign line_addr     = cmd.line_addr;
  assign line_mask     = cmd.sector_mask;
  assign line_first_dw = cmd.first_dw[2:0];
  assign line_last_dw  = cmd.last_dw[2:0];

  // the sector of the first and last dword is already in the mask
  logic unused_dw_sector;

  assign unused_dw_sector = ^{cmd.first_dw[4:3], cmd.last_dw[4:3]};

  // PROTOCOL CHECKS
  logic line_open;

  always_ff @(posedge clk) begin
    if (rst)
      line_open <= 1'b0;
    else if (beat_valid)
      line_open <= ~cmd.last;
  end

  // Checks wait for the first reset, since a gate-level run starts from random states.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(allocate && !next_valid));
      assert (!(beat_valid && !cmd.first && !line_open));
      assert (!(beat_valid && cmd.first && line_open));
      assert (!(push && queued_valid[write_slot]));
    end
  end

endmodule
