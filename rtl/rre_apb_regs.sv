// APB slave with the configuration and status registers in the core clock domain.
module rre_apb_regs
  import rre_pkg::*;
(
  input  logic             apb_pclk,
  input  logic             apb_rst,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             clk,
  input  logic             rst,
  output logic [1:0]       cfg_hash_mode,
  output logic [1:0]       cfg_order_mode,
  output logic [1:0]       cfg_fixed_part,
  output logic [7:0]       cfg_rx_limit,
  output logic [6:0]       cfg_line_limit,
  output logic             cfg_ecc_enable,

  input  logic [PARTS-1:0] stat_ecc_corrected,
  input  logic [PARTS-1:0] stat_ecc_uncorrectable,
  input  logic [PARTS-1:0] stat_mem_error,
  input  logic [PARTS-1:0] stat_stale_drop,
  input  logic             line_done,
  input  logic             reqpath_idle,
  input  logic             merge_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5252_0001;

  // Register index, address bits [5:2]
  localparam logic [3:0] REG_CTRL       = 4'd1;
  localparam logic [3:0] REG_CREDIT     = 4'd2;
  localparam logic [3:0] REG_STATUS     = 4'd3;
  localparam logic [3:0] REG_COUNTER_LO = 4'd4;
  localparam logic [3:0] REG_COUNTER_HI = 4'd8;

  localparam int COUNTERS    = 5;   // ECC_CORR, ECC_UNCORR, MEM_ERR, STALE_DROP, LINES_DONE
  localparam int IDLE_CYCLES = 16;

  logic        request;
  logic        acknowledge;
  logic [3:0]  hold_index;
  logic        hold_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hold_wdata;            // fields above bit 14 are unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  // APB SIDE
  logic acknowledge_seen;
  logic waiting;
  logic ready;
  logic slverr;
  logic launch;
  logic id_hit;
  logic core_hit;

  // Neither handshake synchronizer is reset, so that each side always sees the
  // other's true level after a reset of its own domain.
  rre_sync u_ack_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign id_hit   = apb_paddr == 12'h000;
  assign core_hit = apb_paddr[11:6] == '0 && apb_paddr[1:0] == '0 &&
                    apb_paddr[5:2] >= REG_CTRL && apb_paddr[5:2] <= REG_COUNTER_HI;
  assign launch   = apb_psel && !ready && !waiting && core_hit &&
                    !request && !acknowledge_seen;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      request    <= 1'b0;
      waiting    <= 1'b0;
      ready      <= 1'b0;
      slverr     <= 1'b0;
      apb_prdata <= '0;
    end else if (ready) begin
      ready  <= !apb_penable;
      slverr <= slverr && !apb_penable;
    end else if (waiting) begin
      if (acknowledge_seen) begin
        request    <= 1'b0;
        waiting    <= 1'b0;
        ready      <= 1'b1;
        apb_prdata <= hold_write ? '0 : read_data;
      end
    end else if (apb_psel && !core_hit) begin
      ready      <= 1'b1;
      slverr     <= !id_hit;
      apb_prdata <= (id_hit && !apb_pwrite) ? ID_VALUE : '0;
    end else if (launch) begin
      request <= 1'b1;
      waiting <= 1'b1;
    end
  end

  // The domain's reset takes hold two edges after the pin falls, and an acknowledge may arrive at
  // either of them. The response is held off from the cycle the reset asserts, so that no access
  // completes with the result of one that the reset abandoned.
  assign apb_pready  = ready && !apb_rst;
  assign apb_pslverr = slverr && !apb_rst;

  // The held access is not reset. An access abandoned by an APB reset is then
  // either served whole or not at all.
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      hold_index <= apb_paddr[5:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // CORE SIDE HANDSHAKE
  logic request_seen;
  logic serve;
  logic update;

  rre_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  assign serve = !rst && request_seen && !acknowledge;

  // A write is taken without the reset term, since every register it changes
  // has its reset first. This keeps the reset net off their data path.
  assign update = request_seen && !acknowledge && hold_write;

  // In reset the acknowledge may fall but never rise. Held high through a core
  // reset, it keeps a served access from being served again. A request that
  // arrives during the reset is served after it.
  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= acknowledge && request_seen;
    else
      acknowledge <= request_seen;
  end

  // CONFIGURATION
  logic [1:0] hash_mode;
  logic [1:0] order_mode;
  logic [1:0] fixed_part;
  logic       ecc_enable;
  logic [7:0] rx_limit;
  logic [6:0] line_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_mode  <= '0;
      order_mode <= '0;
      fixed_part <= '0;
      ecc_enable <= 1'b1;
      rx_limit   <= 8'(RX_CREDITS_DEFAULT);
      line_limit <= 7'(PART_LINES);
    end else if (update) begin
      if (hold_index == REG_CTRL) begin
        hash_mode  <= hold_wdata[1:0];
        order_mode <= hold_wdata[3:2];
        fixed_part <= hold_wdata[5:4];
        ecc_enable <= hold_wdata[6];
      end
      if (hold_index == REG_CREDIT) begin
        rx_limit   <= hold_wdata[7:0];
        line_limit <= hold_wdata[14:8];
      end
    end
  end

  // Outputs carry the value each field acts as
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hash_mode  <= '0;
      cfg_order_mode <= '0;
      cfg_fixed_part <= '0;
      cfg_ecc_enable <= 1'b1;
      cfg_rx_limit   <= 8'(RX_CREDITS_DEFAULT);
      cfg_line_limit <= 7'(PART_LINES);
    end else begin
      cfg_hash_mode  <= (hash_mode == 2'd3) ? 2'd0 : hash_mode;
      cfg_order_mode <= (order_mode == 2'd3) ? 2'd0 : order_mode;
      cfg_fixed_part <= fixed_part;
      cfg_ecc_enable <= ecc_enable;
      cfg_rx_limit   <= (rx_limit == '0) ? 8'd1 : rx_limit;
      if (line_limit == '0)
        cfg_line_limit <= 7'd1;
      else if (line_limit > 7'(PART_LINES))
        cfg_line_limit <= 7'(PART_LINES);
      else
        cfg_line_limit <= line_limit;
    end
  end

  // STATUS
  logic       idle_now;
  logic [4:0] idle_count;

  // A line read out of a partition has freed its slot before its first beat
  // reaches the merge, so idle must hold for a while before it is reported.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_now   <= 1'b0;
      idle_count <= '0;
    end else begin
      idle_now <= reqpath_idle && merge_idle;
      if (!idle_now)
        idle_count <= '0;
      else if (idle_count != 5'(IDLE_CYCLES))
        idle_count <= idle_count + 1'b1;
    end
  end

  // EVENT COUNTERS
  // The counters take the reset one cycle late from a register of their own, so
  // the domain's reset tree ends at one flop here. A read is served only after
  // the reset and finds them at zero either way.
  logic              counter_rst;
  logic [PARTS-1:0]  events [COUNTERS-1];
  logic              line_event;
  logic [2:0]        increment [COUNTERS];
  logic [31:0]       counter [COUNTERS];

  function automatic logic [2:0] count_ones(logic [PARTS-1:0] bits);
    logic [2:0] total = '0;
    for (int i = 0; i < PARTS; i++)
      total = total + 3'(bits[i]);
    return total;
  endfunction

  // The low three bits take the events, and the middle and high parts see only
  // an increment, split so that no carry chain runs the full width.
  function automatic logic [31:0] count_step(logic [31:0] value, logic [2:0] amount,
                                             logic middle_full);
    logic [3:0]  low;
    logic [14:0] middle;
    logic [13:0] high;
    low    = {1'b0, value[2:0]} + {1'b0, amount};
    middle = value[17:3];
    high   = value[31:18];
    if (!low[3])
      return {high, middle, low[2:0]};
    else if (middle_full && &high)
      return '1;
    else if (middle_full)
      return {high + 14'd1, 15'd0, low[2:0]};
    else
      return {high, middle + 15'd1, low[2:0]};
  endfunction

  always_ff @(posedge clk) begin
    counter_rst <= rst;
  end

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      for (int i = 0; i < COUNTERS - 1; i++)
        events[i] <= '0;
      line_event <= 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        increment[i] <= '0;
    end else begin
      events[0]  <= stat_ecc_corrected;
      events[1]  <= stat_ecc_uncorrectable;
      events[2]  <= stat_mem_error;
      events[3]  <= stat_stale_drop;
      line_event <= line_done;
      for (int i = 0; i < COUNTERS - 1; i++)
        increment[i] <= count_ones(events[i]);
      increment[COUNTERS-1] <= 3'(line_event);
    end
  end

  // A clear keeps the events of its own cycle.
  // middle_full lags the counter by one cycle. That is safe because the low bits
  // never carry in two cycles running, except just after a clear, which clears it.
  logic [COUNTERS-1:0] middle_full;
  logic [COUNTERS-1:0] clear;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      clear[i] = update && hold_index == REG_COUNTER_LO + 4'(i);
  end

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      middle_full <= '0;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        middle_full[i] <= !clear[i] && &counter[i][17:3];
        if (clear[i])
          counter[i] <= 32'(increment[i]);
        else
          counter[i] <= count_step(counter[i], increment[i], middle_full[i]);
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (serve && !hold_write) begin
      case (hold_index)
        REG_CTRL:   read_data <= {25'd0, ecc_enable, fixed_part, order_mode, hash_mode};
        REG_CREDIT: read_data <= {17'd0, line_limit, rx_limit};
        // A read is served only with the core out of reset, so STATUS[0] reads 1.
        REG_STATUS: read_data <= {30'd0, idle_count == 5'(IDLE_CYCLES), 1'b1};
        default:    read_data <= counter[3'(hold_index - REG_COUNTER_LO)];
      endcase
    end
  end

endmodule
