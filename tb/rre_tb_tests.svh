  // MODEL SETTINGS BEFORE THE FIRST RESET
  // Initial credits are given when the ready levels rise, so they are set here.
  function automatic void setup_models();
    if (test_name == "starve") begin
      u_mem.set_initial_credits(2);
      u_link.tx_initial_credits = 5;
    end
  endfunction

  // HELPERS FOR TESTS
  task automatic wait_done(int source, int tag, int limit);
    int start;
    start = cycle;
    while (!u_sb.done_cycle_of.exists(tag_key(source, tag))) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("source %0d tag %0d not answered within %0d cycles", source, tag, limit));
        return;
      end
    end
  endtask

  function automatic int issue_latency(int source, int tag);
    if (!u_sb.issue_latency_of.exists(tag_key(source, tag)))
      return -1;
    return u_sb.issue_latency_of[tag_key(source, tag)];
  endfunction

  function automatic int issue_cycle_of_tag(int source, int tag);
    if (!u_sb.issue_cycle_of.exists(tag_key(source, tag)))
      return -1;
    return u_sb.issue_cycle_of[tag_key(source, tag)];
  endfunction

  function automatic bit issued(int source, int tag);
    return u_sb.issue_cycle_of.exists(tag_key(source, tag));
  endfunction

  function automatic int completed(int first_source, int last_source);
    int total;
    total = 0;
    for (int s = first_source; s <= last_source; s++)
      total += u_sb.done_per_source[s];
    return total;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    real cycles_per_line;
    int  count;

    u_mem.set_latency(60, 250);
    u_mem.set_credit_return(1, 3);
    u_link.tx_return_min = 1;
    u_link.tx_return_max = 4;
    u_sb.record_sop = 1;

    for (int i = 0; i < 1200; i++)
      send(0, 0, i % 8, (64'h10_0000 + longint'(i)) << 7, 32);
    wait_idle(20000);

    count = u_sb.read_sop_cycles.size();
    if (count < 1200) begin
      fail($sformatf("workload saw %0d read lines, expected 1200", count));
      return;
    end
    cycles_per_line = real'(u_sb.read_sop_cycles[1100] - u_sb.read_sop_cycles[100]) / 1000.0;
    $display("FIGURE read_line_cycles %.2f", cycles_per_line);
    if (cycles_per_line > 4.0)
      fail($sformatf("sustained read rate %.2f cycles a line, above 4", cycles_per_line));
    check_counters(0);
  endtask

  // LATENCY
  task automatic test_latency();
    int              issue_max;
    int              return_max;
    longint unsigned address;
    int              dwords;

    u_mem.set_latency(20, 20);
    issue_max = -1;
    return_max = -1;
    for (int probe = 0; probe < 12; probe++) begin
      address = fold_line(64'h1_0000, probe, probe % 4);
      case (probe / 4)
        0: dwords = 32;
        1: begin
          address += 64;
          dwords = 8;
        end
        default: begin
          address += 100;
          dwords = 1;
        end
      endcase
      send(0, 0, probe, address, dwords);
      wait_idle(500);
      wait_cycles(20);
      if (u_sb.last_issue_latency > issue_max)
        issue_max = u_sb.last_issue_latency;
      if (u_sb.last_return_latency > return_max)
        return_max = u_sb.last_return_latency;
    end

    $display("FIGURE read_issue_cycles %0d", issue_max);
    $display("FIGURE line_return_cycles %0d", return_max);
    if (issue_max < 0 || issue_max > 9)
      fail($sformatf("read issue latency %0d cycles, limit 9", issue_max));
    if (return_max < 0 || return_max > 11)
      fail($sformatf("line return latency %0d cycles, limit 11", return_max));
  endtask

  // ORDERING
  // A relaxed request of the source must issue at once while its ordered read waits.
  task automatic order_relaxed_passes(bit first_ordered, bit third_write);
    longint unsigned held;
    longint unsigned other;
    int              write_tag;
    int              pass_tag;

    held = fold_line(64'h2000, random_range(0, 500), 1);
    other = fold_line(64'h2800, random_range(0, 500), 2);
    u_mem.hold_line(held, cycle + 600);
    send(1, first_ordered, 3, held, 32);
    write_tag = last_tag;
    send(0, 1, 3, held, 32);
    send(third_write, 0, 3, other, 8, 40);
    pass_tag = last_tag;

    wait_done(3, pass_tag, 400);
    if (!third_write && (issue_latency(3, pass_tag) < 0 || issue_latency(3, pass_tag) > 9))
      fail($sformatf("relaxed read behind a waiting ordered read issued after %0d cycles, limit 9",
                     issue_latency(3, pass_tag)));
    wait_idle(2000);
    if (u_sb.done_cycle_of[tag_key(3, pass_tag)] >= u_sb.ack_cycle_of[tag_key(3, write_tag)])
      fail("relaxed request finished only after the held write was acknowledged");
  endtask

  // A relaxed write held in the split must still fence the ordered read behind it.
  task automatic order_split_stall(int stalled_part, int write_part);
    longint unsigned address;

    u_mem.credit_hold_until[stalled_part] = cycle + 1000000;
    for (int i = 0; i < 6; i++)
      send(0, 0, 9, fold_line(64'h3000 + longint'(stalled_part) * 64, i, stalled_part), 32);
    address = fold_line(64'h3800 + longint'(write_part) * 64, 0, write_part) + 32;
    send(1, 0, 5, address, 8);
    send(0, 1, 5, address, 8);
    wait_cycles(150);
    u_mem.credit_hold_until[stalled_part] = 0;
    wait_idle(4000);
  endtask

  task automatic order_model_cases();
    longint unsigned held;
    longint unsigned line_x;

    // C1: ordered reads and an ordered write queue behind a waiting head, another source streams
    held = fold_line(64'h4400, 0, 0);
    u_mem.hold_line(held, cycle + 200);
    send(1, 0, 10, held, 8);
    send(0, 1, 10, fold_line(64'h4400, 1, 1), 16);
    send(0, 1, 10, fold_line(64'h4400, 2, 2), 16);
    send(1, 1, 10, fold_line(64'h4400, 3, 3), 32);
    send(0, 0, 11, fold_line(64'h4400, 4, 0), 32);
    wait_idle(2000);

    // C2: ordered read, then an ordered write in the next cycle with its data five cycles on
    send(0, 1, 10, fold_line(64'h4400, 5, 1), 32);
    send(1, 1, 10, fold_line(64'h4400, 6, 2), 8, 0, 5);
    wait_idle(2000);

    // C3: relaxed write in the cycle the ordered read is granted, then an ordered read of its line
    line_x = fold_line(64'h4400, 7, 3);
    u_mem.hold_line(line_x, cycle + 300);
    send(0, 1, 12, fold_line(64'h4400, 8, 0), 32);
    send(1, 0, 12, line_x, 32, 1);
    send(0, 1, 12, line_x, 32);
    wait_idle(2000);
    send(1, 0, 12, line_x + 32, 8);
    send(0, 1, 12, line_x, 32, 2);
    wait_idle(2000);

    // C4: relaxed reads of two sources with empty lists in consecutive cycles
    send(0, 0, 13, fold_line(64'h4400, 9, 1) + 12, 5);
    send(0, 0, 14, fold_line(64'h4400, 10, 2) + 40, 9);
    wait_idle(2000);

    // C5: ordered read, then a relaxed read of the source with its relaxed list empty
    send(0, 1, 15, fold_line(64'h4400, 11, 0), 32);
    send(0, 0, 15, fold_line(64'h4400, 12, 3), 32);
    wait_idle(2000);

    // C6: line limit 1 with responses held, three reads of one source to one partition
    set_credit(64, 1);
    u_mem.response_hold_until[2] = cycle + 150;
    send(0, 0, 16, fold_line(64'h4400, 13, 2), 32);
    send(0, 0, 16, fold_line(64'h4400, 14, 2), 32);
    send(0, 0, 16, fold_line(64'h4400, 15, 2), 32, 1);
    wait_idle(2000);
    set_credit(64, 64);
  endtask

  // W0 is held at memory while ordered writes O1 and O2 queue behind it. O1 leaves on W0's
  // acknowledgement and O2 on O1's. The bound is the line return and issue budgets of the
  // latency tables (11 and 9) with room for the release loop.
  task automatic order_write_chain(bit first_ordered);
    longint unsigned first_line;
    longint unsigned second_line;
    longint unsigned third_line;
    int              tags[3];
    int              gap;

    first_line = fold_line(64'h4c00, random_range(0, 60), 1);
    second_line = fold_line(64'h4d00, random_range(0, 60), 2);
    third_line = fold_line(64'h4e00, random_range(0, 60), 3);
    u_mem.hold_line(first_line, cycle + 200);
    u_mem.hold_line(second_line, cycle + 400);
    send(1, first_ordered, 17, first_line + 32, 8);
    tags[0] = last_tag;
    send(1, 1, 17, second_line, 32);
    tags[1] = last_tag;
    send(1, 1, 17, third_line, 32, 0, 3);
    tags[2] = last_tag;
    wait_done(17, tags[2], 2000);
    wait_idle(2000);
    if (issue_cycle_of_tag(17, tags[1]) <= u_sb.ack_cycle_of[tag_key(17, tags[0])]
        || issue_cycle_of_tag(17, tags[2]) <= u_sb.ack_cycle_of[tag_key(17, tags[1])])
      fail("ordered write issued before the write ahead of it was acknowledged");
    gap = issue_cycle_of_tag(17, tags[2]) - u_sb.ack_cycle_of[tag_key(17, tags[1])];
    $display("second ordered write issued %0d cycles after the first one's acknowledgement", gap);
    if (gap > 40)
      fail($sformatf("second ordered write issued %0d cycles after the first one's acknowledgement", gap));
  endtask

  // The ordered write is counted into "after" together with the relaxed writes queued behind
  // it. Holding the first write at memory delays the grant until those writes' line packets
  // leave tx, so the count lands in the cycle of an acknowledge on the same counter. With
  // three ordered grants "after" ends flipped, and the next call uses the other counter.
  task automatic order_count_meets_acks(int source);
    int release_cycle;

    release_cycle = cycle + 60;
    u_mem.hold_line(fold_line(64'h5400, 0, 0), release_cycle);
    send(1, 0, source, fold_line(64'h5400, 0, 0), 8);
    send(1, 1, source, fold_line(64'h5400, 1, 1), 8);
    for (int i = 0; i < 12; i++) begin
      u_mem.hold_line(fold_line(64'h5400, 2 + i, i % 4), release_cycle + 2);
      send(1, 0, source, fold_line(64'h5400, 2 + i, i % 4), 8);
    end
    send(0, 1, source, fold_line(64'h5400, 1, 1), 8);
    send(0, 1, source, fold_line(64'h5400, 14, 2), 8);
    wait_idle(2000);
  endtask

  task automatic test_order();
    longint unsigned address;
    int              write_tag;

    u_mem.set_latency(10, 40);

    // R3
    order_relaxed_passes(0, 0);
    order_relaxed_passes(1, 0);
    order_relaxed_passes(1, 1);

    // R4 with the split held by a partition out of memory credits
    set_credit(64, 2);
    order_split_stall(1, 3);
    order_split_stall(2, 2);
    set_credit(64, 64);

    // R13: link pauses between a write header and its data
    address = fold_line(64'h4000, 0, 2) + 40;
    send(1, 0, 7, address, 24, 0, 40);
    write_tag = last_tag;
    send(0, 1, 7, address, 24);
    send(0, 0, 8, fold_line(64'h4000, 1, 2) + 40, 24);
    wait_cycles(30);
    if (issued(7, write_tag))
      fail("write issued while the link was still pausing before its data");
    wait_idle(2000);
    send(1, 1, 7, address + 200, 40, 0, 25);
    send(1, 0, 7, address + 8, 2, 10, 30);
    send(0, 1, 7, address, 64);
    wait_idle(2000);

    // both write counters of every source, counted by a relaxed and by an ordered write and
    // each used twice, so that a count left over from the first use shows in the second
    for (int round = 0; round < 4; round++) begin
      for (int source = 0; source < 32; source++) begin
        address = fold_line(64'h4800, 2 * source, source % 4);
        send(1, 0, source, address, 64);
        send(0, 1, source, address, 64);
        address = fold_line(64'h4800, 2 * source + 1, (source + 1) % 4) + 32;
        send(1, 1, source, address, 16);
        send(0, 1, source, address, 16);
      end
      wait_idle(4000);
    end

    // an ordered write counted in the cycle of an acknowledge on its counter, on both
    // counters of every source
    u_mem.set_latency(4, 8);
    for (int source = 0; source < 32; source++) begin
      order_count_meets_acks(source);
      order_count_meets_acks(source);
    end
    u_mem.set_latency(10, 40);

    // cases found by the release pipeline models
    order_model_cases();

    // ordered writes queued behind a waiting ordered write
    order_write_chain(0);
    order_write_chain(1);

    // many sources on few lines with mixed ordering
    u_mem.set_latency(5, 150);
    for (int i = 0; i < 300; i++)
      send_random(4, 64'h5000, 16, 40, 50, 64, 10);
    wait_idle(20000);
    check_counters(0);
  endtask

  // ROUND ROBIN
  // All reads go to partition 0 under a line limit of 1, so they back up in the source
  // lists and the release arbiter keeps several heads to choose from. Between two issues
  // of one source, each other source that still has reads must issue once.
  task automatic round_robin_round(int sources[4], int count);
    int issue_order[int];
    int tags[4][$];
    int left[4];
    int last_turn[4];
    int turn;
    int line;

    line = 0;
    for (int i = 0; i < count; i++) begin
      foreach (sources[k]) begin
        send(0, 0, sources[k], fold_line(64'h6800, line, 0), 32);
        tags[k].push_back(last_tag);
        line++;
      end
    end
    wait_idle(6000);

    foreach (sources[k]) begin
      left[k] = count;
      last_turn[k] = -1;
      foreach (tags[k][i])
        issue_order[issue_cycle_of_tag(sources[k], tags[k][i])] = k;
    end
    if (issue_order.size() != 4 * count) begin
      fail("round robin reads issued in the same cycle or not at all");
      return;
    end

    turn = 0;
    foreach (issue_order[cycle_key]) begin
      int k;
      k = issue_order[cycle_key];
      if (last_turn[k] >= 0)
        foreach (sources[other])
          if (other != k && left[other] > 0 && last_turn[other] < last_turn[k])
            fail($sformatf("source %0d issued twice while source %0d still waited", sources[k],
                           sources[other]));
      last_turn[k] = turn;
      left[k]--;
      turn++;
    end
  endtask

  // The ordered head of a source must not starve behind the relaxed reads of its own
  // source, even though each of them may pass it.
  task automatic ordered_head_progress(int source);
    int relaxed_tags[$];
    int ordered_tag;
    int ordered_issue;
    int relaxed_done;

    for (int i = 0; i < 12; i++) begin
      send(0, 0, source, fold_line(64'h6800, i, 0), 32);
      relaxed_tags.push_back(last_tag);
    end
    send(0, 1, source, fold_line(64'h6800, 12, 0), 32);
    ordered_tag = last_tag;
    wait_idle(6000);

    relaxed_done = -1;
    foreach (relaxed_tags[i])
      if (issue_cycle_of_tag(source, relaxed_tags[i]) > relaxed_done)
        relaxed_done = issue_cycle_of_tag(source, relaxed_tags[i]);
    ordered_issue = issue_cycle_of_tag(source, ordered_tag);
    if (ordered_issue < 0 || ordered_issue > relaxed_done)
      fail($sformatf("ordered read of source %0d issued only after all its relaxed reads", source));
  endtask

  // POOL AND STAGING
  task automatic test_pool();
    longint unsigned held;
    int              done_before;
    int              dwords;

    // arbitration fairness
    set_credit(64, 1);
    u_mem.set_latency(5, 10);
    round_robin_round('{5, 16, 20, 28}, 12);
    round_robin_round('{2, 9, 21, 31}, 12);
    ordered_head_progress(11);
    set_credit(64, 64);

    // R1: one source's ordered requests wait while others stream
    u_mem.set_latency(20, 60);
    held = fold_line(64'h6000, 0, 0);
    u_mem.hold_line(held, cycle + 1000000);
    send(1, 0, 0, held, 32);
    for (int i = 0; i < 200; i++) begin
      dwords = random_range(1, 64);
      send(0, 1, 0, free_read_address(64'h6100, 1024, dwords), dwords);
    end
    done_before = completed(1, 8);
    for (int i = 0; i < 500; i++) begin
      dwords = random_range(1, 64);
      send(0, 0, 1 + i % 8, free_read_address(64'h7000, 4096, dwords), dwords);
    end
    for (int t = 0; t < 8000 && completed(1, 8) - done_before < 500; t++)
      @(posedge clk);
    if (completed(1, 8) - done_before != 500)
      fail($sformatf("%0d of 500 relaxed requests of other sources completed behind a stalled source",
                     completed(1, 8) - done_before));
    if (u_sb.done_per_source[0] != 0)
      fail("stalled source completed a request before its write was acknowledged");
    u_mem.hold_line(held, 0);
    wait_idle(10000);
    check_rx_credits_full();

    // R2: aligned 32-byte writes pile up behind a stalled split
    set_credit(64, 1);
    u_mem.credit_hold_until[2] = cycle + 1000000;
    for (int i = 0; i < 4; i++)
      send(0, 0, 10, fold_line(64'h8000, i, 2), 32);
    for (int i = 0; i < 300; i++)
      send(1, 0, 11 + i % 4, fold_line(64'h9000, i, i % 4), 8);
    wait_cycles(900);
    if (u_link.pending() == 0)
      fail("staging took more write flits than it has slots");
    u_mem.credit_hold_until[2] = 0;
    wait_idle(20000);
    set_credit(64, 64);
    for (int i = 0; i < 300; i++)
      send(0, 0, 15, fold_line(64'h9000, i, i % 4), chance(50) ? 8 : 32);
    wait_idle(20000);
    check_rx_credits_full();
    check_counters(0);

    staging_full_behind_ordered();
  endtask

  // Source 0 holds write W0 at memory, and ordered read R waits for it. Behind R, ordered
  // writes fill 252 of the 256 staging slots, and a relaxed 256-byte write X gets four of its
  // eight data flits in before credits stop. When W0 is acknowledged everything must drain.
  task automatic staging_full_behind_ordered();
    longint unsigned held;

    held = fold_line(64'h9800, 0, 1);
    u_mem.set_latency(20, 60);
    u_mem.hold_line(held, cycle + 1000000);
    send(1, 0, 0, held, 8);
    send(0, 1, 0, fold_line(64'h9800, 1, 2), 32);
    for (int i = 0; i < 31; i++)
      send(1, 1, 0, fold_line(64'h9900, 2 * i, i % 4), 64);
    send(1, 1, 0, fold_line(64'h9a00, 0, 3), 32);
    send(1, 0, 0, fold_line(64'h9b00, 0, 0), 64);
    wait_cycles(600);
    if (u_link.pending() != 1 || u_link.flit_index != 5)
      fail($sformatf("staging took %0d flits of the relaxed write behind 252 staged flits, expected 4",
                     u_link.pending() == 1 ? u_link.flit_index - 1 : -1));
    u_mem.hold_line(held, 0);
    wait_idle(6000);
    check_rx_credits_full();
  endtask

  // MEMORY CREDIT STARVATION
  bit stress_running = 0;

  task automatic stress_controller();
    int part;
    while (stress_running) begin
      wait_cycles(random_range(200, 500));
      part = random_range(0, 3);
      u_mem.credit_hold_until[part] = cycle + random_range(100, 400);
      if (chance(40))
        u_mem.response_hold_until[random_range(0, 3)] = cycle + random_range(50, 300);
      if (chance(30))
        u_link.tx_hold_until = cycle + random_range(30, 200);
    end
  endtask

  task automatic test_starve();
    u_mem.set_latency(5, 400);
    u_mem.set_credit_return(1, 16);
    u_link.tx_return_min = 1;
    u_link.tx_return_max = 24;
    u_link.rx_gap_percent = 10;
    stress_running = 1;
    fork
      stress_controller();
    join_none
    for (int batch = 0; batch < 10; batch++) begin
      for (int i = 0; i < 50; i++)
        send_random(12, 64'ha000, 48, 45, 30, 64, 5);
      wait_cycles(random_range(50, 400));
    end
    wait_idle(60000);
    stress_running = 0;
    check_counters(0);
  endtask

  // Partition 0 holds `reads` one-sector reads of sector 0 with their responses held. The
  // split is blocked by a line for partition 1, which is full, and 48 - `reads` + 16
  // one-sector writes to sector 0 of partition 0 are staged behind it. Partition 1 is then
  // released, and when its first packet leaves tx, plus `delay` cycles, partition 0's reads
  // return on consecutive cycles while the writes arrive, all on bank 0. Hash mode 1 places
  // line address LA in partition LA[1:0].
  task automatic bank_collision(int reads, int delay);
    longint unsigned base;
    int              writes;
    int              done_before;

    set_ctrl(1, 0, 0, 1);
    set_credit(64, 64);
    u_mem.set_latency(4, 12);
    u_mem.single_percent = 0;
    base = 64'h7_0000 + longint'(reads + delay) * 64'h1000;
    writes = 64 - reads;

    u_mem.response_hold_until[0] = cycle + 1000000;
    u_mem.response_hold_until[1] = cycle + 1000000;
    for (int i = 0; i < reads; i++)
      send(0, 0, i % 32, (base + longint'(4 * i)) << 7, 8);
    for (int i = 0; i <= rre_pkg::PART_LINES; i++)
      send(0, 0, 31 - i % 8, (base + 64'h400 + longint'(4 * i + 1)) << 7 | longint'(32 * (1 + i % 3)), 8);
    for (int i = 0; i < writes; i++)
      send(1, 0, i % 32, (base + 64'h800 + longint'(4 * i)) << 7, 8);
    wait_cycles(400);

    done_before = u_sb.lines_done;
    u_mem.response_hold_until[1] = cycle;
    while (u_sb.lines_done == done_before)
      @(posedge clk);
    wait_cycles(delay);
    u_mem.response_hold_until[0] = cycle;
    wait_idle(6000);

    // read every written sector back
    for (int i = 0; i < writes; i++)
      send(0, 0, i % 32, (base + 64'h800 + longint'(4 * i)) << 7, 8);
    wait_idle(4000);
    check_counters(1);
  endtask

  // RANDOM CONFIGURATIONS
  task automatic test_mixed();
    int limits[6] = '{1, 2, 8, 32, 64, 200};
    int line_limits[5] = '{1, 3, 16, 64, 100};
    int line_limit;

    for (int phase = 0; phase < 4; phase++) begin
      set_ctrl(random_range(0, 3), random_range(0, 3), random_range(0, 3), 1);
      line_limit = line_limits[random_range(0, 4)];
      set_credit(limits[random_range(0, 5)], line_limit);

      // a line limit of a few lines serializes each partition, so memory answers faster
      u_mem.set_latency(random_range(2, 30), line_limit < 8 ? 40 : random_range(40, 300));
      u_mem.single_percent = 3;
      u_link.tx_return_min = random_range(1, 4);
      u_link.tx_return_max = random_range(4, 30);
      for (int i = 0; i < 150; i++)
        send_random(32, 64'h2_0000 + longint'(phase) * 64'h1_0000, 128, 40, 40, 64, 5);
      wait_idle(30000);
      check_counters(1);
    end
    // response writes and write beats on one bank of partition 0
    bank_collision(32, 0);
    bank_collision(32, 6);
    bank_collision(16, 2);

    // credits held above a lowered limit drain before the block grants again
    set_ctrl(0, 0, 0, 1);
    set_credit(64, 64);
    for (int i = 0; i < 260; i++)
      send(1, 0, i % 32, (64'h6_0000 + longint'(i)) << 7, 1);
    wait_idle(4000);
    check_rx_credits_full();
  endtask

  // CORE RESET
  int reset_read_done = 0;

  task automatic test_reset_core();
    int              probe_tag;
    longint unsigned probe;

    set_ctrl(1, 0, 2, 0);
    set_credit(32, 40);
    u_mem.set_latency(80, 300);
    for (int i = 0; i < 200; i++)
      send_random(8, 64'hb000, 64, 40, 30, 64, 0);
    wait_cycles(600);
    if (u_mem.pending_count() == 0)
      fail("no memory response in flight when the core reset starts");

    // core reset alone, with an APB access waiting through it
    reset_read_done = 0;
    fork
      core_reset(40);
      begin
        wait_cycles(4);
        u_apb.post(0, REG_ID, ID_VALUE, 32'hffff_ffff, 0, 0, 0);
        u_apb.post(0, 12'h030, '0, 32'hffff_ffff, 1, 0, 0);
        u_apb.post(0, REG_CTRL, CTRL_RESET, 32'hffff_ffff, 0, -1, 0);
        apb_sync();
        reset_read_done = cycle;
      end
    join_none
    wait (rst_n == 1'b0);
    take_back_queued();

    // The probe is queued only once rx_ready is low, since an idle link would otherwise send
    // it into the reset window, where it is lost.
    while (rx_ready)
      @(posedge clk);
    probe = fold_line(64'hb000, 7, 2);
    send(0, 0, 4, probe, 32);
    probe_tag = last_tag;
    wait (rst_n == 1'b1);
    wait_ready(100);
    wait_done(4, probe_tag, 600);
    if (u_sb.first_header_cycle != u_link.first_credit_cycle + 1)
      fail($sformatf("first flit after reset sampled at cycle %0d, first credit at %0d",
                     u_sb.first_header_cycle, u_link.first_credit_cycle));
    wait (reset_read_done != 0);
    if (reset_read_done <= reset_release_cycle)
      fail("CTRL read completed while the core was in reset");
    wait_idle(5000);
    for (int t = 0; t < 2000 && u_mem.pending_count() > 0; t++)
      @(posedge clk);
    wait_cycles(20);
    if (u_sb.stale_responses == 0)
      fail("no stale response reached the block after the reset");
    reg_expect(REG_CREDIT, CREDIT_RESET);
    check_counters(1);
    check_rx_credits_full();

    // traffic after the reset, then a reset while a write waits for its data
    for (int i = 0; i < 100; i++)
      send_random(8, 64'hb000, 64, 40, 30, 64, 0);
    send(1, 0, 6, fold_line(64'hb000, 9, 1), 64, 0, 300);
    wait_cycles(400);

    // a CREDIT write in flight as the reset asserts acts after it
    u_apb.post(1, REG_CREDIT, {17'd0, 7'd20, 8'd16}, '0, 0, -1, 0);
    @(posedge apb_pclk);
    core_reset(8, 0.81);
    wait_ready(100);
    apb_sync();
    reg_expect(REG_CREDIT, {17'd0, 7'd20, 8'd16});
    set_credit(64, 64);
    send(1, 0, 6, fold_line(64'hb000, 9, 1), 64);
    for (int i = 0; i < 100; i++)
      send_random(8, 64'hb000, 64, 40, 30, 64, 0);
    wait_idle(20000);
    for (int t = 0; t < 2000 && u_mem.pending_count() > 0; t++)
      @(posedge clk);
    wait_cycles(20);
    check_counters(1);

    reset_cut_write(1, 0.13);
    reset_cut_write(0, 0.55);
    if (u_link.cut_requests < 2)
      fail($sformatf("%0d requests cut off by a reset, expected 2", u_link.cut_requests));
    if (u_sb.cut_packets == 0)
      fail("no tx packet was cut short by a reset");
    core_pulses();
    reset_twice_slow_memory();
    shift_mode_reset();
  endtask

  // RESET PULSES SHORTER THAN A CYCLE
  // Heavy traffic, with rst_n falling and rising between two edges. Every pulse is a whole
  // core reset: nothing from before it may leave tx afterwards, and every later request,
  // including the queued ones that go out as soon as rx_ready rises, must be answered.
  task automatic core_pulses();
    real width;
    int  pulses_before;

    u_mem.set_latency(2, 12);
    pulses_before = u_sb.pulses;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 60; i++)
        send_random(8, 64'hf000, 64, 70, 30, 64, 0);
      wait_cycles(random_range(60, 200));
      if (u_mem.pending_count() == 0 && u_sb.outstanding == 0)
        fail("no traffic in flight when the rst_n pulse comes");

      width = 0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0;
      core_pulse((1.0 - width) * real'(random_range(50, 950)) / 1000.0, width);
      wait_ready(100);

      for (int i = 0; i < 20; i++)
        send_random(8, 64'hf000, 64, 70, 30, 64, 0);
      wait_idle(6000);
      for (int t = 0; t < 2000 && u_mem.pending_count() > 0; t++)
        @(posedge clk);
      wait_cycles(20);
      check_counters(0);
    end
    if (u_sb.pulses - pulses_before != 16)
      fail($sformatf("scoreboard took %0d of 16 rst_n pulses", u_sb.pulses - pulses_before));
    check_rx_credits_full();
  endtask

  // With test_mode set both clocks run at 10 ns and the resets follow their pins, past the
  // synchronizers. Raising scan_en as well shifts the chains, whose data reaches the outputs
  // of a stitched netlist, so the block returns to func mode through a reset of both domains,
  // as after a scan test. The modes change only while the resets are low. Traffic afterwards
  // shows that the block returns whole.
  task automatic shift_mode_reset();
    int tags[$];

    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b0;
    default_shadow();
    wait_cycles(10);
    @(negedge clk);
    test_mode = 1'b1;
    clock_ns = 10.0;
    wait_cycles(4);
    #(3.7);
    rst_n = 1'b1;
    wait_ready(20);
    wait_cycles(6);

    #(6.1);
    rst_n = 1'b0;
    wait_cycles(6);

    // In the top's gate-level run the partitions are simulated from their RTL, and their reset
    // and line requests come from top registers that shift chain data. Their checks are held
    // off until the reset after the shift has reached them.
    @(negedge clk);
    $assertoff;
    scan_en = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    scan_en = 1'b0;

    // The shift also loads the APB side's handshake, which only apb_presetn clears. Test mode
    // stays on for four cycles, so that both resets act from their pins and the synchronizers
    // take the asserted level before the mode changes.
    apb_presetn = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    clock_ns = period_ns;
    wait_cycles(10);
    #(period_ns * 0.23);
    apb_presetn = 1'b1;
    $asserton;
    rst_n = 1'b1;
    wait_ready(100);

    for (int i = 0; i < 8; i++) begin
      send(i % 2, 0, 26, fold_line(64'hbe00, i, i % 4), 16);
      tags.push_back(last_tag);
    end
    foreach (tags[i])
      wait_done(26, tags[i], 2000);
    wait_idle(2000);

    // no access left over from the shift
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_CREDIT, CREDIT_RESET);
    check_counters(0);
  endtask

  // A write is cut off after three of its eight data flits, or wherever rx_ready falls when
  // its flits go back to back. Read packets leave tx meanwhile. After the reset, a write
  // whose data flits read as write headers into a fenced region must execute as a write.
  task automatic reset_cut_write(bit paced, real phase);
    longint unsigned fence;
    longint unsigned address;
    logic [255:0]    harmful;
    int              cut_before;
    int              tag;

    fence = 64'h80_0000_0000 + (longint'(paced) << 20);
    u_mem.forbidden_first = fence;
    u_mem.forbidden_last = fence + 64'hf_ffff;
    harmful = request_header(1, 0, 30, 1000 - 1, fence + 64'h100, 64);
    u_mem.set_latency(10, 30);

    for (int i = 0; i < 24; i++)
      send(0, 0, 22, fold_line(64'hb800 + (longint'(paced) << 8), i, i % 4), 32);
    wait_cycles(30);
    cut_before = u_link.cut_requests;
    address = fold_line(64'hb900, 0, 1);
    send(1, 0, 21, address, 64, 0, paced ? 12 : 0);
    tag = last_tag;
    while (!(u_link.flit_index == 4 && int'(u_link.messages[0].header[16:7]) == tag))
      @(negedge clk);
    fork
      core_reset(12, phase);
    join_none
    wait (rst_n == 1'b0);
    take_back_queued();
    wait (rst_n == 1'b1);
    wait_ready(100);
    if (u_link.cut_requests != cut_before + 1)
      fail("the link did not cut off the write at the reset");
    if (paced && u_link.cut_flits != 4)
      fail($sformatf("write cut off after %0d flits, expected its header and three data flits",
                     u_link.cut_flits));

    // the first flit after rx_ready rises is a header
    send(1, 0, 21, address + 256, 64, 0, 0);
    u_link.fix_last_data(harmful);
    tag = last_tag;
    for (int i = 0; i < 8; i++)
      send(0, 0, 23, fold_line(64'hba00, i, i % 4), 32);
    wait_done(21, tag, 2000);
    wait_idle(4000);
    u_mem.forbidden_last = 0;
    u_mem.forbidden_first = 1;
  endtask

  // Memory latency of 1,000 cycles over two resets 200 cycles apart. The responses from
  // before the first reset are two resets old, so the slices drop them and hold their first
  // credit until then. The first new read of each partition takes line id 0 and sector 0
  // with the generation of an old one.
  task automatic reset_twice_slow_memory();
    int discarded_before;
    int first_reset;
    int last_due[4];
    int tags[$];

    u_mem.set_latency(1000, 1000);
    for (int i = 0; i < 16; i++)
      send(i % 2, 0, 24, fold_line(64'hbc00, i, i % 4), 8);
    while (u_link.pending() > 0)
      @(posedge clk);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      last_due[p] = -1;
      foreach (u_mem.pending[p][k])
        if (u_mem.pending[p][k].due > last_due[p])
          last_due[p] = u_mem.pending[p][k].due;
    end
    discarded_before = u_mem.discarded;
    first_reset = cycle;
    core_reset(20, 0.93);
    wait_ready(100);
    wait_cycles(200 - (cycle - first_reset));
    core_reset(20, 0.29);
    wait_ready(100);
    u_mem.set_latency(10, 30);

    for (int i = 0; i < 16; i++) begin
      send(0, 0, 25, fold_line(64'hbd00, i, i % 4), 8);
      tags.push_back(last_tag);
    end
    foreach (tags[i])
      wait_done(25, tags[i], 3000);
    for (int p = 0; p < 4; p++)
      if (u_mem.first_credit_cycle[p] < last_due[p])
        fail($sformatf("mem%0d first credit at cycle %0d, before its old requests finished at %0d", p,
                       u_mem.first_credit_cycle[p], last_due[p]));
    if (u_mem.discarded - discarded_before != 16)
      fail($sformatf("slices dropped %0d responses from two resets back, expected 16",
                     u_mem.discarded - discarded_before));
    if (u_sb.stale_responses != 0)
      fail("a response from two resets back reached the block");
    wait_idle(4000);
    check_counters(0);
  endtask

  // APB RESET
  bit traffic_running = 0;

  task automatic background_traffic(int batches);
    traffic_running = 1;
    for (int b = 0; b < batches; b++) begin
      for (int i = 0; i < 20; i++)
        send_random(8, 64'hd000, 64, 40, 30, 64, 0);
      wait_cycles(80);
    end
    traffic_running = 0;
  endtask

  task automatic test_reset_apb();
    int offset;

    set_ctrl(0, 0, 3, 1);
    set_credit(48, 50);
    u_mem.set_latency(20, 200);
    fork
      background_traffic(20);
    join_none

    for (int k = 0; k < 8; k++) begin
      // cut an access short at a different point of its crossing each time
      if (k % 2 == 1)
        u_apb.post(1, REG_CREDIT, {17'd0, 7'd50, 8'd48}, '0, 0, -1, 1);
      else if (k % 4 == 0)
        u_apb.post(0, REG_LINES_DONE, '0, '0, 0, -1, 1);
      else
        u_apb.post(0, REG_CTRL, {25'd0, 1'b1, 2'd3, 2'd0, 2'd0}, 32'hffff_ffff, 0, -1, 1);
      offset = k;
      repeat (offset) @(posedge apb_pclk);
      #(1.3 + 0.7 * k);
      apb_presetn = 1'b0;
      repeat (3) @(posedge apb_pclk);
      #(2.9);
      apb_presetn = 1'b1;
      apb_sync();

      // first access right after the release
      u_apb.post(0, REG_CREDIT, {17'd0, 7'd50, 8'd48}, 32'hffff_ffff, 0, 6 + u_apb.RELEASE_EDGES, 0);
      apb_sync();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, {25'd0, 1'b1, 2'd3, 2'd0, 2'd0});
      wait_cycles(random_range(20, 200));
    end

    wait (!traffic_running);
    wait_idle(20000);
    check_counters(1);
    check_rx_credits_full();
    apb_pulses();
  endtask

  // APB RESET PULSES SHORTER THAN A CYCLE
  // An access waits for the core's acknowledge when apb_presetn falls and rises within one
  // apb_pclk cycle. The next access is set up at the first edge after the pulse and must
  // wait until the APB side is out of reset, then complete with its own response.
  logic [31:0] credit_value;

  task automatic apb_pulse_round(bit idle, int round);
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_after;
    logic [31:0] written;
    real         offset;
    real         width;
    int          next;
    int          extra;

    // access to abandon
    ctrl_before = {25'd0, cfg_ecc_enable, cfg_fixed_part, cfg_order_mode, cfg_hash_mode};
    ctrl_after = {25'd0, 1'b1, 2'(round), 2'(round >> 2), 2'(round >> 4)};
    if (idle)
      u_apb.post(1, REG_CTRL, ctrl_after, '0, 0, -1, 1);
    else
      u_apb.post(0, round % 2 ? REG_LINES_DONE : REG_ECC_CORR, '0, '0, 0, -1, 1);

    // pulse at a varied point of the crossing
    while (u_apb.state != u_apb.ACCESS)
      @(posedge apb_pclk);
    repeat (random_range(0, 3)) @(posedge apb_pclk);
    offset = 0.3 + 0.1 * real'(random_range(0, 80));
    width = 0.2 + (9.5 - offset) * real'(random_range(0, 100)) / 100.0;
    @(posedge apb_pclk);
    #(offset);
    apb_presetn = 1'b0;

    // access set up at the first edge after the pulse
    next = random_range(0, idle ? 3 : 2);
    extra = u_apb.RELEASE_EDGES;
    case (next)
      0: u_apb.post(0, REG_ID, ID_VALUE, 32'hffff_ffff, 0, wait_limit(REG_ID) + extra, 0);
      1: u_apb.post(0, 12'h0f0, '0, 32'hffff_ffff, 1, wait_limit(12'h0f0) + extra, 0);
      2: u_apb.post(0, REG_CREDIT, credit_value, 32'hffff_ffff, 0, wait_limit(REG_CREDIT) + extra, 0);
      default: begin
        written = {17'd0, 7'(40 + round % 9), 8'(48 + round % 17)};
        if (written[7:0] > cfg_rx_limit)
          cfg_rx_limit = written[7:0];
        if (written[14:8] > cfg_line_limit)
          cfg_line_limit = written[14:8];
        u_apb.post(1, REG_CREDIT, written, '0, 0, wait_limit(REG_CREDIT) + extra, 0);
      end
    endcase
    #(width);
    apb_presetn = 1'b1;
    apb_sync();

    // write after the pulse taken
    if (next == 3) begin
      cfg_rx_limit = written[7:0];
      cfg_line_limit = written[14:8];
      credit_value = written;
      reg_expect(REG_CREDIT, credit_value);
    end

    // abandoned write whole or not at all
    if (idle) begin
      u_apb.post(0, REG_CTRL, '0, '0, 0, 6, 0);
      apb_sync();
      if (u_apb.result_data != ctrl_before && u_apb.result_data != ctrl_after)
        fail($sformatf("CTRL reads 0x%08h after an abandoned write of 0x%08h over 0x%08h", u_apb.result_data,
                       ctrl_after, ctrl_before));
      cfg_hash_mode = u_apb.result_data[1:0];
      cfg_order_mode = u_apb.result_data[3:2];
      cfg_fixed_part = u_apb.result_data[5:4];
      cfg_ecc_enable = u_apb.result_data[6];
    end
  endtask

  task automatic apb_pulses();
    int pulses_before;

    pulses_before = u_apb.pulses;
    credit_value = {17'd0, cfg_line_limit, cfg_rx_limit};

    // CTRL writes on an idle block
    for (int round = 0; round < 24; round++)
      apb_pulse_round(1, round);

    // counter reads amid traffic
    set_ctrl(0, 0, 0, 1);
    set_credit(64, 48);
    credit_value = {17'd0, 7'd48, 8'd64};
    u_mem.set_latency(20, 200);
    fork
      background_traffic(8);
    join_none
    for (int round = 0; round < 24; round++) begin
      apb_pulse_round(0, round);
      wait_cycles(random_range(5, 60));
    end

    if (u_apb.pulses - pulses_before != 48)
      fail($sformatf("APB driver took %0d of 48 apb_presetn pulses", u_apb.pulses - pulses_before));
    wait (!traffic_running);
    wait_idle(20000);
    check_counters(1);
    check_rx_credits_full();
  endtask

  // ECC
  // One partition at a time, so the shared flip list serves only its sectors. Four
  // sectors a line take the 266 flips, and the two left over read clean.
  task automatic ecc_sweep(int part);
    for (int k = 0; k < 266; k++)
      u_mem.forced_flips.push_back(k);
    for (int line = 0; line < 67; line++)
      send(0, 0, line % 8, fold_line(64'hc800 + longint'(part) * 64'h200, line, part), 32);
    wait_idle(3000);
    if (u_mem.forced_flips.size() != 0)
      fail($sformatf("partition %0d left %0d forced flips unused", part, u_mem.forced_flips.size()));
  endtask

  task automatic test_ecc();
    u_mem.set_latency(5, 60);

    // random errors with correction on
    u_mem.single_percent = 8;
    u_mem.double_percent = 4;
    u_mem.wide_percent = 2;
    u_mem.slice_percent = 3;
    u_mem.ack_slice_percent = 5;
    for (int i = 0; i < 300; i++)
      send_random(8, 64'hc000, 64, 25, 20, 64, 0);
    wait_idle(20000);
    if (u_sb.corrected == 0 || u_sb.uncorrectable == 0 || u_sb.memory_errors == 0)
      fail("error injection left a kind of error untried");
    check_counters(1);

    // every codeword bit in every partition
    u_mem.single_percent = 0;
    u_mem.double_percent = 0;
    u_mem.wide_percent = 0;
    u_mem.slice_percent = 0;
    u_mem.ack_slice_percent = 0;
    for (int part = 0; part < 4; part++)
      ecc_sweep(part);
    if (u_sb.corrected != 4 * 266)
      fail($sformatf("%0d of %0d forced single-bit errors corrected", u_sb.corrected, 4 * 266));
    check_counters(1);

    // correction off passes data through as stored
    set_ctrl(0, 0, 0, 0);
    u_mem.single_percent = 8;
    u_mem.double_percent = 4;
    u_mem.wide_percent = 2;
    u_mem.slice_percent = 3;
    u_mem.ack_slice_percent = 5;
    for (int i = 0; i < 200; i++)
      send_random(8, 64'hc000, 64, 25, 20, 64, 0);
    wait_idle(20000);
    check_counters(1);

    set_ctrl(0, 0, 0, 1);
    u_mem.single_percent = 0;
    u_mem.double_percent = 0;
    u_mem.wide_percent = 0;
    u_mem.slice_percent = 0;
    u_mem.ack_slice_percent = 0;
    for (int i = 0; i < 50; i++)
      send_random(8, 64'hc000, 64, 25, 20, 64, 0);
    wait_idle(20000);
    check_counters(0);
  endtask

  // APB REGISTERS, HASH AND ORDER MODES
  task automatic hash_round(int hash_mode, int fixed_part);
    longint unsigned line;
    longint unsigned address;
    int              dwords;
    set_ctrl(hash_mode, 0, fixed_part, 1);
    for (int i = 0; i < 24; i++) begin
      line = {random32(), random32()} & 64'h1_ffff_fff0;
      if (i < 4)
        line = 64'h1_ffff_fff0 - longint'(i * 16);
      dwords = random_range(1, 64);
      address = (line << 7) + longint'(random_range(0, 31) * 4);
      send(i % 2 == 1 || !u_sb.read_lines_free(address, dwords), 0, i, address, dwords);
    end

    // requests that wrap from the top of the address space to 0
    send(1, 0, 24, 64'hff_ffff_ff40, 64);
    send(0, 1, 24, 64'hff_ffff_ffc4, 40);
    send(1, 0, 25, 64'hff_ffff_fffc, 2);
    wait_idle(2000);
  endtask

  // Order mode check: a read behind a held write of its source.
  task automatic order_mode_round(int order_mode, bit header_ordered, bit expect_wait);
    longint unsigned held;
    int              write_tag;
    int              read_tag;
    set_ctrl(0, order_mode, 0, 1);
    held = fold_line(64'he000, random_range(0, 100), 0);
    u_mem.hold_line(held, cycle + 400);
    send(1, header_ordered, 20, held, 8);
    write_tag = last_tag;
    send(0, header_ordered, 20, fold_line(64'he100, random_range(0, 100), 1), 8, 20);
    read_tag = last_tag;
    wait_idle(2000);
    if (expect_wait && u_sb.issue_cycle_of[tag_key(20, read_tag)] <= u_sb.ack_cycle_of[tag_key(20, write_tag)])
      fail($sformatf("order mode %0d: read issued before the held write was acknowledged", order_mode));
    if (!expect_wait && (issue_latency(20, read_tag) < 0 || issue_latency(20, read_tag) > 9))
      fail($sformatf("order mode %0d: read waited behind the held write (%0d cycles)", order_mode,
                     issue_latency(20, read_tag)));
  endtask

  // All reads go to the fixed partition, so lines in flight pile up to the limit.
  task automatic line_limit_round(int limit, int count, int latency, int expected);
    set_credit(64, limit);
    u_mem.set_latency(latency, latency);
    u_sb.max_open_lines = 0;
    for (int i = 0; i < count; i++)
      send(0, 0, i % 32, (64'h3_2000 + longint'(i)) << 7, 32);
    wait_idle(8000);
    if (u_sb.max_open_lines != expected)
      fail($sformatf("line limit %0d: %0d lines in flight at most, expected %0d", limit, u_sb.max_open_lines,
                     expected));
  endtask

  // The read waits for the end of the reset and must show the core out of reset. Idle is
  // still 0 when the read completes within 16 cycles of the release.
  task automatic status_through_reset(int delay, int hold);
    int done_cycle;

    fork
      core_reset(delay + hold);
    join_none
    wait (rst_n == 1'b0);
    wait_cycles(delay);
    u_apb.post(0, REG_STATUS, 32'h1, 32'h1, 0, -1, 0);
    apb_sync();
    done_cycle = cycle;
    if (rst_n != 1'b1 || done_cycle <= reset_release_cycle)
      fail("STATUS read completed while the core was in reset");
    else if (done_cycle - reset_release_cycle <= 16 && u_apb.result_data[1])
      fail($sformatf("STATUS reads idle %0d cycles after the core reset", done_cycle - reset_release_cycle));
    wait_ready(100);
    wait_cycles(20);
  endtask

  task automatic test_apb();
    int          dwords;
    logic [11:0] unmapped[10] = '{12'h024, 12'h028, 12'h040, 12'h400, 12'h7fc, 12'hffc, 12'h001, 12'h006,
                                  12'h00b, 12'h021};

    // reset values
    wait_cycles(40);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_CREDIT, CREDIT_RESET);
    reg_expect(REG_STATUS, 32'h3);
    check_counters(0);

    // STATUS read issued during a core reset
    for (int round = 0; round < 4; round++)
      status_through_reset(random_range(5, 40), random_range(50, 200));
    reg_expect(REG_CTRL, CTRL_RESET);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hffff_ffff);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h3);

    // unmapped and unaligned addresses
    foreach (unmapped[k]) begin
      u_apb.post(0, unmapped[k], '0, 32'hffff_ffff, 1, 0, 0);
      u_apb.post(1, unmapped[k], 32'hffff_ffff, '0, 1, 0, 0);
    end
    apb_sync();
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_CREDIT, CREDIT_RESET);
    check_counters(0);

    // fields read back as written, unlisted bits as 0
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 32'h7f);
    reg_write(REG_CTRL, 32'h0000_0035);
    reg_expect(REG_CTRL, 32'h35);
    set_credit(8'hff, 7'h7f);
    reg_expect(REG_CREDIT, 32'h7fff);
    set_credit(8'h11, 7'h2a);
    reg_expect(REG_CREDIT, 32'h2a11);
    set_credit(0, 7'h64);
    reg_expect(REG_CREDIT, 32'h6400);
    set_ctrl(0, 0, 0, 1);
    set_credit(64, 64);

    // hash modes
    hash_round(0, 0);
    hash_round(1, 2);
    for (int part = 0; part < 4; part++)
      hash_round(2, part);
    hash_round(3, 1);

    // order modes
    order_mode_round(0, 1, 1);
    order_mode_round(0, 0, 0);
    order_mode_round(1, 0, 1);
    order_mode_round(2, 1, 0);
    order_mode_round(3, 1, 1);
    order_mode_round(3, 0, 0);
    set_ctrl(0, 0, 0, 1);

    // status shows traffic in flight
    u_mem.hold_line(64'h3_0000 << 7, cycle + 400);
    send(0, 0, 1, 64'h3_0000 << 7, 32);
    wait_cycles(60);
    reg_expect(REG_STATUS, 32'h1);
    wait_idle(2000);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h3);

    // rx credit limit, 0 acting as 1
    set_credit(4, 64);
    for (int i = 0; i < 100; i++) begin
      dwords = random_range(1, 64);
      send(0, 0, i % 32, free_read_address(64'h3_1000, 4096, dwords), dwords);
    end
    wait_idle(4000);
    check_rx_credits_full();
    set_credit(0, 64);
    for (int i = 0; i < 20; i++) begin
      dwords = random_range(1, 16);
      send(i % 2 == 1, 0, i % 32, free_read_address(64'h3_1000, 4096, dwords), dwords);
    end
    wait_idle(4000);
    check_rx_credits_full();
    set_credit(200, 64);
    check_rx_credits_full();
    set_credit(64, 64);
    for (int i = 0; i < 220; i++) begin
      dwords = random_range(1, 64);
      send(0, 0, i % 32, free_read_address(64'h3_1000, 4096, dwords), dwords);
    end
    wait_idle(6000);
    check_rx_credits_full();

    // line limit, 0 acting as 1 and large values as 64
    set_ctrl(2, 0, 1, 1);
    line_limit_round(1, 12, 60, 1);
    line_limit_round(0, 12, 60, 1);
    line_limit_round(3, 24, 60, 3);
    line_limit_round(100, 80, 300, rre_pkg::PART_LINES);
    set_credit(64, 64);
    set_ctrl(0, 0, 0, 1);
    u_mem.set_latency(8, 40);

    // counters clear on write
    u_mem.forced_flips.push_back(7);
    u_mem.forced_flips.push_back(260);
    send(0, 0, 2, 64'h3_3000 << 7, 32);
    wait_idle(1000);
    check_counters(1);
  endtask
