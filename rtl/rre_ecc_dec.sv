// SEC-DED check of one sector: syndrome register, then correction.
module rre_ecc_dec
  import rre_pkg::*;
(
  input  logic              clk,
  input  logic              check,          // checked and corrected when set
  input  logic [FLIT_W-1:0] data_in,
  input  logic [ECC_W-1:0]  ecc_in,
  output logic [FLIT_W-1:0] data_out,       // one cycle after data_in
  output logic              corrected,
  output logic              uncorrectable
);

  localparam int unsigned LAST_POSITION = 265;

  function automatic int unsigned position_of(int unsigned index);
    int unsigned count;
    int unsigned found;
    count = 0;
    found = 0;
    for (int unsigned position = 3; position < 512; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          found = position;
        count = count + 1;
      end
    end
    return found;
  endfunction

  // SYNDROME
  logic [ECC_W-1:0]  recomputed;
  logic [FLIT_W-1:0] data_q;
  logic [8:0]        syndrome_q;
  logic              parity_q;
  logic              check_q;

  rre_ecc_enc u_enc (
    .data (data_in),
    .ecc  (recomputed)
  );

  // the overall bit enters through the parity below
  logic unused_overall;

  assign unused_overall = recomputed[9];

  always_ff @(posedge clk) begin
    data_q     <= data_in;
    syndrome_q <= recomputed[8:0] ^ ecc_in[8:0];
    parity_q   <= ^{data_in, ecc_in};
    check_q    <= check;
  end

  // CORRECTION
  logic [FLIT_W-1:0] flip;

  for (genvar j = 0; j < FLIT_W; j++) begin : g_flip
    localparam logic [8:0] POSITION = 9'(position_of(j));
    assign flip[j] = check_q & parity_q & (syndrome_q == POSITION);
  end

  assign data_out = data_q ^ flip;

  // A single error at position 0 (s = 0) or on a check bit leaves the data as is.
  assign corrected     = check_q & parity_q & (syndrome_q <= 9'(LAST_POSITION));
  assign uncorrectable = check_q & (parity_q ? (syndrome_q > 9'(LAST_POSITION)) : (syndrome_q != 9'd0));

endmodule
