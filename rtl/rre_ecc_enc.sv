// SEC-DED check bits over one 256-bit sector.
module rre_ecc_enc
  import rre_pkg::*;
(
  input  logic [FLIT_W-1:0] data,
  output logic [ECC_W-1:0]  ecc
);

  // Codeword position of data bit index: 3, 5, 6, 7, 9, ... (powers of two skipped)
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

  // Data bits covered by one check bit. The overall bit c[9] folds in c[0..8],
  // so it covers exactly the data bits whose position has even weight.
  function automatic logic [FLIT_W-1:0] cover_mask(int unsigned check);
    logic [FLIT_W-1:0] mask;
    logic [8:0]        position;
    for (int unsigned j = 0; j < FLIT_W; j++) begin
      position = 9'(position_of(j));
      if (check < 9)
        mask[j] = position[check];
      else
        mask[j] = ~^position;
    end
    return mask;
  endfunction

  for (genvar i = 0; i < ECC_W; i++) begin : g_check
    localparam logic [FLIT_W-1:0] MASK = cover_mask(i);
    assign ecc[i] = ^(data & MASK);
  end

endmodule
