module rre_tb_apb
  import rre_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;          // read data under mask
    logic [31:0] mask;
    bit          error;             // expected pslverr
    int          wait_limit;        // most wait states, -1 unchecked
    bit          may_abort;         // apb_presetn may cut it short
  } access_t;

  int timeout_cycles = 4000;

  // Counting the first edge after the pin as 1, apb_pready and apb_pslverr are 0 from the third
  // edge after a fall, and an access completes at the seventh edge after a rise at the earliest.
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 7;

  // Accesses are queued by the tests and checked here when they complete, so that a
  // test step is one function call and one wait.
  access_t queue[$];
  access_t current;
  int      posted = 0;
  int      finished = 0;

  // RESULT OF THE LAST ACCESS
  logic [31:0] result_data = '0;
  bit          result_error = 0;
  int          wait_cycles = 0;

  int state = IDLE;
  int reset_edges = 0;
  int release_edges = 0;          // edges since apb_presetn rose, the first one counting 1

  // A pulse of apb_presetn between two edges is never sampled low, so its fall is latched.
  // The master then abandons its access at the next edge and may start another there.
  bit pulse_fell = 0;
  int pulses = 0;

  always @(negedge presetn)
    pulse_fell = 1;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void post(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                               bit error, int wait_limit, bit may_abort);
    access_t a;
    a.write = write;
    a.address = address;
    a.data = write ? data : '0;
    a.expected = data;
    a.mask = write ? '0 : mask;
    a.error = error;
    a.wait_limit = wait_limit;
    a.may_abort = may_abort;
    queue.push_back(a);
    posted++;
  endfunction

  function automatic void complete(bit completed);
    string name;
    name = $sformatf("APB %s of 0x%03h", current.write ? "write" : "read", current.address);
    finished++;
    if (!completed) begin
      if (!current.may_abort)
        fail($sformatf("%s aborted", name));
      return;
    end
    if (result_error != current.error)
      fail($sformatf("%s gave pslverr %0d", name, result_error));
    if (((result_data ^ current.expected) & current.mask) != 0)
      fail($sformatf("%s returned 0x%08h, expected 0x%08h under mask 0x%08h", name, result_data,
                     current.expected, current.mask));
    if (current.wait_limit >= 0 && wait_cycles > current.wait_limit)
      fail($sformatf("%s took %0d wait states, at most %0d", name, wait_cycles, current.wait_limit));
    if (release_edges < RELEASE_EDGES)
      fail($sformatf("%s completed %0d edges after apb_presetn rose, before the APB side left reset", name,
                     release_edges));
  endfunction

  // outputs come from registers, so they change only at a clock edge
  realtime edge_time = 0;

  always @(posedge pclk)
    edge_time = $realtime;

  always @(prdata or pready or pslverr)
    if ($realtime != edge_time && $realtime > 0)
      fail("an APB output changed between apb_pclk edges");

  // The bus is driven from this process alone, so that nonblocking updates keep their
  // meaning.
  always @(posedge pclk) begin
    bit pulse;
    pulse = pulse_fell && presetn;
    pulse_fell = 0;
    if (!presetn) begin
      release_edges = 0;
      reset_edges++;
      if (reset_edges >= RESET_EDGES && (pready || pslverr))
        fail("apb_pready or apb_pslverr high while apb_presetn is low");
      if (state != IDLE)
        complete(0);
      state = IDLE;
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      reset_edges = 0;
      release_edges++;
      if (pulse) begin
        pulses++;
        release_edges = 1;
        if (state != IDLE)
          complete(0);
        state = IDLE;
        psel <= 1'b0;
        penable <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (queue.size() > 0) begin
            current = queue.pop_front();
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= current.write;
            paddr <= current.address;
            pwdata <= current.write ? current.data : random32();
            wait_cycles = 0;
            state = SETUP;
          end
        end
        SETUP: begin
          penable <= 1'b1;
          state = ACCESS;
        end
        default: begin
          if (pready) begin
            result_data = prdata;
            result_error = pslverr;
            complete(1);
            psel <= 1'b0;
            penable <= 1'b0;
            pwrite <= 1'b0;
            paddr <= 12'(random32());
            state = IDLE;
          end else begin
            wait_cycles++;
            if (wait_cycles > timeout_cycles) begin
              fail($sformatf("APB access to 0x%03h never completed", current.address));
              complete(0);
              psel <= 1'b0;
              penable <= 1'b0;
              state = IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
