// Round-robin release grant over the source contexts, one grant a cycle.
module rre_rel_arb
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [SOURCES-1:0]  ordered_nonempty,
  input  logic [SOURCES-1:0]  ordered_single,
  input  logic [SOURCES-1:0]  relaxed_nonempty,
  input  logic [SOURCES-1:0]  relaxed_single,
  input  logic [SOURCES-1:0]  before_zero,
  input  logic [SOURCES-1:0]  count_pending,
  input  logic [SOURCES-1:0]  after_select,

  input  logic [SOURCES-1:0]  unstaged_ordered,
  input  logic [SOURCES-1:0]  unstaged_relaxed,
  input  logic [SOURCES-1:0]  bypass_source,

  input  logic                desc_stall,
  input  logic                read_pending,
  input  logic                split_take,

  output logic                grant_valid,
  output logic [SOURCES-1:0]  grant_ordered,
  output logic [SOURCES-1:0]  grant_relaxed,
  output logic                grant_bypass,
  output logic                grant_counter
);

  localparam int SPLIT_SLOTS = 4;    // request queue of rre_line_split

  logic [2:0]         split_credit;  // requests the split unit can still take
  logic               split_ready;
  logic [SOURCES-1:0] prefer_ordered;
  logic [SOURCES-1:0] last_winner;
  logic [SOURCES-1:0] priority_mask; // sources after the last granted one
  logic [SOURCES-1:0] ordered_ready;
  logic [SOURCES-1:0] relaxed_ready;
  logic [SOURCES-1:0] bypass_ready;
  logic [SOURCES-1:0] pick_ordered;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] winner;

  // Positions above a set bit, as a prefix OR of log depth.
  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] result;
    result = bits << 1;
    for (int step = 1; step < SOURCES; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // ELIGIBILITY
  // A write that still receives data is the tail of its list. It can only be
  // the head when the list holds one element, and that element is held back.
  assign ordered_ready = ordered_nonempty & before_zero & ~count_pending &
                         ~(unstaged_ordered & ordered_single);

  // The bypass is open while no descriptor read is pending. The flag copies
  // the read register of rre_ord_q from its next state, so that the loop
  // starts from a flop of its own rather than from one with a wide fan-out.
  logic bypass_open;

  always_ff @(posedge clk) begin
    if (rst)
      bypass_open <= 1'b1;
    else
      bypass_open <= !(grant_valid && !grant_bypass) && !(read_pending && desc_stall);
  end

  assign bypass_ready  = bypass_source & {SOURCES{bypass_open}};

  assign relaxed_ready = (relaxed_nonempty & ~(unstaged_relaxed & relaxed_single)) |
                         bypass_ready;

  assign pick_ordered = ordered_ready & (~relaxed_ready | prefer_ordered);
  assign request      = (ordered_ready | relaxed_ready) & {SOURCES{split_ready}};

  // ROUND ROBIN
  logic [SOURCES-1:0] masked;

  assign priority_mask = above(last_winner);
  assign masked        = request & priority_mask;
  assign winner        = |masked ? masked & ~above(masked) : request & ~above(request);

  // A stalled descriptor read holds the read register, so no grant goes out.
  assign grant_valid   = |request && !desc_stall;
  assign grant_ordered = winner & pick_ordered & {SOURCES{!desc_stall}};
  assign grant_relaxed = winner & ~pick_ordered & {SOURCES{!desc_stall}};
  assign grant_bypass  = |(grant_relaxed & bypass_ready);
  assign grant_counter = |(grant_ordered & after_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_winner    <= SOURCES'(1) << (SOURCES - 1);
      prefer_ordered <= '0;
    end else if (grant_valid) begin
      last_winner    <= winner;
      prefer_ordered <= (prefer_ordered & ~winner) | (winner & ~pick_ordered);
    end
  end

  // SPLIT CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      split_credit <= 3'(SPLIT_SLOTS);
      split_ready  <= 1'b1;
    end else begin
      split_credit <= split_credit - {2'd0, grant_valid} + {2'd0, split_take};
      split_ready  <= split_credit - {2'd0, grant_valid} + {2'd0, split_take} != 3'd0;
    end
  end

  // Checks wait for the first reset, since a gate-level run starts from random states.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (bypass_open == !read_pending);
  end

endmodule
