// Four line banks of a partition and the schedule of their single ports.
module rre_part_banks
  import rre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // oldest write beat of the intake queue
  input  logic                      intake_valid,
  input  logic [1:0]                intake_bank,
  input  logic [LINE_ID_W-1:0]      intake_row,
  input  logic [FLIT_W-1:0]         intake_data,
  output logic                      intake_grant,

  // holding register of the response path
  input  logic                      hold_valid,
  input  logic [1:0]                hold_bank,
  input  logic [LINE_ID_W-1:0]      hold_row,
  input  logic [FLIT_W-1:0]         hold_data,
  output logic                      hold_grant,

  // response write
  input  logic                      write_valid,
  input  logic [1:0]                write_bank,
  input  logic [LINE_ID_W-1:0]      write_row,
  input  logic [FLIT_W-1:0]         write_data,
  output logic                      write_grant,

  // readout of one row in all four banks
  input  logic                      out_req,
  input  logic [LINE_ID_W-1:0]      out_row,
  output logic                      out_grant,

  // write data read back for issue
  input  logic                      read_req,
  input  logic [1:0]                read_bank,
  input  logic [LINE_ID_W-1:0]      read_row,
  output logic                      read_grant,

  output logic [3:0][FLIT_W-1:0]    bank_data
);

  // SCHEDULE
  // Priority is holding register, response, intake, readout, issue. The
  // holding register always drains, and a response moves into it only when it
  // meets the held one on its bank or yields to readout, which waits for an
  // empty holding register. Responses therefore never need a second entry.
  logic [3:0] hold_bank_hit;
  logic [3:0] write_bank_hit;
  logic [3:0] intake_bank_hit;
  logic [3:0] hold_hit;
  logic [3:0] write_hit;
  logic [3:0] intake_hit;
  logic [3:0] read_hit;

  assign hold_bank_hit   = hold_valid ? (4'b0001 << hold_bank) : 4'd0;
  assign write_bank_hit  = write_valid ? (4'b0001 << write_bank) : 4'd0;
  assign intake_bank_hit = intake_valid ? (4'b0001 << intake_bank) : 4'd0;

  assign hold_grant   = hold_valid;
  assign out_grant    = out_req & ~hold_valid & ~intake_valid;
  assign write_grant  = write_valid & ~hold_bank_hit[write_bank] & ~out_grant;
  assign intake_grant = intake_valid & ~hold_bank_hit[intake_bank] & ~write_bank_hit[intake_bank];
  // The intake head keeps issue off its bank even while it waits itself. Beats
  // leave the queue in order and issue takes sectors in order, so a write sector
  // is never read back before its beat is in the bank.
  assign read_grant   = read_req & ~hold_bank_hit[read_bank] & ~write_bank_hit[read_bank]
                      & ~intake_bank_hit[read_bank] & ~out_grant;

  assign hold_hit   = hold_bank_hit;
  assign write_hit  = write_grant ? (4'b0001 << write_bank) : 4'd0;
  assign intake_hit = intake_grant ? (4'b0001 << intake_bank) : 4'd0;
  assign read_hit   = read_grant ? (4'b0001 << read_bank) : 4'd0;

  // PIN REGISTERS AND BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                 ce;
    logic                 we;
    logic [LINE_ID_W-1:0] addr;
    logic [FLIT_W-1:0]    wdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= hold_hit[b] | write_hit[b] | intake_hit[b] | read_hit[b] | out_grant;
        we <= hold_hit[b] | write_hit[b] | intake_hit[b];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_hit[b])
        addr <= hold_row;
      else if (write_hit[b])
        addr <= write_row;
      else if (intake_hit[b])
        addr <= intake_row;
      else if (read_hit[b])
        addr <= read_row;
      else
        addr <= out_row;
    end

    always_ff @(posedge clk) begin
      if (hold_hit[b])
        wdata <= hold_data;
      else if (write_hit[b])
        wdata <= write_data;
      else
        wdata <= intake_data;
    end

    rre_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_data[b])
    );
  end

endmodule
