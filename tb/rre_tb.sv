`timescale 1ns / 1ps

module rre_tb;
  import rre_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CREDIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_ECC_CORR = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h014;
  localparam logic [11:0] REG_MEM_ERR = 12'h018;
  localparam logic [11:0] REG_STALE_DROP = 12'h01c;
  localparam logic [11:0] REG_LINES_DONE = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5252_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0040;
  localparam logic [31:0] CREDIT_RESET = {17'd0, 7'(rre_pkg::PART_LINES), 8'd64};

  // CLOCKS AND RESETS
  real  period_ns = 0.909;
  real  clock_ns = 0.909;            // 10 ns in shift mode
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  int   cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_ns = period_ns;
    forever begin
      high_ns = $floor(clock_ns * 500.0 + 0.5) / 1000.0;
      #(clock_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // APB runs at 10 ns with a phase unrelated to clk.
  initial begin
    #3.217;
    forever begin
      #5.0 apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;
  logic         rx_valid;
  logic [255:0] rx_flit;
  logic         rx_credit;
  logic         rx_ready;
  logic         tx_valid;
  logic [255:0] tx_flit;
  logic [31:0]  tx_hdr;
  logic         tx_credit;
  logic [3:0]   mem_req_valid;
  logic [3:0][319:0] mem_req_data;
  logic [3:0]   mem_req_credit;
  logic [3:0]   mem_rsp_valid;
  logic [3:0][319:0] mem_rsp_data;
  logic [3:0]   mem_ready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  rre_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .rx_valid        (rx_valid),
    .rx_flit         (rx_flit),
    .rx_credit       (rx_credit),
    .rx_ready        (rx_ready),
    .tx_valid        (tx_valid),
    .tx_flit         (tx_flit),
    .tx_hdr          (tx_hdr),
    .tx_credit       (tx_credit),
    .mem0_req_valid  (mem_req_valid[0]),
    .mem0_req_data   (mem_req_data[0]),
    .mem0_req_credit (mem_req_credit[0]),
    .mem0_rsp_valid  (mem_rsp_valid[0]),
    .mem0_rsp_data   (mem_rsp_data[0]),
    .mem0_ready      (mem_ready[0]),
    .mem1_req_valid  (mem_req_valid[1]),
    .mem1_req_data   (mem_req_data[1]),
    .mem1_req_credit (mem_req_credit[1]),
    .mem1_rsp_valid  (mem_rsp_valid[1]),
    .mem1_rsp_data   (mem_rsp_data[1]),
    .mem1_ready      (mem_ready[1]),
    .mem2_req_valid  (mem_req_valid[2]),
    .mem2_req_data   (mem_req_data[2]),
    .mem2_req_credit (mem_req_credit[2]),
    .mem2_rsp_valid  (mem_rsp_valid[2]),
    .mem2_rsp_data   (mem_rsp_data[2]),
    .mem2_ready      (mem_ready[2]),
    .mem3_req_valid  (mem_req_valid[3]),
    .mem3_req_data   (mem_req_data[3]),
    .mem3_req_credit (mem_req_credit[3]),
    .mem3_rsp_valid  (mem_rsp_valid[3]),
    .mem3_rsp_data   (mem_rsp_data[3]),
    .mem3_ready      (mem_ready[3])
  );

  // BENCH MODELS
  logic [1:0] cfg_hash_mode = 2'd0;
  logic [1:0] cfg_order_mode = 2'd0;
  logic [1:0] cfg_fixed_part = 2'd0;
  logic       cfg_ecc_enable = 1'b1;
  logic [7:0] cfg_rx_limit = 8'd64;
  logic [6:0] cfg_line_limit = 7'(rre_pkg::PART_LINES);

  rre_tb_link u_link (
    .clk           (clk),
    .cycle         (cycle),
    .rx_valid      (rx_valid),
    .rx_flit       (rx_flit),
    .rx_credit     (rx_credit),
    .rx_ready      (rx_ready),
    .tx_valid      (tx_valid),
    .tx_credit     (tx_credit),
    .outputs_known (u_sb.outputs_known)
  );

  rre_tb_mem u_mem (
    .clk           (clk),
    .cycle         (cycle),
    .req_valid     (mem_req_valid),
    .req_data      (mem_req_data),
    .req_credit    (mem_req_credit),
    .rsp_valid     (mem_rsp_valid),
    .rsp_data      (mem_rsp_data),
    .ready         (mem_ready),
    .outputs_known (u_sb.outputs_known)
  );

  rre_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  rre_tb_scoreboard u_sb (
    .clk            (clk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .rx_valid       (rx_valid),
    .rx_flit        (rx_flit),
    .rx_credit      (rx_credit),
    .rx_ready       (rx_ready),
    .tx_valid       (tx_valid),
    .tx_flit        (tx_flit),
    .tx_hdr         (tx_hdr),
    .tx_credit      (tx_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_ready      (mem_ready),
    .cfg_hash_mode  (cfg_hash_mode),
    .cfg_order_mode (cfg_order_mode),
    .cfg_fixed_part (cfg_fixed_part),
    .cfg_ecc_enable (cfg_ecc_enable),
    .cfg_rx_limit   (cfg_rx_limit),
    .cfg_line_limit (cfg_line_limit)
  );

  // REQUESTS
  int next_tag[32];
  int last_tag = 0;

  function automatic void send(bit write, bit ordered, int source, longint unsigned address, int dwords,
                               int pause = 0, int data_pause = 0);
    longint unsigned last_byte;
    if (!write) begin
      if (!u_sb.read_lines_free(address, dwords))
        fail($sformatf("bench sent a read of 0x%010h while another read of its line was in flight", address));
      u_sb.hold_read_lines(address, dwords);
    end
    last_tag = next_tag[source];
    next_tag[source] = (next_tag[source] + 1) % 1024;
    u_sb.forget(tag_key(source, last_tag));
    last_byte = (address + longint'(dwords * 4) - 1) & 64'hff_ffff_ffff;
    u_link.push_request(request_header(write, ordered, source, last_tag, address, dwords),
                        write ? int'(((last_byte >> 5) - (address >> 5)) & 64'h7_ffff_ffff) + 1 : 0, pause,
                        data_pause);
  endfunction

  function automatic int tag_key(int source, int tag);
    return source * 1024 + tag;
  endfunction

  // Byte address of line `line` in a region, placed in partition `part` under the XOR fold.
  function automatic longint unsigned fold_line(longint unsigned region, int line, int part);
    longint unsigned address;
    int              home;
    address = (region + longint'(line) * 4) << 7;
    home = line_partition(33'(address >> 7), 2'd0, 2'd0);
    return address + (longint'(home ^ part) << 7);
  endfunction

  function automatic longint unsigned random_address(longint unsigned region, int lines);
    return (region << 7) + longint'(random_range(0, lines * 32 - 1)) * 4;
  endfunction

  function automatic longint unsigned free_read_address(longint unsigned region, int lines, int dwords);
    longint unsigned address;
    for (int attempt = 0; attempt < 100; attempt++) begin
      address = random_address(region, lines);
      if (u_sb.read_lines_free(address, dwords))
        return address;
    end
    fail("bench found no line free for a read");
    return address;
  endfunction

  // A read whose line already has a read in flight becomes a write, which the memory port
  // can tell apart by its data.
  function automatic void send_random(int sources, longint unsigned region, int lines, int write_percent,
                                      int ordered_percent, int max_dwords, int pause_percent);
    longint unsigned address;
    int              dwords;
    int              source;
    int              pause;
    bit              write;
    write = chance(write_percent);
    for (int attempt = 0; attempt < 8; attempt++) begin
      address = random_address(region, lines);
      dwords = random_range(1, max_dwords);
      if (chance(30))
        dwords = max_dwords;
      if (chance(20))
        address = address & ~longint'(127);
      if (write || u_sb.read_lines_free(address, dwords))
        break;
    end
    if (!u_sb.read_lines_free(address, dwords))
      write = 1;
    source = random_range(0, sources - 1);
    pause = chance(pause_percent) ? random_range(1, 20) : 0;
    send(write, chance(ordered_percent), source, address, dwords, pause,
         chance(pause_percent) ? random_range(1, 30) : 0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A flit that the link has just driven is in neither count for a cycle, so idle must hold
  // for several edges in a row.
  task automatic wait_idle(int limit);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      if (u_link.pending() > 0 || u_sb.outstanding > 0 || u_sb.rx_data_request >= 0)
        quiet = 0;
      else
        quiet++;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d requests outstanding, %0d flits queued)",
                       limit, u_sb.outstanding, u_link.pending()));
        u_sb.report_outstanding(8);
        return;
      end
    end
    wait_cycles(2);
  endtask

  // REGISTER ACCESS
  // ID and unlisted addresses answer at once, the others within six wait states.
  function automatic int wait_limit(logic [11:0] address);
    return (address == REG_ID || address > REG_LINES_DONE || address[1:0] != 0) ? 0 : 6;
  endfunction

  function automatic void post_expect(logic [11:0] address, logic [31:0] expected);
    u_apb.post(0, address, expected, 32'hffff_ffff, 0, wait_limit(address), 0);
  endfunction

  function automatic void post_write(logic [11:0] address, logic [31:0] value);
    u_apb.post(1, address, value, '0, 0, wait_limit(address), 0);
  endfunction

  task automatic apb_sync();
    wait (u_apb.finished == u_apb.posted);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    post_expect(address, expected);
    apb_sync();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    post_write(address, value);
    apb_sync();
  endtask

  task automatic set_ctrl(int hash_mode, int order_mode, int fixed_part, bit ecc_enable);
    reg_write(REG_CTRL, {25'd0, ecc_enable, 2'(fixed_part), 2'(order_mode), 2'(hash_mode)});
    cfg_hash_mode = 2'(hash_mode);
    cfg_order_mode = 2'(order_mode);
    cfg_fixed_part = 2'(fixed_part);
    cfg_ecc_enable = ecc_enable;
  endtask

  // The block takes a new limit before the write completes, so the bench holds the larger
  // of the two limits meanwhile.
  task automatic set_credit(int rx_limit, int line_limit);
    if (rx_limit > int'(cfg_rx_limit))
      cfg_rx_limit = 8'(rx_limit);
    if (line_limit > int'(cfg_line_limit))
      cfg_line_limit = 7'(line_limit);
    reg_write(REG_CREDIT, {17'd0, 7'(line_limit), 8'(rx_limit)});
    cfg_rx_limit = 8'(rx_limit);
    cfg_line_limit = 7'(line_limit);
  endtask

  function automatic void default_shadow();
    cfg_hash_mode = 2'd0;
    cfg_order_mode = 2'd0;
    cfg_fixed_part = 2'd0;
    cfg_ecc_enable = 1'b1;
    cfg_rx_limit = 8'd64;
    cfg_line_limit = 7'(rre_pkg::PART_LINES);
  endfunction

  // Counters must match the scoreboard, then read zero after a write clears them.
  task automatic check_counters(bit clear);
    post_expect(REG_ECC_CORR, u_sb.corrected);
    post_expect(REG_ECC_UNCORR, u_sb.uncorrectable);
    post_expect(REG_MEM_ERR, u_sb.memory_errors);
    post_expect(REG_STALE_DROP, u_sb.stale_responses);
    post_expect(REG_LINES_DONE, u_sb.lines_done);
    if (clear) begin
      for (logic [11:0] address = REG_ECC_CORR; address <= REG_LINES_DONE; address += 4)
        post_write(address, random32());
      for (logic [11:0] address = REG_ECC_CORR; address <= REG_LINES_DONE; address += 4)
        post_expect(address, 0);
      u_sb.corrected = 0;
      u_sb.uncorrectable = 0;
      u_sb.memory_errors = 0;
      u_sb.stale_responses = 0;
      u_sb.lines_done = 0;
    end
    apb_sync();
  endtask

  // While idle the block grants credits up to its limit.
  task automatic check_rx_credits_full();
    int expected;
    expected = cfg_rx_limit == 0 ? 1 : int'(cfg_rx_limit);
    wait_cycles(expected + 40);
    if (u_sb.rx_outstanding != expected)
      fail($sformatf("idle block holds %0d rx credits out, expected %0d", u_sb.rx_outstanding, expected));
  endtask

  // RESETS
  int reset_release_cycle = 0;

  // The pin changes at a fraction `phase` of the period after an edge.
  task automatic core_reset(int hold_cycles, real phase = 0.37);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    default_shadow();
    wait_cycles(hold_cycles);
    #(period_ns * (1.0 - phase) * 0.8);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // The pin falls and rises between two edges, low for `width` of the period from `phase`.
  task automatic core_pulse(real phase, real width);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    default_shadow();
    #(period_ns * width);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // Requests that the link has not started are taken back, with their read reservations.
  function automatic void take_back_queued();
    logic [255:0] header;
    for (int k = u_link.messages.size() - 1; k >= (u_link.flit_index > 0 ? 1 : 0); k--) begin
      header = u_link.messages[k].header;
      if (!header[0])
        u_sb.release_read_lines(longint'(header[54:17]) << 2, int'(header[60:55]) + 1);
      u_link.messages.delete(k);
    end
  endfunction

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!rx_ready || mem_ready != 4'hf) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("rx_ready and memN_ready did not rise after reset");
        return;
      end
    end
  endtask

  // TESTS
  `include "rre_tb_tests.svh"

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  int    cycle_limit = 200000;
  bit    test_go = 0;
  bit    test_done = 0;

  // Each test runs from its own process, which keeps every generated coroutine small.
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "order") begin
      test_order();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "pool") begin
      test_pool();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "starve") begin
      test_starve();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mixed") begin
      test_mixed();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ecc") begin
      test_ecc();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "apb") begin
      test_apb();
      test_done = 1;
    end
  end

  initial begin
    #(1ms);
    fail("watchdog: run exceeded 1 ms of simulated time");
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    if (error_count >= 20) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $finish;
    end
  end

  initial begin
    for (int s = 0; s < 32; s++)
      next_tag[s] = 0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    init_ecc();
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "latency", "order", "pool", "starve", "mixed", "reset_core", "reset_apb",
                            "ecc", "apb"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    setup_models();

    // POWER-ON RESET OF BOTH DOMAINS
    // The resets fall once before the first clock edge, because a level that is low from
    // time 0 gives the synchronizers no edge to assert on.
    // The design's assertions stay off until the reset has held for about twenty edges: from
    // random start states the reset synchronizers' unreset stages and the reset registers behind
    // them can raise a partition's reset for an edge and drop it again, which arms the checks on
    // a design that has not been reset.
    $assertoff;
    #0.1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(20.1);
    $asserton;
    apb_presetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_ready(100);

    test_go = 1;
    wait (test_done);
    wait_idle(20000);
    if (u_sb.outstanding != 0)
      fail("requests still outstanding at the end of the run");
    if (u_sb.unclaimed() != 0)
      fail($sformatf("%0d memory lines never left on tx", u_sb.unclaimed()));
    $display("run ended at cycle %0d", cycle);
    if (error_count > 0)
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
