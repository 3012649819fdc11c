// Reset synchronizer whose output asserts and releases on clock edges.
module rre_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic settled;
  logic [2:0] hold;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // Stages without an asynchronous reset follow, so that the domain sees the assertion on a clock
  // edge too. An asynchronous fall straight into the synchronous resets could load part of a
  // register with its reset value and leave the rest with the old transfer. The output asserts
  // with the second stage and releases with the third, so that a pin pulse of any width holds
  // the domain in reset for at least three cycles.
  always_ff @(posedge clk)
    hold <= {hold[1:0], settled};

  // Scan shift drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : hold[1] && hold[2];

endmodule
