// Merge of the partitions' line packets onto the transmit link.
module rre_rsp_merge
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [PARTS-1:0]        lrsp_valid,
  input  logic [PARTS*HDR_W-1:0]  lrsp_hdr,
  input  logic [PARTS*FLIT_W-1:0] lrsp_data,
  output logic [PARTS-1:0]        lrsp_credit,

  input  logic                    rx_ready,
  input  logic                    tx_credit,
  output logic                    tx_valid,
  output logic [FLIT_W-1:0]       tx_flit,
  output logic [HDR_W-1:0]        tx_hdr,

  output logic                    wack_valid,
  output logic [SOURCE_W-1:0]     wack_source,
  output logic                    wack_counter,
  output logic                    line_done,
  output logic                    idle
);

  localparam int BEAT_W      = HDR_W + FLIT_W;
  localparam int SLOT_W      = $clog2(LRSP_CREDITS);
  localparam int COUNT_W     = $clog2(LRSP_CREDITS + 1);
  localparam int TX_CREDIT_W = 10;          // the link may hold up to 1,023 tx credits
  localparam int READ_BEATS  = 4;

  logic [PARTS-1:0]    pop;
  logic [PARTS-1:0]    head_valid;
  logic [PARTS-1:0]    head_write;
  logic [PARTS-1:0]    head_counter;
  logic [SOURCE_W-1:0] head_source [PARTS];
  logic [PARTS-1:0]    chosen;         // partition whose head goes to the merge register
  logic [BEAT_W-1:0]   chosen_beat [PARTS];
  logic [PARTS-1:0]    part_idle;

  // INPUT REGISTER AND BUFFER PER PARTITION
  for (genvar p = 0; p < PARTS; p++) begin : g_input
    logic                    in_valid;
    logic [BEAT_W-1:0]       in_beat;
    logic [BEAT_W-1:0]       buffer [LRSP_CREDITS];
    logic [SLOT_W-1:0]       write_slot;
    logic [LRSP_CREDITS-1:0] read_slot;      // one-hot
    logic [COUNT_W-1:0]      count;          // beats held in the buffer
    logic                    empty;
    logic [LRSP_CREDITS-1:0] take;
    line_hdr_t               entry_hdr;

    always_ff @(posedge clk) begin
      if (rst)
        in_valid <= 1'b0;
      else
        in_valid <= lrsp_valid[p];
    end

    always_ff @(posedge clk) begin
      if (lrsp_valid[p])
        in_beat <= {lrsp_hdr[p*HDR_W +: HDR_W], lrsp_data[p*FLIT_W +: FLIT_W]};
    end

    // Every beat is written, also one that bypasses an empty buffer, so the two
    // slot pointers stay equal whenever the buffer is empty.
    always_ff @(posedge clk) begin
      if (in_valid)
        buffer[write_slot] <= in_beat;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot <= '0;
        read_slot  <= LRSP_CREDITS'(1);
        count      <= '0;
      end else begin
        if (in_valid)
          write_slot <= write_slot + 1'b1;
        if (pop[p])
          read_slot <= {read_slot[LRSP_CREDITS-2:0], read_slot[LRSP_CREDITS-1]};
        count <= count + COUNT_W'(in_valid) - COUNT_W'(pop[p]);
      end
    end

    assign empty         = count == '0;
    assign take          = empty ? '0 : read_slot;
    assign head_valid[p] = in_valid | !empty;
    assign part_idle[p]  = !in_valid && empty;

    // Head fields for arbitration
    always_comb begin
      entry_hdr = empty ? in_beat[BEAT_W-1 -: HDR_W] : '0;
      for (int slot = 0; slot < LRSP_CREDITS; slot++) begin
        if (take[slot])
          entry_hdr = entry_hdr | buffer[slot][BEAT_W-1 -: HDR_W];
      end
    end

    assign head_write[p]   = entry_hdr.opcode == OP_WRITE;
    assign head_source[p]  = entry_hdr.source;
    assign head_counter[p] = entry_hdr.counter;

    // The read is an AND-OR over one-hot selects, zero unless this partition is
    // chosen, so the four heads can simply be ORed into the merge register.
    always_comb begin
      chosen_beat[p] = {BEAT_W{chosen[p] && empty}} & in_beat;
      for (int slot = 0; slot < LRSP_CREDITS; slot++)
        chosen_beat[p] = chosen_beat[p] | ({BEAT_W{chosen[p] && take[slot]}} & buffer[slot]);
    end
  end

  // TRANSMIT CREDITS
  logic                   tx_credit_in;
  logic                   link_up;
  logic [TX_CREDIT_W-1:0] credits;       // held and not yet reserved by a packet
  logic [TX_CREDIT_W-1:0] credits_in;
  logic                   start;
  logic [1:0]             winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_credit_in <= 1'b0;
      link_up      <= 1'b0;
    end else begin
      tx_credit_in <= tx_credit;
      link_up      <= rx_ready;
    end
  end

  // A packet reserves all of its credits when it starts. Credits are forgotten
  // while rx_ready is low, because the link restarts its credit loop then.
  assign credits_in = credits + TX_CREDIT_W'(tx_credit_in);

  always_ff @(posedge clk) begin
    if (rst || !link_up)
      credits <= '0;
    else if (!start)
      credits <= credits_in;
    else if (head_write[winner])
      credits <= credits_in - TX_CREDIT_W'(1);
    else
      credits <= credits_in - TX_CREDIT_W'(READ_BEATS);
  end

  // PACKET ARBITRATION
  logic       in_packet;        // beats of a read packet still to come
  logic [1:0] owner;
  logic [1:0] beats_left;
  logic [1:0] last_winner;
  logic       credit_ok;

  // Round robin over the heads, starting after the last winner. Credits gate the
  // start but not the choice, so a read is never passed by a stream of writes.
  always_comb begin
    winner = last_winner;
    for (int step = PARTS; step >= 1; step--) begin
      if (head_valid[2'(last_winner + step)])
        winner = 2'(last_winner + step);
    end
  end

  assign credit_ok = head_write[winner] ? credits != '0 : credits >= TX_CREDIT_W'(READ_BEATS);
  assign start     = !in_packet && head_valid[winner] && credit_ok;

  // The data path follows the choice alone, and credits only decide the pop, to
  // keep the credit check off the wide select. The beats of a packet arrive in
  // consecutive cycles, so the owner's head is always there inside a packet.
  always_comb begin
    chosen = '0;
    chosen[in_packet ? owner : winner] = 1'b1;
    pop = '0;
    if (in_packet)
      pop[owner] = 1'b1;
    else if (start)
      pop[winner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet   <= 1'b0;
      owner       <= '0;
      beats_left  <= '0;
      last_winner <= '0;
    end else if (in_packet) begin
      beats_left <= beats_left - 1'b1;
      if (beats_left == 2'd1)
        in_packet <= 1'b0;
    end else if (start) begin
      last_winner <= winner;
      owner       <= winner;
      if (!head_write[winner]) begin
        in_packet  <= 1'b1;
        beats_left <= 2'(READ_BEATS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lrsp_credit <= '0;
    else
      lrsp_credit <= pop;
  end

  // MERGE REGISTER
  logic              merge_valid;
  line_hdr_t         merge_hdr;
  logic [FLIT_W-1:0] merge_data;
  logic [BEAT_W-1:0] merge_next;

  always_comb begin
    merge_next = '0;
    for (int p = 0; p < PARTS; p++)
      merge_next = merge_next | chosen_beat[p];
  end

  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= |pop;
  end

  always_ff @(posedge clk) begin
    if (|(chosen & head_valid))
      {merge_hdr, merge_data} <= merge_next;
  end

  // WRITE ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst)
      wack_valid <= 1'b0;
    else
      wack_valid <= start && head_write[winner];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wack_source  <= head_source[winner];
      wack_counter <= head_counter[winner];
    end
  end

  // TRANSMIT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid  <= 1'b0;
      line_done <= 1'b0;
    end else begin
      tx_valid  <= merge_valid;
      line_done <= merge_valid && merge_hdr.sop;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      tx_hdr  <= merge_hdr;
      tx_flit <= merge_data;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= &part_idle && !in_packet && !merge_valid && !tx_valid;
  end

endmodule
