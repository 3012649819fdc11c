module rre_tb_mem
  import rre_tb_pkg::*;
(
  input  logic            clk,
  input  int              cycle,
  input  logic [3:0]      req_valid,
  input  logic [3:0][319:0] req_data,
  output logic [3:0]      req_credit,
  output logic [3:0]      rsp_valid,
  output logic [3:0][319:0] rsp_data,
  input  logic [3:0]      ready,
  input  bit              outputs_known
);

  // ERROR KINDS
  localparam int INJECT_NONE = 0;
  localparam int INJECT_SINGLE = 1;
  localparam int INJECT_DOUBLE = 2;
  localparam int INJECT_WIDE = 3;      // three data bits whose syndrome lies beyond 265
  localparam int INJECT_SLICE = 4;

  typedef struct {
    int              due;
    bit              write;
    longint unsigned sector_address;
    logic [7:0]      tag;
    bit              generation;
    int              epoch;            // resets of the slice's port seen before the request
    logic [255:0]    data;             // read data as the slice executed the read
  } response_t;

  // SETTINGS
  int latency_min[4];
  int latency_max[4];
  int initial_credits[4];
  int credit_return_min[4];
  int credit_return_max[4];
  int credit_hold_until[4];     // no credit leaves before this cycle
  int response_hold_until[4];   // no response leaves before this cycle
  int hold_sector[longint unsigned];   // responses of one sector wait until this cycle
  int single_percent = 0;
  int double_percent = 0;
  int wide_percent = 0;
  int slice_percent = 0;
  int ack_slice_percent = 0;
  int forced_flips[$];          // codeword bits flipped in the next read responses
  longint unsigned forbidden_first = 1;   // no request may touch these bytes
  longint unsigned forbidden_last = 0;

  // STATE
  logic [255:0] image[longint unsigned];
  response_t    pending[4][$];
  int           credit_due[4][$];
  int           credits_owed[4];
  bit           ready_seen[4];
  bit           reset_seen[4];
  int           epoch[4];
  int           credits_held[4];        // credits given since memN_ready rose, not yet used
  int           first_credit_cycle[4];  // of the latest rise of memN_ready
  int           discarded = 0;          // responses older than the last reset, never returned

  initial begin
    for (int p = 0; p < ports; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 40;
      initial_credits[p] = 8;
      credit_return_min[p] = 1;
      credit_return_max[p] = 4;
      credit_hold_until[p] = 0;
      response_hold_until[p] = 0;
      credits_owed[p] = 0;
      ready_seen[p] = 0;
      reset_seen[p] = 0;
      epoch[p] = 0;
      credits_held[p] = 0;
      first_credit_cycle[p] = -1;
    end
    req_credit = '0;
    rsp_valid = '0;
    rsp_data = '0;
  end

  function automatic logic [255:0] read_sector(longint unsigned sector_address);
    if (image.exists(sector_address))
      return image[sector_address];
    return initial_sector(sector_address);
  endfunction

  function automatic int pending_count();
    int total;
    total = 0;
    for (int p = 0; p < ports; p++)
      total += pending[p].size();
    return total;
  endfunction

  function automatic void set_latency(int low, int high);
    for (int p = 0; p < ports; p++) begin
      latency_min[p] = low;
      latency_max[p] = high;
    end
  endfunction

  function automatic void set_credit_return(int low, int high);
    for (int p = 0; p < ports; p++) begin
      credit_return_min[p] = low;
      credit_return_max[p] = high;
    end
  endfunction

  function automatic void set_initial_credits(int credits);
    for (int p = 0; p < ports; p++)
      initial_credits[p] = credits;
  endfunction

  function automatic void hold_line(longint unsigned byte_address, int release_cycle);
    for (int s = 0; s < 4; s++)
      hold_sector[(byte_address >> 5) + s] = release_cycle;
  endfunction

  // Apply a write beat under its dword enables.
  function automatic void write_sector(longint unsigned sector_address, logic [255:0] data, logic [7:0] enables);
    logic [255:0] value;
    value = read_sector(sector_address);
    for (int k = 0; k < 8; k++)
      if (enables[k])
        value[32*k +: 32] = data[32*k +: 32];
    image[sector_address] = value;
  endfunction

  function automatic logic [319:0] build_response(response_t entry);
    logic [319:0] beat;
    logic [255:0] data;
    logic [9:0]   check;
    int           kind;
    int           first;
    int           second;

    beat = {random32(), random32(), random256()};
    beat[273:266] = entry.tag;
    beat[274] = entry.write;
    beat[275] = 1'b0;
    beat[276] = entry.generation;

    if (entry.write) begin
      if (ack_slice_percent > 0 && chance(ack_slice_percent))
        beat[275] = 1'b1;
      return beat;
    end

    data = entry.data;
    check = ecc_encode(data);
    kind = INJECT_NONE;
    if (forced_flips.size() > 0) begin
      flip_codeword_bit(data, check, forced_flips.pop_front());
      beat[255:0] = data;
      beat[265:256] = check;
      return beat;
    end
    if (single_percent > 0 && chance(single_percent))
      kind = INJECT_SINGLE;
    else if (double_percent > 0 && chance(double_percent))
      kind = INJECT_DOUBLE;
    else if (wide_percent > 0 && chance(wide_percent))
      kind = INJECT_WIDE;
    else if (slice_percent > 0 && chance(slice_percent))
      kind = INJECT_SLICE;

    case (kind)
      INJECT_SINGLE: flip_codeword_bit(data, check, random_range(0, 265));
      INJECT_DOUBLE: begin
        first = random_range(0, 265);
        second = random_range(0, 264);
        if (second >= first)
          second++;
        flip_codeword_bit(data, check, first);
        flip_codeword_bit(data, check, second);
      end
      INJECT_WIDE: begin
        // positions 3, 5 and 265 give syndrome 271 with odd parity
        data[0] = ~data[0];
        data[1] = ~data[1];
        data[255] = ~data[255];
      end
      INJECT_SLICE: beat[275] = 1'b1;
      default: ;
    endcase

    beat[255:0] = data;
    beat[265:256] = check;
    return beat;
  endfunction

  // SLICES
  always @(posedge clk) begin
    logic [319:0] beat;
    logic [319:0] request;
    response_t    entry;
    int           choice;
    int           count;
    bit           pulse;
    bit           draining;

    for (int p = 0; p < ports; p++) begin

      // Outputs are noise until a reset has reached the partition after power-up or a scan
      // shift, and a request counts only while the partition is out of reset. A shift
      // scrambles the generation bit, so responses owed across it are dropped.
      if (!ready[p] && outputs_known)
        reset_seen[p] = 1;
      if (!reset_seen[p] || !outputs_known) begin
        if (reset_seen[p]) begin
          pending[p].delete();
          credit_due[p].delete();
        end
        req_credit[p] <= 1'b0;
        rsp_valid[p] <= 1'b0;
        rsp_data[p] <= {random32(), random32(), random256()};
        continue;
      end

      // requests of one sector execute in arrival order, only the responses are reordered
      if (req_valid[p] && ready[p]) begin
        request = req_data[p];
        if (credits_held[p] == 0)
          fail($sformatf("mem%0d request without a credit from the slice", p));
        else
          credits_held[p]--;
        if (forbidden_last >= forbidden_first && longint'(request[317:283]) * 32 + 31 >= forbidden_first
            && longint'(request[317:283]) * 32 <= forbidden_last)
          fail($sformatf("mem%0d request for sector 0x%09h, which no request on rx names", p,
                         request[317:283]));
        entry.write = request[274];
        entry.sector_address = longint'(request[317:283]);
        entry.tag = request[282:275];
        entry.generation = request[318];
        entry.due = cycle + random_range(latency_min[p], latency_max[p]);
        entry.epoch = epoch[p];
        entry.data = read_sector(entry.sector_address);
        if (entry.write)
          write_sector(entry.sector_address, request[255:0], request[273:266]);
        pending[p].push_back(entry);
        credit_due[p].push_back(cycle + random_range(credit_return_min[p], credit_return_max[p]));
      end

      // A response to a request from before an earlier reset would carry the current
      // generation again, so it is dropped here when it comes due.
      for (int k = pending[p].size() - 1; k >= 0; k--)
        if (pending[p][k].epoch < epoch[p] - 1 && pending[p][k].due <= cycle) begin
          pending[p].delete(k);
          discarded++;
        end

      // credits
      pulse = 0;
      if (!ready[p]) begin
        if (ready_seen[p])
          epoch[p]++;
        ready_seen[p] = 0;
        credit_due[p].delete();
        credits_held[p] = 0;
      end else begin
        if (!ready_seen[p]) begin
          credits_owed[p] = initial_credits[p];
          first_credit_cycle[p] = -1;
        end
        ready_seen[p] = 1;
        // the first credit waits until every request taken before the reset has finished
        draining = 0;
        if (first_credit_cycle[p] < 0)
          foreach (pending[p][k])
            if (pending[p][k].epoch < epoch[p])
              draining = 1;
        if (!draining && cycle >= credit_hold_until[p]) begin
          if (credits_owed[p] > 0) begin
            credits_owed[p]--;
            pulse = 1;
          end else if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
            void'(credit_due[p].pop_front());
            pulse = 1;
          end
        end
      end
      if (pulse) begin
        credits_held[p]++;
        if (first_credit_cycle[p] < 0)
          first_credit_cycle[p] = cycle;
      end
      req_credit[p] <= pulse;

      // responses, picked at random among those due so that order varies
      choice = -1;
      if (ready[p] && cycle >= response_hold_until[p]) begin
        count = 0;
        foreach (pending[p][k]) begin
          if (pending[p][k].due <= cycle && pending[p][k].epoch >= epoch[p] - 1
              && !(hold_sector.exists(pending[p][k].sector_address)
                   && hold_sector[pending[p][k].sector_address] > cycle)) begin
            count++;
            if (random_range(1, count) == 1)
              choice = k;
          end
        end
      end
      if (choice >= 0) begin
        entry = pending[p][choice];
        pending[p].delete(choice);
        beat = build_response(entry);
        rsp_valid[p] <= 1'b1;
        rsp_data[p] <= beat;
      end else begin
        rsp_valid[p] <= 1'b0;
        rsp_data[p] <= {random32(), random32(), random256()};
      end
    end
  end

endmodule
