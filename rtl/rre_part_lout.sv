// Line readout of a partition: header and banks into one register, packet south.
module rre_part_lout
  import rre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // header row from intake
  input  logic                      header_write,
  input  logic [LINE_ID_W-1:0]      header_row,
  input  logic [27:0]               header_data,

  // oldest ready line
  input  logic                      head_valid,
  input  logic [LINE_ID_W-1:0]      head_line,
  input  logic                      head_write,
  input  logic [1:0]                head_status,
  output logic                      pop,

  // banks
  output logic                      out_req,
  output logic [LINE_ID_W-1:0]      out_row,
  input  logic                      out_grant,
  input  logic [3:0][FLIT_W-1:0]    bank_data,

  // line packet bus
  output logic                      lrsp_valid,
  output logic [HDR_W-1:0]          lrsp_hdr,
  output logic [FLIT_W-1:0]         lrsp_data,
  input  logic                      lrsp_credit,

  // line id back to intake and to the top
  output logic                      lreq_credit,
  output logic                      release_valid,
  output logic [LINE_ID_W-1:0]      release_line
);

  // PACKET CREDITS
  logic       credit_in;
  logic [3:0] credits;
  logic [2:0] beats;

  always_ff @(posedge clk) begin
    if (rst)
      credit_in <= 1'b0;
    else
      credit_in <= lrsp_credit;
  end

  assign beats = head_write ? 3'd1 : 3'd4;

  // PICK
  // A pick sends its first beat three cycles later. The lane count holds the
  // beats still scheduled, so packets follow each other without a gap or overlap.
  logic [2:0] lane;
  logic       want;
  logic       pick;

  assign want    = head_valid & (lane <= 3'd3) & (credits >= {1'b0, beats}) & ~header_write;
  assign out_req = want & ~head_write;
  assign out_row = head_line;
  assign pick    = want & (head_write | out_grant);
  assign pop     = pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(LRSP_CREDITS);
      lane    <= '0;
    end else begin
      credits <= credits + 4'(credit_in) - (pick ? {1'b0, beats} : 4'd0);
      if (pick)
        lane <= beats + 3'd2;
      else if (lane != 3'd0)
        lane <= lane - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lreq_credit   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      lreq_credit   <= pick;
      release_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    release_line <= head_line;
  end

  // HEADER SRAM
  // Intake writes win the port. A pick is not made in the cycle of a header write.
  logic                 header_ce;
  logic                 header_we;
  logic [LINE_ID_W-1:0] header_addr;
  logic [27:0]          header_wdata;
  logic [27:0]          header_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_ce <= 1'b0;
      header_we <= 1'b0;
    end else begin
      header_ce <= header_write | pick;
      header_we <= header_write;
    end
  end

  always_ff @(posedge clk) begin
    header_addr  <= header_write ? header_row : head_line;
    header_wdata <= header_data;
  end

  rre_sram_64x28 u_header (
    .clk   (clk),
    .ce    (header_ce),
    .we    (header_we),
    .addr  (header_addr),
    .wdata (header_wdata),
    .rdata (header_rdata)
  );

  // PICK PIPELINE
  logic       pick_valid;
  logic       pick_write;
  logic [1:0] pick_status;
  logic       access_valid;
  logic       access_write;
  logic [1:0] access_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid   <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      pick_valid   <= pick;
      access_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_write    <= head_write;
    pick_status   <= head_status;
    access_write  <= pick_write;
    access_status <= pick_status;
  end

  // LINE OUTPUT REGISTER
  // One gated clock loads the header row and all four banks straight from the SRAM outputs.
  logic                    out_clk;
  logic [27:0]             out_header;
  logic [3:0][FLIT_W-1:0]  out_data;

  rre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_header <= header_rdata;
    out_data   <= bank_data;
  end

  // BEATS
  logic       send_valid;
  logic       send_write;
  logic [1:0] send_status;
  logic [1:0] send_beat;
  logic       send_last;
  logic [3:0] send_mask;

  assign send_last = send_write | (send_beat == 2'd3);
  assign send_mask = out_header[24:21];

  logic unused_header_bits;

  assign unused_header_bits = ^out_header[27:26];

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
      send_beat  <= 2'd0;
    end else if (access_valid) begin
      send_valid <= 1'b1;
      send_beat  <= 2'd0;
    end else if (send_valid && send_last) begin
      send_valid <= 1'b0;
      send_beat  <= 2'd0;
    end else if (send_valid) begin
      send_beat  <= send_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      send_write  <= access_write;
      send_status <= access_status;
    end
  end

  // OUTPUT REGISTER
  line_hdr_t first_header;

  always_comb begin
    first_header        = line_hdr_t'({6'd0, out_header[25:0]});
    first_header.sop    = 1'b1;
    first_header.status = send_status;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lrsp_valid <= 1'b0;
    else
      lrsp_valid <= send_valid;
  end

  always_ff @(posedge clk) begin
    if (send_valid && send_beat == 2'd0)
      lrsp_hdr <= first_header;
    else
      lrsp_hdr <= '0;
    if (send_valid && !send_write && send_mask[send_beat])
      lrsp_data <= out_data[send_beat];
    else
      lrsp_data <= '0;
  end

  // Checks wait for the first reset, since a gate-level run starts from random states.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(access_valid && send_valid && !send_last));
  end

endmodule
