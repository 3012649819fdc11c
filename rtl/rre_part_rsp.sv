// Memory responses of a partition: stale drop, SEC-DED, bank write.
module rre_part_rsp
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cfg_ecc_enable,
  input  logic                  generation,
  input  logic                  mem_ready,

  // memory port
  input  logic                  mem_rsp_valid,
  input  logic [MEM_W-1:0]      mem_rsp_data,

  // response write, taken now or held
  output logic                  write_valid,
  output logic [1:0]            write_bank,
  output logic [LINE_ID_W-1:0]  write_row,
  output logic [FLIT_W-1:0]     write_data,
  input  logic                  write_grant,

  // holding register
  output logic                  hold_valid,
  output logic [1:0]            hold_bank,
  output logic [LINE_ID_W-1:0]  hold_row,
  output logic [FLIT_W-1:0]     hold_data,
  input  logic                  hold_grant,

  // sector done: port 0 from the response stage, port 1 from the holding register
  output logic [1:0]                 clear_valid,
  output logic [1:0][LINE_ID_W-1:0]  clear_line,
  output logic [1:0][1:0]            clear_sector,
  output logic [1:0]                 clear_write,

  output logic                  merge_valid,
  output logic [LINE_ID_W-1:0]  merge_line,
  output logic [1:0]            merge_status,

  // events
  output logic                  stat_ecc_corrected,
  output logic                  stat_ecc_uncorrectable,
  output logic                  stat_mem_error,
  output logic                  stat_stale_drop
);

  // INPUT REGISTER
  // A beat sampled while mem_ready was low is ignored.
  localparam int USED_W = MS_GEN + 1;

  logic              in_pin;
  logic              ready_seen;
  logic              in_valid;
  logic [USED_W-1:0] in_data;
  logic              ecc_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pin     <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_pin     <= mem_rsp_valid;
      ready_seen <= mem_ready;
    end
  end

  assign in_valid = in_pin & ready_seen;

  always_ff @(posedge clk) begin
    in_data <= mem_rsp_data[USED_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      ecc_enable <= 1'b1;
    else
      ecc_enable <= cfg_ecc_enable;
  end

  logic unused_rsp_bits;

  assign unused_rsp_bits = ^mem_rsp_data[MEM_W-1:USED_W];

  // STALE DROP AND SYNDROME
  logic stale;
  logic accept;
  logic check;

  assign stale  = in_data[MS_GEN] != generation;
  assign accept = in_valid & ~stale;
  assign check  = ecc_enable & ~in_data[MS_KIND] & ~in_data[MS_ERR];

  logic                 stage_valid;
  logic [LINE_ID_W-1:0] stage_line;
  logic [1:0]           stage_sector;
  logic                 stage_ack;
  logic                 stage_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid     <= 1'b0;
      stat_stale_drop <= 1'b0;
    end else begin
      stage_valid     <= accept;
      stat_stale_drop <= in_valid & stale;
    end
  end

  always_ff @(posedge clk) begin
    stage_line   <= in_data[MS_TAG_LO +: LINE_ID_W];
    stage_sector <= in_data[MS_TAG_LO + LINE_ID_W +: 2];
    stage_ack    <= in_data[MS_KIND];
    stage_error  <= in_data[MS_ERR];
  end

  // CORRECTION
  logic [FLIT_W-1:0] corrected_data;
  logic              corrected;
  logic              uncorrectable;

  rre_ecc_dec u_dec (
    .clk           (clk),
    .check         (check),
    .data_in       (in_data[MS_DATA_LO +: FLIT_W]),
    .ecc_in        (in_data[MS_ECC_LO +: ECC_W]),
    .data_out      (corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  logic [1:0] status;

  always_comb begin
    if (stage_error)
      status = ST_MEM_ERR;
    else if (uncorrectable)
      status = ST_UNCORR;
    else if (corrected)
      status = ST_CORR;
    else
      status = ST_OK;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ecc_corrected     <= 1'b0;
      stat_ecc_uncorrectable <= 1'b0;
      stat_mem_error         <= 1'b0;
    end else begin
      stat_ecc_corrected     <= stage_valid & corrected;
      stat_ecc_uncorrectable <= stage_valid & uncorrectable;
      stat_mem_error         <= stage_valid & stage_error;
    end
  end

  // BANK WRITE
  assign write_valid = stage_valid & ~stage_ack;
  assign write_bank  = stage_sector;
  assign write_row   = stage_line;
  assign write_data  = corrected_data;

  // HOLDING REGISTER
  logic hold_load;

  assign hold_load = write_valid & ~write_grant;

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load | (hold_valid & ~hold_grant);
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_bank <= write_bank;
      hold_row  <= write_row;
      hold_data <= write_data;
    end
  end

  // A loaded holding register that cannot drain would lose this response.
  // Checks wait for the first reset, since a gate-level run starts from random states.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(hold_load && hold_valid && !hold_grant));
  end

  // SECTOR TRACKING
  assign clear_valid[0]  = stage_valid & (stage_ack | write_grant);
  assign clear_line[0]   = stage_line;
  assign clear_sector[0] = stage_sector;
  assign clear_write[0]  = stage_ack;

  assign clear_valid[1]  = hold_valid & hold_grant;
  assign clear_line[1]   = hold_row;
  assign clear_sector[1] = hold_bank;
  assign clear_write[1]  = OP_READ;

  assign merge_valid  = stage_valid;
  assign merge_line   = stage_line;
  assign merge_status = status;

endmodule
