module rre_tb_link
  import rre_tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  output logic         rx_valid,
  output logic [255:0] rx_flit,
  input  logic         rx_credit,
  input  logic         rx_ready,
  input  logic         tx_valid,
  output logic         tx_credit,
  input  bit           outputs_known
);

  // SETTINGS
  int tx_initial_credits = 16;
  int tx_return_min = 1;      // cycles from a consumed flit to its credit
  int tx_return_max = 4;
  int tx_hold_until = 0;      // no tx credit leaves before this cycle
  int rx_gap_percent = 0;     // chance of an idle cycle between flits

  typedef struct {
    logic [255:0] header;
    int           data_flits;
    int           pause;        // idle cycles before the header
    int           data_pause;   // idle cycles before each data flit
    bit           fixed_data;   // data flits carry `data` instead of noise
    logic [255:0] data;
  } message_t;

  // STATE
  // Requests are queued whole and turned into flits as they go out, so that a test step
  // that sends one is a single short call.
  message_t messages[$];
  int       flit_index = 0;
  int       rx_credits = 0;
  int       pause_left = 0;
  bit       pause_loaded = 0;
  bit       ready_seen = 0;
  bit       reset_seen = 0;   // outputs before the first reset are noise
  int       tx_owed = 0;      // initial credits still to pulse
  int       tx_due[$];        // cycles at which consumed credits return
  int       first_credit_cycle = -1;
  int       cut_requests = 0;  // requests whose rest was dropped at a fall of rx_ready
  int       cut_flits = 0;     // flits of the last of them that were sent

  function automatic void push_request(logic [255:0] header, int data_flits, int pause, int data_pause);
    message_t m;
    m.header = header;
    m.data_flits = data_flits;
    m.pause = pause;
    m.data_pause = data_pause;
    m.fixed_data = 0;
    m.data = '0;
    messages.push_back(m);
  endfunction

  // The data flits of the request queued last all carry `data`.
  function automatic void fix_last_data(logic [255:0] data);
    messages[messages.size() - 1].fixed_data = 1;
    messages[messages.size() - 1].data = data;
  endfunction

  function automatic int pending();
    return messages.size();
  endfunction

  // A fall of rx_ready ends a partial request, whose remaining flits are dropped. Requests
  // not yet started wait for the next rise.
  function automatic void cut_off();
    if (flit_index > 0) begin
      void'(messages.pop_front());
      cut_requests++;
      cut_flits = flit_index;
    end
    flit_index = 0;
    pause_loaded = 0;
    pause_left = 0;
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_flit = '0;
    tx_credit = 1'b0;
  end

  // RECEIVE DIRECTION
  always @(posedge clk) begin
    logic [255:0] junk;
    bit           send;

    if (!reset_seen) begin
      reset_seen = !rx_ready && outputs_known;
      rx_valid <= 1'b0;
      rx_flit <= '0;
    end else if (!rx_ready || !outputs_known) begin
      if (ready_seen)
        cut_off();
      ready_seen = 0;
      rx_credits = 0;
      first_credit_cycle = -1;
    end else begin
      ready_seen = 1;
      if (rx_credit) begin
        rx_credits++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
      end
    end

    send = 0;
    if (rx_ready && outputs_known && messages.size() > 0) begin
      if (!pause_loaded) begin
        pause_left = flit_index == 0 ? messages[0].pause : messages[0].data_pause;
        if (rx_gap_percent > 0 && chance(rx_gap_percent))
          pause_left += 1;
        pause_loaded = 1;
      end
      if (pause_left > 0)
        pause_left--;
      else if (rx_credits > 0)
        send = 1;
    end

    if (send) begin
      // reserved header bits and bytes outside the request carry noise
      junk = random256();
      rx_valid <= 1'b1;
      if (flit_index == 0)
        rx_flit <= {junk[255:61], messages[0].header[60:0]};
      else if (messages[0].fixed_data)
        rx_flit <= messages[0].data;
      else
        rx_flit <= junk;
      pause_loaded = 0;
      rx_credits--;
      if (flit_index == messages[0].data_flits) begin
        void'(messages.pop_front());
        flit_index = 0;
      end else begin
        flit_index++;
      end
    end else begin
      junk = random256();
      rx_valid <= 1'b0;
      rx_flit <= junk;
    end
  end

  // TRANSMIT DIRECTION
  always @(posedge clk) begin
    bit pulse;

    if (!reset_seen || !rx_ready || !outputs_known) begin
      tx_owed = tx_initial_credits;
      tx_due.delete();
      tx_credit <= 1'b0;
    end else begin
      if (tx_valid)
        tx_due.push_back(cycle + random_range(tx_return_min, tx_return_max));
      pulse = 0;
      if (cycle >= tx_hold_until) begin
        if (tx_owed > 0) begin
          tx_owed--;
          pulse = 1;
        end else if (tx_due.size() > 0 && tx_due[0] <= cycle) begin
          void'(tx_due.pop_front());
          pulse = 1;
        end
      end
      tx_credit <= pulse;
    end
  end

endmodule
