// Sector requests of a partition to its memory slice.
module rre_part_issue
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // complete line from intake
  input  logic                       line_valid,
  input  logic [LINE_ID_W-1:0]       line_id,
  input  logic                       line_write,
  input  logic [32:0]                line_addr,
  input  logic [3:0]                 line_mask,
  input  logic [2:0]                 line_first_dw,
  input  logic [2:0]                 line_last_dw,

  // write data read back from the banks
  output logic                       read_req,
  output logic [1:0]                 read_bank,
  output logic [LINE_ID_W-1:0]       read_row,
  input  logic                       read_grant,
  input  logic [3:0][FLIT_W-1:0]     bank_data,

  // memory port
  output logic                       mem_req_valid,
  output logic [MEM_W-1:0]           mem_req_data,
  input  logic                       mem_req_credit,
  output logic                       mem_ready,
  output logic                       generation
);

  typedef struct packed {
    logic [LINE_ID_W-1:0] id;
    logic                 write;
    logic [32:0]          addr;
    logic [3:0]           mask;
    logic [2:0]           first_dw;
    logic [2:0]           last_dw;
  } line_t;

  typedef struct packed {
    logic [34:0] addr;                  // byte address [39:5]
    logic [7:0]  tag;                   // sector, line id
    logic [7:0]  enables;
  } sector_t;

  // RESET GENERATION AND READY
  // The generation bit has no reset: it must survive a reset to tell old responses from new ones.
  always_ff @(posedge clk) begin
    if (rst)
      mem_ready <= 1'b0;
    else
      mem_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && !mem_ready)
      generation <= ~generation;
  end

  // MEMORY CREDITS
  // A pulse sampled while mem_ready was low belongs to the slice's old loop and is ignored.
  logic       credit_pin;
  logic       ready_seen;
  logic       credit_in;
  logic [8:0] credits;
  logic       credit_ok;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pin <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      credit_pin <= mem_req_credit;
      ready_seen <= mem_ready;
    end
  end

  assign credit_in = credit_pin & ready_seen;
  assign credit_ok = (credits != 9'd0) | credit_in;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= '0;
    else
      credits <= credits + 9'(credit_in) - 9'(start);
  end

  // LINE QUEUE
  line_t                       incoming;
  line_t [PART_LINES-1:0]      queue;
  logic  [LINE_ID_W:0]         write_ptr;
  logic  [LINE_ID_W:0]         read_ptr;
  logic                        queue_empty;
  logic                        push;
  logic                        pop;

  always_comb begin
    incoming.id       = line_id;
    incoming.write    = line_write;
    incoming.addr     = line_addr;
    incoming.mask     = line_mask;
    incoming.first_dw = line_first_dw;
    incoming.last_dw  = line_last_dw;
  end

  // Pointers wrap at PART_LINES, which need not be a power of two.
  function automatic logic [LINE_ID_W:0] advance(input logic [LINE_ID_W:0] pointer);
    if (pointer[LINE_ID_W-1:0] == LINE_ID_W'(PART_LINES - 1))
      return {~pointer[LINE_ID_W], {LINE_ID_W{1'b0}}};
    return pointer + 1'b1;
  endfunction

  assign queue_empty = (write_ptr == read_ptr);

  always_ff @(posedge clk) begin
    if (push)
      queue[write_ptr[LINE_ID_W-1:0]] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push)
        write_ptr <= advance(write_ptr);
      if (pop)
        read_ptr <= advance(read_ptr);
    end
  end

  // CURRENT LINE AND SECTOR CHOICE
  // A read line that finds the unit idle starts its first sector from the intake
  // register directly, which keeps the two-cycle issue latency.
  logic       current_valid;
  line_t      current;
  logic [3:0] current_left;
  logic       bypass;
  line_t      source;
  logic [3:0] source_left;
  logic [1:0] sector;
  logic [3:0] sector_bit;
  logic [3:0] left_after;
  logic       start_read;
  logic       start_write;
  logic       write_in_flight;          // started in the last two cycles
  logic       current_continues;

  assign bypass      = ~current_valid & line_valid & ~line_write;
  assign source      = current_valid ? current : incoming;
  assign source_left = current_valid ? current_left : line_mask;

  always_comb begin
    sector = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (source_left[s])
        sector = 2'(s);
    end
  end

  assign sector_bit = 4'b0001 << sector;
  assign left_after = source_left & ~sector_bit;

  assign read_req    = current_valid & current.write & credit_ok;
  assign read_bank   = sector;
  assign read_row    = current.id;
  assign start_write = read_req & read_grant;
  assign start_read  = (current_valid | bypass) & ~source.write & credit_ok & ~write_in_flight;
  assign start       = start_read | start_write;

  assign current_continues = current_valid & ~(start & (left_after == 4'd0));
  assign pop  = ~current_continues & ~queue_empty;
  assign push = line_valid & (current_continues | ~queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (current_continues) begin
      current_valid <= 1'b1;
    end else if (!queue_empty) begin
      current_valid <= 1'b1;
    end else if (line_valid) begin
      current_valid <= ~(bypass & start & (left_after == 4'd0));
    end else begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_continues) begin
      if (start)
        current_left <= left_after;
    end else if (!queue_empty) begin
      current      <= queue[read_ptr[LINE_ID_W-1:0]];
      current_left <= queue[read_ptr[LINE_ID_W-1:0]].mask;
    end else begin
      current      <= incoming;
      current_left <= (bypass & start) ? left_after : line_mask;
    end
  end

  // SECTOR REQUEST
  sector_t    built;
  logic       first_sector;
  logic       last_sector;
  logic [2:0] low_dw;
  logic [2:0] high_dw;
  logic [7:0] enables;

  assign first_sector = (source.mask & (sector_bit - 4'd1)) == 4'd0;
  assign last_sector  = (source.mask & ~((sector_bit << 1) - 4'd1)) == 4'd0;
  assign low_dw       = first_sector ? source.first_dw : 3'd0;
  assign high_dw      = last_sector ? source.last_dw : 3'd7;

  always_comb begin
    for (int k = 0; k < 8; k++)
      enables[k] = (3'(k) >= low_dw) & (3'(k) <= high_dw);
  end

  always_comb begin
    built.addr    = {source.addr, sector};
    built.tag     = {sector, source.id};
    built.enables = enables;
  end

  // read: built register, then the port register
  logic    read_valid;
  sector_t read_sector;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= start_read;
  end

  always_ff @(posedge clk) begin
    read_sector <= built;
  end

  // write: bank address, SRAM access, data capture, then the port register
  logic              write_valid_1;
  logic              write_valid_2;
  logic              write_valid_3;
  sector_t           write_sector_1;
  sector_t           write_sector_2;
  sector_t           write_sector_3;
  logic [FLIT_W-1:0] write_data;
  logic [ECC_W-1:0]  write_ecc;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
      write_valid_3 <= 1'b0;
    end else begin
      write_valid_1 <= start_write;
      write_valid_2 <= write_valid_1;
      write_valid_3 <= write_valid_2;
    end
  end

  // The bank output is valid for this one cycle only, behind a 4:1 select.
  always_ff @(posedge clk) begin
    write_sector_1 <= built;
    write_sector_2 <= write_sector_1;
    write_sector_3 <= write_sector_2;
    write_data     <= bank_data[write_sector_2.tag[7:6]];
  end

  assign write_in_flight = write_valid_1 | write_valid_2;

  rre_ecc_enc u_enc (
    .data (write_data),
    .ecc  (write_ecc)
  );

  // PORT REGISTER
  // A read reaches the port two cycles after its start, a write four. A read
  // therefore waits while a write started in the last two cycles, so sector
  // requests leave in the order the lines arrived and never meet in one cycle.
  // The beat is zero in reset, because the valid bit is cleared there while the
  // stage behind it may still hold a request.
  logic [MEM_W-1:0] beat;

  always_comb begin
    beat = '0;
    if (read_valid && !rst) begin
      beat[MQ_DATA_LO +: FLIT_W] = '0;
      beat[MQ_ECC_LO +: ECC_W]   = '0;
      beat[MQ_DWEN_LO +: 8]      = read_sector.enables;
      beat[MQ_OP]                = OP_READ;
      beat[MQ_TAG_LO +: 8]       = read_sector.tag;
      beat[MQ_ADDR_LO +: 35]     = read_sector.addr;
      beat[MQ_GEN]               = generation;
      beat[MQ_RSVD]              = 1'b0;
    end else if (write_valid_3 && !rst) begin
      beat[MQ_DATA_LO +: FLIT_W] = write_data;
      beat[MQ_ECC_LO +: ECC_W]   = write_ecc;
      beat[MQ_DWEN_LO +: 8]      = write_sector_3.enables;
      beat[MQ_OP]                = OP_WRITE;
      beat[MQ_TAG_LO +: 8]       = write_sector_3.tag;
      beat[MQ_ADDR_LO +: 35]     = write_sector_3.addr;
      beat[MQ_GEN]               = generation;
      beat[MQ_RSVD]              = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      mem_req_valid <= 1'b0;
    else
      mem_req_valid <= read_valid | write_valid_3;
  end

  always_ff @(posedge clk) begin
    mem_req_data <= beat;
  end

  // Checks wait for the first reset, since a gate-level run starts from random states.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(read_valid && write_valid_3));
      assert (!(start && !credit_ok));
    end
  end

endmodule
