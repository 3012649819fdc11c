// Per-source write line counters that hold back ordered requests.
module rre_dep_sb
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                dec_valid,
  input  logic [SOURCE_W-1:0] dec_source,
  input  logic                dec_ordered,
  input  logic                dec_write,
  input  logic [1:0]          dec_lines,
  input  logic [SOURCES-1:0]  ordered_nonempty,
  output logic                dec_counter,

  input  logic [SOURCES-1:0]  grant_ordered,
  input  logic [SOURCES-1:0]  ordered_head_write,

  input  logic                desc_valid,
  input  logic [SOURCE_W-1:0] desc_source,
  input  logic                desc_ordered,
  input  logic                desc_write,
  input  logic                desc_counter,
  input  logic [4:0]          desc_line_dw,     // dword of the first byte in its line
  input  logic [5:0]          desc_len_m1,

  input  logic                wack_valid,
  input  logic [SOURCE_W-1:0] wack_source,
  input  logic                wack_counter,

  output logic [SOURCES-1:0]  before_zero,
  output logic [SOURCES-1:0]  count_pending,
  output logic [SOURCES-1:0]  after_select,
  output logic                dep_idle
);

  localparam int COUNT_W   = 10;      // write lines held: staged ones and those in the partitions
  localparam int COUNTERS  = 2 * SOURCES;
  localparam int COUNTER_W = SOURCE_W + 1;

  logic [SOURCES-1:0]  after;
  logic [COUNT_W-1:0]  lines [COUNTERS];   // write lines not yet acknowledged, index {source, counter}
  logic [COUNTERS-1:0] zero;

  // EVENTS
  // A relaxed write counts into "after" while an ordered request of its source
  // waits. If that request is granted in this cycle, the swap turns the same
  // counter into "before", which is where this write must be.
  logic                 relaxed_count;
  logic                 relaxed_valid;   // relaxed write count, one cycle later
  logic [COUNTER_W-1:0] relaxed_target;
  logic [1:0]           relaxed_lines;
  logic                 ordered_count;
  logic [1:0]           desc_lines;
  logic [COUNTER_W-1:0] ordered_target;
  logic [COUNTER_W-1:0] acknowledge_target;

  assign dec_counter   = ordered_nonempty[dec_source] ? after[dec_source] : !after[dec_source];
  assign relaxed_count = dec_valid && !dec_ordered && dec_write;

  // An ordered write is counted when its descriptor arrives, into the counter
  // that was "after" when it was granted.
  assign ordered_count = desc_valid && desc_ordered && desc_write;
  assign desc_lines    = 2'(({2'b00, desc_line_dw} + {1'b0, desc_len_m1}) >> 5) + 2'd1;

  // The relaxed count lands one cycle after the decision. Only an ordered
  // request decoded later must see it, and that one is granted later still.
  always_ff @(posedge clk) begin
    if (rst)
      relaxed_valid <= 1'b0;
    else
      relaxed_valid <= relaxed_count;
  end

  always_ff @(posedge clk) begin
    if (relaxed_count) begin
      relaxed_target <= {dec_source, dec_counter};
      relaxed_lines  <= dec_lines;
    end
  end

  assign ordered_target     = {desc_source, desc_counter};
  assign acknowledge_target = {wack_source, wack_counter};

  // UPDATE UNITS
  // At most three counters change in a cycle, so three adders serve all 64.
  // Events on one counter merge into the unit of the first of them.
  logic                 relaxed_merged;  // relaxed count goes to the acknowledge unit
  logic                 ordered_merged_ack;
  logic                 ordered_merged_relaxed;
  logic [2:0]           unit_valid;
  logic [COUNTER_W-1:0] unit_target [3];
  logic [3:0]           unit_delta [3];  // -1 to +6
  logic [COUNT_W-1:0]   unit_lines [3];
  logic [2:0]           unit_zero;

  assign relaxed_merged         = wack_valid && relaxed_valid && relaxed_target == acknowledge_target;
  assign ordered_merged_ack     = wack_valid && ordered_count && ordered_target == acknowledge_target;
  assign ordered_merged_relaxed = relaxed_valid && !relaxed_merged && ordered_count &&
                                  ordered_target == relaxed_target;

  assign unit_valid[0]  = wack_valid;
  assign unit_target[0] = acknowledge_target;
  assign unit_delta[0]  = {2'b00, relaxed_merged ? relaxed_lines : 2'd0} +
                          {2'b00, ordered_merged_ack ? desc_lines : 2'd0} - 4'd1;

  assign unit_valid[1]  = relaxed_valid && !relaxed_merged;
  assign unit_target[1] = relaxed_target;
  assign unit_delta[1]  = {2'b00, relaxed_lines} + {2'b00, ordered_merged_relaxed ? desc_lines : 2'd0};

  assign unit_valid[2]  = ordered_count && !ordered_merged_ack && !ordered_merged_relaxed;
  assign unit_target[2] = ordered_target;
  assign unit_delta[2]  = {2'b00, desc_lines};

  logic [COUNTERS-1:0] unit_select [3];  // one-hot of each unit's counter

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [COUNT_W-1:0] current;

    assign unit_select[u] = {COUNTERS{unit_valid[u]}} & (COUNTERS'(1) << unit_target[u]);

    always_comb begin
      current = '0;
      for (int i = 0; i < COUNTERS; i++)
        current = current | ({COUNT_W{unit_select[u][i]}} & lines[i]);
    end

    assign unit_lines[u] = current + {{(COUNT_W-4){unit_delta[u][3]}}, unit_delta[u]};
    assign unit_zero[u]  = unit_lines[u] == '0;
  end

  // COUNTERS
  logic [COUNTERS-1:0] zero_next;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_comb begin
      if (unit_select[0][i])
        zero_next[i] = unit_zero[0];
      else if (unit_select[1][i])
        zero_next[i] = unit_zero[1];
      else if (unit_select[2][i])
        zero_next[i] = unit_zero[2];
      else
        zero_next[i] = zero[i];
    end

    always_ff @(posedge clk) begin
      if (rst)
        lines[i] <= '0;
      else if (unit_select[0][i])
        lines[i] <= unit_lines[0];
      else if (unit_select[1][i])
        lines[i] <= unit_lines[1];
      else if (unit_select[2][i])
        lines[i] <= unit_lines[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      zero <= '1;
    else
      zero <= zero_next;
  end

  // COUNTER SWAP
  logic [SOURCES-1:0] pending;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    always_ff @(posedge clk) begin
      if (rst) begin
        after[s]   <= 1'b0;
        pending[s] <= 1'b0;
      end else begin
        after[s]   <= after[s] ^ grant_ordered[s];
        pending[s] <= (grant_ordered[s] && ordered_head_write[s]) ||
                      (pending[s] && !(ordered_count && desc_source == s));
      end
    end

    assign before_zero[s] = after[s] ? zero[2*s] : zero[2*s+1];
  end

  assign after_select  = after;
  assign count_pending = pending;

  always_ff @(posedge clk) begin
    if (rst)
      dep_idle <= 1'b1;
    else
      dep_idle <= &zero && !(|pending) && !relaxed_valid;
  end

endmodule
