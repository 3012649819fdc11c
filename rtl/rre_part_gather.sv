// Sector arrival, merged status and ready queue of a partition's lines.
module rre_part_gather
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // new line
  input  logic                       init_valid,
  input  logic [LINE_ID_W-1:0]       init_line,
  input  logic [3:0]                 init_mask,

  // sector done
  input  logic [1:0]                 clear_valid,
  input  logic [1:0][LINE_ID_W-1:0]  clear_line,
  input  logic [1:0][1:0]            clear_sector,
  input  logic [1:0]                 clear_write,

  // sector status
  input  logic                       merge_valid,
  input  logic [LINE_ID_W-1:0]       merge_line,
  input  logic [1:0]                 merge_status,

  // oldest ready line
  output logic                       head_valid,
  output logic [LINE_ID_W-1:0]       head_line,
  output logic                       head_write,
  output logic [1:0]                 head_status,
  input  logic                       pop
);

  // LINE STATE
  logic [PART_LINES-1:0][3:0] pending;  // sectors still to come
  logic [PART_LINES-1:0][1:0] status;
  logic [PART_LINES-1:0][3:0] pending_next;
  logic [PART_LINES-1:0][1:0] status_next;
  logic [3:0]                 clear_bit_0;
  logic [3:0]                 clear_bit_1;

  assign clear_bit_0 = 4'b0001 << clear_sector[0];
  assign clear_bit_1 = 4'b0001 << clear_sector[1];

  always_comb begin
    for (int line = 0; line < PART_LINES; line++) begin
      pending_next[line] = pending[line];
      status_next[line]  = status[line];
      if (init_valid && init_line == LINE_ID_W'(line)) begin
        pending_next[line] = init_mask;
        status_next[line]  = ST_OK;
      end else begin
        if (clear_valid[0] && clear_line[0] == LINE_ID_W'(line))
          pending_next[line] = pending_next[line] & ~clear_bit_0;
        if (clear_valid[1] && clear_line[1] == LINE_ID_W'(line))
          pending_next[line] = pending_next[line] & ~clear_bit_1;
        if (merge_valid && merge_line == LINE_ID_W'(line) && merge_status > status[line])
          status_next[line] = merge_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      status  <= '0;
    end else begin
      pending <= pending_next;
      status  <= status_next;
    end
  end

  // LINE COMPLETION
  // Both ports can finish sectors of one line in the same cycle. Port 0 sees
  // both and queues the line, while port 1 still sees port 0's sector pending.
  logic       same_line;
  logic [3:0] left_0;
  logic [3:0] left_1;
  logic       done_0;
  logic       done_1;

  // Line ids from PART_LINES up read as nothing pending and status OK.
  logic [2**LINE_ID_W-1:0][3:0] pending_rows;
  logic [2**LINE_ID_W-1:0][1:0] status_rows;

  assign pending_rows = (2**LINE_ID_W * 4)'(pending);
  assign status_rows  = (2**LINE_ID_W * 2)'(status);

  assign same_line   = clear_valid[0] & clear_valid[1] & (clear_line[0] == clear_line[1]);
  assign left_0      = pending_rows[clear_line[0]] & ~clear_bit_0 & ~(same_line ? clear_bit_1 : 4'd0);
  assign left_1      = pending_rows[clear_line[1]] & ~clear_bit_1;
  assign done_0      = clear_valid[0] & (left_0 == 4'd0);
  assign done_1      = clear_valid[1] & (left_1 == 4'd0);

  // READY QUEUE
  // The head sits in a register so that readout decides from flops only.
  typedef struct packed {
    logic                 write;
    logic [LINE_ID_W-1:0] line;
  } entry_t;

  entry_t [PART_LINES-1:0] queue;
  entry_t                  entry_0;
  entry_t                  entry_1;
  entry_t                  first_new;
  entry_t                  second_new;
  entry_t                  head;
  logic [LINE_ID_W:0]      write_ptr;
  logic [LINE_ID_W:0]      write_ptr_1;
  logic [LINE_ID_W:0]      write_ptr_2;
  logic [LINE_ID_W:0]      read_ptr;
  logic                    stored;
  logic                    head_keep;
  logic                    head_from_queue;
  logic                    head_from_new;
  logic [1:0]              new_count;
  logic [1:0]              store_count;
  entry_t                  store_0;
  entry_t                  store_1;

  always_comb begin
    entry_0.write = clear_write[0];
    entry_0.line  = clear_line[0];
    entry_1.write = clear_write[1];
    entry_1.line  = clear_line[1];
  end

  assign first_new  = done_1 ? entry_1 : entry_0;
  assign second_new = entry_0;
  assign new_count  = 2'(done_0) + 2'(done_1);

  assign stored          = write_ptr != read_ptr;
  assign head_keep       = head_valid & ~pop;
  assign head_from_queue = ~head_keep & stored;
  assign head_from_new   = ~head_keep & ~stored & (new_count != 2'd0);

  always_comb begin
    if (head_from_new) begin
      store_count = new_count - 2'd1;
      store_0     = second_new;
    end else begin
      store_count = new_count;
      store_0     = first_new;
    end
    store_1 = second_new;
  end

  // Pointers wrap at PART_LINES, which need not be a power of two. The top
  // bit flips at each wrap and tells a full queue from an empty one.
  function automatic logic [LINE_ID_W:0] advance(input logic [LINE_ID_W:0] pointer);
    if (pointer[LINE_ID_W-1:0] == LINE_ID_W'(PART_LINES - 1))
      return {~pointer[LINE_ID_W], {LINE_ID_W{1'b0}}};
    return pointer + 1'b1;
  endfunction

  assign write_ptr_1 = advance(write_ptr);
  assign write_ptr_2 = advance(write_ptr_1);

  always_ff @(posedge clk) begin
    if (store_count != 2'd0)
      queue[write_ptr[LINE_ID_W-1:0]] <= store_0;
    if (store_count == 2'd2)
      queue[write_ptr_1[LINE_ID_W-1:0]] <= store_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
    end else begin
      case (store_count)
        2'd1:    write_ptr <= write_ptr_1;
        2'd2:    write_ptr <= write_ptr_2;
        default: write_ptr <= write_ptr;
      endcase
      if (head_from_queue)
        read_ptr <= advance(read_ptr);
      head_valid <= head_keep | head_from_queue | head_from_new;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue)
      head <= queue[read_ptr[LINE_ID_W-1:0]];
    else if (head_from_new)
      head <= first_new;
  end

  assign head_line   = head.line;
  assign head_write  = head.write;
  assign head_status = status_rows[head.line];

endmodule
