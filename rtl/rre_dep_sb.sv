// Per-source write line counters that hold back ordered requests.
module rre_dep_sb
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                flit_last,        // last data flit of the decoded write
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

  logic [SOURCES-1:0]  after;
  logic [COUNT_W-1:0]  lines [COUNTERS];   // write lines not yet acknowledged, index {source, counter}
  logic [COUNTERS-1:0] zero;

  // EVENTS
  // A relaxed write is counted when its last data flit is staged. Counted at
  // decode, a partly received write could turn into "before" for ordered writes
  // that hold the staging slots its remaining flits need.
  // It counts into "after" while an ordered request of its source waits. If that
  // request is granted in this cycle, the swap turns the same counter into
  // "before", which is where this write must be.
  logic                 relaxed_count;
  logic                 ordered_count;
  logic [1:0]           desc_lines;
  logic [SOURCES-1:0]   relaxed_index;     // counter a relaxed write of each source would take
  logic [SOURCES-1:0]   relaxed_source;    // one-hot
  logic [COUNTERS-1:0]  relaxed_select;    // one-hot of each event's counter
  logic [COUNTERS-1:0]  ordered_select;
  logic [COUNTERS-1:0]  acknowledge_select;

  assign relaxed_index  = ~ordered_nonempty ^ after;
  assign relaxed_source = SOURCES'(1) << dec_source;
  assign dec_counter    = relaxed_index[dec_source];
  assign relaxed_count  = flit_last && !dec_ordered && dec_write;

  // An ordered write is counted when its descriptor arrives, into the counter
  // that was "after" when it was granted.
  assign ordered_count = desc_valid && desc_ordered && desc_write;
  assign desc_lines    = 2'(({2'b00, desc_line_dw} + {1'b0, desc_len_m1}) >> 5) + 2'd1;

  // Counters are selected by one-hot vectors, so the relaxed write's counter
  // needs no lookup by source.
  for (genvar s = 0; s < SOURCES; s++) begin : g_relaxed
    assign relaxed_select[2*s]   = relaxed_count && relaxed_source[s] && !relaxed_index[s];
    assign relaxed_select[2*s+1] = relaxed_count && relaxed_source[s] && relaxed_index[s];
  end

  assign ordered_select     = {COUNTERS{ordered_count}} & (COUNTERS'(1) << {desc_source, desc_counter});
  assign acknowledge_select = {COUNTERS{wack_valid}} & (COUNTERS'(1) << {wack_source, wack_counter});

  // UPDATE UNITS
  // At most three counters change in a cycle, so three adders serve all 64.
  // Events on one counter merge into the delta of the first of their units, and
  // that unit alone writes the counter. The units are set up in the cycle of the
  // events and applied at the next edge. Only an ordered request decoded after a
  // relaxed write's last flit must see its count, and that one is granted later
  // still. Acknowledges are held back by a cycle, which only lengthens a wait.
  logic                 relaxed_merged;  // relaxed count goes to the acknowledge unit
  logic                 ordered_merged_ack;
  logic                 ordered_merged_relaxed;
  logic [COUNTERS-1:0]  unit_next [3];
  logic [3:0]           unit_delta [3];  // -1 to +6

  assign relaxed_merged         = |(relaxed_select & acknowledge_select);
  assign ordered_merged_ack     = |(ordered_select & acknowledge_select);
  assign ordered_merged_relaxed = !relaxed_merged && |(ordered_select & relaxed_select);

  assign unit_next[0]  = acknowledge_select;
  assign unit_delta[0] = {2'b00, relaxed_merged ? dec_lines : 2'd0} +
                         {2'b00, ordered_merged_ack ? desc_lines : 2'd0} - 4'd1;

  assign unit_next[1]  = relaxed_select;
  assign unit_delta[1] = {2'b00, dec_lines} + {2'b00, ordered_merged_relaxed ? desc_lines : 2'd0};

  assign unit_next[2]  = ordered_select;
  assign unit_delta[2] = {2'b00, desc_lines};

  logic [COUNTERS-1:0]  unit_select [3];  // registered
  logic [3:0]           unit_step [3];
  logic                 ordered_landing;  // an ordered write count is in the units
  logic [SOURCE_W-1:0]  ordered_source;
  logic [COUNT_W-1:0]   unit_lines [3];
  logic                 acknowledge_zero; // unit 0 leaves its counter at zero

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int u = 0; u < 3; u++)
        unit_select[u] <= '0;
      ordered_landing <= 1'b0;
    end else begin
      for (int u = 0; u < 3; u++)
        unit_select[u] <= unit_next[u];
      ordered_landing <= ordered_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++)
      unit_step[u] <= unit_delta[u];
    ordered_source <= desc_source;
  end

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [COUNT_W-1:0] current;

    always_comb begin
      current = '0;
      for (int i = 0; i < COUNTERS; i++)
        current = current | ({COUNT_W{unit_select[u][i]}} & lines[i]);
    end

    assign unit_lines[u] = current + {{(COUNT_W-4){unit_step[u][3]}}, unit_step[u]};

    // Units 1 and 2 only add, and no counter wraps, so they never reach zero.
    // Unit 0 reaches it when one line goes and none comes.
    if (u == 0) begin : g_zero
      assign acknowledge_zero = unit_step[u] == 4'hf && current == COUNT_W'(1);
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] zero_next;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_comb begin
      if (unit_select[0][i])
        zero_next[i] = acknowledge_zero;
      else if (unit_select[1][i] || unit_select[2][i])
        zero_next[i] = 1'b0;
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
                      (pending[s] && !(ordered_landing && ordered_source == s));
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
      dep_idle <= &zero && !(|pending) && !(|unit_select[1]);
  end

endmodule
