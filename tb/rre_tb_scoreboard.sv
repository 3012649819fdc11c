module rre_tb_scoreboard
  import rre_tb_pkg::*;
(
  input  logic              clk,
  input  int                cycle,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              rx_valid,
  input  logic [255:0]      rx_flit,
  input  logic              rx_credit,
  input  logic              rx_ready,
  input  logic              tx_valid,
  input  logic [255:0]      tx_flit,
  input  logic [31:0]       tx_hdr,
  input  logic              tx_credit,
  input  logic [3:0]        mem_req_valid,
  input  logic [3:0][319:0] mem_req_data,
  input  logic [3:0]        mem_req_credit,
  input  logic [3:0]        mem_rsp_valid,
  input  logic [3:0][319:0] mem_rsp_data,
  input  logic [3:0]        mem_ready,
  input  logic [1:0]        cfg_hash_mode,
  input  logic [1:0]        cfg_order_mode,
  input  logic [1:0]        cfg_fixed_part,
  input  logic              cfg_ecc_enable,
  input  logic [7:0]        cfg_rx_limit,
  input  logic [6:0]        cfg_line_limit
);

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_CORR = 2'd1;
  localparam logic [1:0] ST_UNCORR = 2'd2;
  localparam logic [1:0] ST_MEM_ERR = 2'd3;

  localparam longint unsigned ADDRESS_MASK = 64'hff_ffff_ffff;
  localparam longint unsigned SECTOR_MASK = ADDRESS_MASK >> 5;
  localparam longint unsigned LINE_MASK = ADDRESS_MASK >> 7;

  typedef struct {
    int              seq;
    bit              write;
    bit              ordered;          // after CTRL.order_mode
    int              source;
    int              tag;
    longint unsigned address;
    int              bytes;
    longint unsigned first_sector;
    int              sectors;
    int              flits_seen;
    int              header_cycle;
    int              data_cycle;
    int              lines;
    int              lines_done;
    int              acks_left;
    int              ack_cycle;
    int              first_issue_cycle;
  } request_t;

  typedef struct {
    int                request;
    int                index;
    bit                last;
    longint unsigned   line_address;   // byte address [39:7]
    int                partition;
    logic [3:0]        mask;
    logic [3:0][7:0]   dwords;         // touched dwords of each sector
    logic [3:0][255:0] data;           // write data
    bit                issued;         // write: matched to a memory line
    logic [3:0]        requested;      // write: sectors sent to memory
    bit                acked;          // write: every sector acknowledged
    logic [1:0]        status;         // write: from the acknowledgements
    int                last_response_cycle;
  } line_t;

  // A line as seen at one memory port under one line id.
  typedef struct {
    bit                open;
    bit                write;
    int                line;           // write: the line it carries
    longint unsigned   line_address;
    logic [3:0]        requested;
    logic [3:0]        responded;
    logic [1:0]        status;
    logic [3:0][255:0] data;           // read data expected on tx
    logic [3:0][255:0] stored;         // reference image when each read sector was requested
    logic [3:0]        data_known;
    int                first_cycle;
    logic [3:0][31:0]  sector_cycle;   // edge of each sector request
    int                last_response_cycle;
  } slot_t;

  // A line whose memory requests are known, kept to check the order of later ones.
  typedef struct {
    int                request;
    bit                write;
    bit                ordered;
    int                partition;
    longint unsigned   line_address;
    logic [3:0]        mask;
    int                first_cycle;
    logic [3:0][31:0]  sector_cycle;
  } history_t;

  // REQUEST STATE
  request_t requests[int];
  line_t    lines[int];                // key: request * 4 + line index
  int       by_tag[int];               // key: source * 1024 + tag
  int       source_requests[32][$];    // outstanding requests of each source, oldest first
  int       source_writes[32][$];      // every write of each source since reset, oldest first
  int       write_ack_cycle[int];      // edge of a write's last acknowledgement
  history_t history[32][$];
  int       next_request = 0;
  int       outstanding = 0;
  int       rx_data_request = -1;      // write still taking data flits

  // MEMORY SIDE
  slot_t slots[4][64];
  slot_t finished[4][$];               // read lines whose line id was reused before their packet left

  // REFERENCE IMAGE, written at the memory port from rx data
  logic [255:0] reference[longint unsigned];

  // CREDIT STATE
  int rx_outstanding = 0;
  int tx_credits = 0;
  int mem_credits[4];

  // RESET GENERATION
  // A reset asserts in each domain through four stages after the pin and releases through five,
  // and its registers follow one edge later. The partitions follow two cycles behind the top. The
  // counts are the edges after the pin changes at which the bench first samples the new value.
  // With test_mode set the resets follow the pin, and the counts drop by the synchronizer's stages.
  localparam int TOP_RESET_EDGES = 6;
  localparam int TOP_READY_EDGES = 7;
  localparam int SYNC_RESET_EDGES = 4;
  localparam int SYNC_READY_EDGES = 5;
  localparam int PART_DELAY_EDGES = 2;

  function automatic int top_edges(int func_edges, int sync_edges);
    return test_mode ? func_edges - sync_edges : func_edges;
  endfunction

  bit in_reset = 1;                    // nothing is judged before the first reset
  bit outputs_known = 0;               // a reset has reached the outputs since power-up or a scan shift
  int reset_edges = 0;
  int release_edges = 0;
  bit rx_ready_seen = 0;
  bit [3:0] mem_ready_seen = '0;
  line_t reset_lines[int];             // lines lost in the reset, for requests still leaving
  int    window_data_left = 0;         // data flits the link still sends in the reset window
  int    window_beats_left = 0;        // flits of a tx packet still leaving in the reset window
  bit    window_cut_seen = 0;
  int    cut_packets = 0;              // tx packets cut short by a fall of rx_ready
  bit generation_known[4];             // each partition keeps its own generation bit
  bit generation[4];

  // PACKET ASSEMBLY
  int                packet_line = -1;
  int                packet_beat = 0;
  int                packet_length = 0;
  int                packet_cycle = 0;
  logic [31:0]       packet_header;
  logic [3:0][255:0] packet_data;

  // COUNTS, cleared with the registers they mirror
  int lines_done = 0;
  int corrected = 0;
  int uncorrectable = 0;
  int memory_errors = 0;
  int stale_responses = 0;

  // MEASUREMENTS
  int max_issue_latency = -1;
  int max_return_latency = -1;
  int last_issue_latency = -1;
  int last_return_latency = -1;
  int issue_latency_of[int];
  int issue_cycle_of[int];
  int ack_cycle_of[int];
  int done_cycle_of[int];
  int done_per_source[32];
  bit record_sop = 0;
  int read_sop_cycles[$];
  int max_open_lines = 0;
  int first_header_cycle = -1;

  initial begin
    for (int p = 0; p < ports; p++) begin
      mem_credits[p] = 0;
      generation_known[p] = 0;
      generation[p] = 0;
      for (int l = 0; l < line_ids; l++)
        slots[p][l].open = 0;
    end
    for (int s = 0; s < 32; s++)
      done_per_source[s] = 0;
    packet_header = '0;
    packet_data = '0;
  end

  // Measurements of an earlier request with the same source and tag are dropped when a
  // test sends a new one.
  function automatic void forget(int key);
    issue_cycle_of.delete(key);
    issue_latency_of.delete(key);
    ack_cycle_of.delete(key);
    done_cycle_of.delete(key);
  endfunction

  function automatic int rx_limit();
    return cfg_rx_limit == 0 ? 1 : int'(cfg_rx_limit);
  endfunction

  function automatic int line_limit();
    if (cfg_line_limit == 0)
      return 1;
    return cfg_line_limit > rre_pkg::PART_LINES ? rre_pkg::PART_LINES : int'(cfg_line_limit);
  endfunction

  function automatic logic [255:0] reference_sector(longint unsigned sector_address);
    if (reference.exists(sector_address))
      return reference[sector_address];
    return initial_sector(sector_address);
  endfunction

  function automatic string describe(int id);
    request_t r;
    r = requests[id];
    return $sformatf("%s%s src %0d tag %0d addr 0x%010h len %0d", r.ordered ? "ordered " : "",
                     r.write ? "write" : "read", r.source, r.tag, r.address, r.bytes / 4);
  endfunction

  function automatic void report_outstanding(int limit);
    int shown;
    shown = 0;
    foreach (requests[id]) begin
      if (shown == limit)
        break;
      $display("  outstanding %s: header at cycle %0d, issued at %0d, lines done %0d of %0d, acks left %0d",
               describe(id), requests[id].header_cycle, requests[id].first_issue_cycle,
               requests[id].lines_done, requests[id].lines, requests[id].acks_left);
      shown++;
    end
    for (int p = 0; p < ports; p++)
      for (int l = 0; l < line_ids; l++)
        if (slots[p][l].open && slots[p][l].requested != slots[p][l].responded)
          $display("  mem%0d line id %0d: line 0x%09h requested 0x%0h responded 0x%0h", p, l,
                   slots[p][l].line_address, slots[p][l].requested, slots[p][l].responded);
  endfunction

  // Memory lines never claimed by a packet.
  function automatic int unclaimed();
    int count;
    count = 0;
    for (int p = 0; p < ports; p++) begin
      count += finished[p].size();
      for (int l = 0; l < line_ids; l++)
        if (slots[p][l].open)
          count++;
    end
    return count;
  endfunction

  // READ LINE RESERVATION
  // Two reads of one line in flight could not be told apart at the memory port, so the
  // tests keep at most one and the scoreboard holds the count.
  int read_lines_held[longint unsigned];

  function automatic bit read_lines_free(longint unsigned address, int dwords);
    longint unsigned first_line;
    longint unsigned last_line;
    first_line = address >> 7;
    last_line = ((address + longint'(dwords * 4) - 1) & ADDRESS_MASK) >> 7;
    for (longint unsigned k = 0; k <= ((last_line - first_line) & LINE_MASK); k++)
      if (read_lines_held.exists((first_line + k) & LINE_MASK))
        return 0;
    return 1;
  endfunction

  function automatic void hold_read_lines(longint unsigned address, int dwords);
    longint unsigned first_line;
    longint unsigned last_line;
    longint unsigned line;
    first_line = address >> 7;
    last_line = ((address + longint'(dwords * 4) - 1) & ADDRESS_MASK) >> 7;
    for (longint unsigned k = 0; k <= ((last_line - first_line) & LINE_MASK); k++) begin
      line = (first_line + k) & LINE_MASK;
      if (read_lines_held.exists(line))
        read_lines_held[line]++;
      else
        read_lines_held[line] = 1;
    end
  endfunction

  function automatic void release_read_line(longint unsigned line);
    if (!read_lines_held.exists(line))
      return;
    read_lines_held[line]--;
    if (read_lines_held[line] == 0)
      read_lines_held.delete(line);
  endfunction

  function automatic void release_read_lines(longint unsigned address, int dwords);
    longint unsigned first_line;
    longint unsigned last_line;
    first_line = address >> 7;
    last_line = ((address + longint'(dwords * 4) - 1) & ADDRESS_MASK) >> 7;
    for (longint unsigned k = 0; k <= ((last_line - first_line) & LINE_MASK); k++)
      release_read_line((first_line + k) & LINE_MASK);
  endfunction

  // RESET
  // Read reservations of requests lost in the reset are returned. Requests that the link
  // has not started keep theirs, since it sends them after the reset.
  function automatic void clear_state();
    foreach (lines[uid])
      if (!requests[lines[uid].request].write)
        release_read_line(lines[uid].line_address);
    reset_lines = lines;
    window_data_left = 0;
    if (rx_data_request >= 0)
      window_data_left = requests[rx_data_request].sectors - requests[rx_data_request].flits_seen;
    window_beats_left = packet_line >= 0 ? packet_length - packet_beat : 0;
    window_cut_seen = 0;
    requests.delete();
    lines.delete();
    by_tag.delete();
    for (int p = 0; p < ports; p++) begin
      mem_credits[p] = 0;
      finished[p].delete();
      for (int l = 0; l < line_ids; l++)
        slots[p][l].open = 0;
    end
    for (int s = 0; s < 32; s++) begin
      source_requests[s].delete();
      source_writes[s].delete();
      history[s].delete();
    end
    write_ack_cycle.delete();
    outstanding = 0;
    first_header_cycle = -1;
    rx_data_request = -1;
    rx_outstanding = 0;
    tx_credits = 0;
    packet_line = -1;
    lines_done = 0;
    corrected = 0;
    uncorrectable = 0;
    memory_errors = 0;
    stale_responses = 0;
  endfunction

  // RX HEADER
  function automatic void take_header(logic [255:0] flit);
    request_t        r;
    line_t           l;
    longint unsigned last_byte;
    longint unsigned first_line;
    longint unsigned sector;
    longint unsigned byte_address;
    int              id;
    int              key;

    r.write = flit[0];
    case (cfg_order_mode)
      2'd1: r.ordered = 1;
      2'd2: r.ordered = 0;
      default: r.ordered = flit[1];
    endcase
    r.source = int'(flit[6:2]);
    r.tag = int'(flit[16:7]);
    r.address = longint'(flit[54:17]) << 2;
    r.bytes = (int'(flit[60:55]) + 1) * 4;
    last_byte = (r.address + longint'(r.bytes) - 1) & ADDRESS_MASK;
    r.first_sector = r.address >> 5;
    r.sectors = int'(((last_byte >> 5) - r.first_sector) & SECTOR_MASK) + 1;
    first_line = r.address >> 7;
    r.lines = int'(((last_byte >> 7) - first_line) & LINE_MASK) + 1;
    r.flits_seen = 0;
    r.header_cycle = cycle;
    if (first_header_cycle < 0)
      first_header_cycle = cycle;
    r.data_cycle = r.write ? -1 : cycle;
    r.lines_done = 0;
    r.acks_left = r.write ? r.sectors : 0;
    r.ack_cycle = -1;
    r.first_issue_cycle = -1;
    r.seq = next_request;
    id = next_request;
    next_request++;

    key = r.source * 1024 + r.tag;
    if (by_tag.exists(key))
      fail($sformatf("bench reused source %0d tag %0d while outstanding", r.source, r.tag));
    by_tag[key] = id;
    requests[id] = r;
    outstanding++;

    for (int i = 0; i < r.lines; i++) begin
      l.request = id;
      l.index = i;
      l.last = (i == r.lines - 1);
      l.line_address = (first_line + longint'(i)) & LINE_MASK;
      l.partition = line_partition(33'(l.line_address), cfg_hash_mode, cfg_fixed_part);
      l.mask = '0;
      l.dwords = '0;
      l.data = '0;
      l.issued = 0;
      l.requested = '0;
      l.acked = 0;
      l.status = ST_OK;
      l.last_response_cycle = -1;
      for (int s = 0; s < 4; s++) begin
        sector = l.line_address * 4 + longint'(s);
        for (int d = 0; d < 8; d++) begin
          byte_address = sector * 32 + longint'(d * 4);
          if (((byte_address - r.address) & ADDRESS_MASK) < longint'(r.bytes)) begin
            l.dwords[s][d] = 1'b1;
            l.mask[s] = 1'b1;
          end
        end
      end
      lines[id * 4 + i] = l;
    end

    source_requests[r.source].push_back(id);
    if (r.write) begin
      source_writes[r.source].push_back(id);
      rx_data_request = id;
    end
  endfunction

  // RX DATA FLIT
  function automatic void take_data(logic [255:0] flit);
    int              id;
    longint unsigned sector;
    int              uid;
    int              s;
    id = rx_data_request;
    sector = (requests[id].first_sector + longint'(requests[id].flits_seen)) & SECTOR_MASK;
    uid = id * 4 + int'(((sector >> 2) - (requests[id].address >> 7)) & LINE_MASK);
    s = int'(sector & 3);
    lines[uid].data[s] = flit;
    requests[id].flits_seen++;
    if (requests[id].flits_seen == requests[id].sectors) begin
      requests[id].data_cycle = cycle;
      rx_data_request = -1;
    end
  endfunction

  // ORDERING RULE
  // Checked when a line's memory requests become known: for a write when all its sectors
  // have gone out, for a read when its packet claims them. An ordered request waits until
  // every earlier write of its source is acknowledged, counted from an earlier edge. Lines of
  // one source and class reach a partition in arrival order, and where one of two such
  // lines is a write they reach each shared sector in arrival order.
  function automatic string order_fault(int id, int partition, longint unsigned line_address, logic [3:0] mask,
                                        int first_cycle, logic [3:0][31:0] sector_cycle);
    request_t r;
    history_t h;
    int       w;
    r = requests[id];
    if (r.write && (r.data_cycle < 0 || r.data_cycle >= first_cycle))
      return "write issued before its data flits were all received";
    if (r.ordered)
      foreach (source_writes[r.source][k]) begin
        w = source_writes[r.source][k];
        if (w >= id)
          break;
        if (!write_ack_cycle.exists(w) || write_ack_cycle[w] >= first_cycle)
          return $sformatf("ordered request issued at %0d before earlier write %0d of its source was acknowledged",
                           first_cycle, w);
      end
    foreach (history[r.source][k]) begin
      h = history[r.source][k];
      if (h.request == id || h.ordered != r.ordered)
        continue;
      if (h.partition == partition && (h.request < id) != (h.first_cycle < first_cycle))
        return $sformatf("line issued at %0d out of arrival order with a line of request %0d issued at %0d",
                         first_cycle, h.request, h.first_cycle);
      if (h.line_address == line_address && (h.write || r.write))
        for (int j = 0; j < 4; j++)
          if (h.mask[j] && mask[j] && (h.request < id) != (h.sector_cycle[j] < sector_cycle[j]))
            return $sformatf("sector %0d reached memory at %0d out of arrival order with request %0d at %0d", j,
                             sector_cycle[j], h.request, h.sector_cycle[j]);
    end
    return "";
  endfunction

  function automatic void record_line(int uid, int first_cycle, logic [3:0][31:0] sector_cycle);
    history_t h;
    int       id;
    int       key;
    id = lines[uid].request;
    h.request = id;
    h.write = requests[id].write;
    h.ordered = requests[id].ordered;
    h.partition = lines[uid].partition;
    h.line_address = lines[uid].line_address;
    h.mask = lines[uid].mask;
    h.first_cycle = first_cycle;
    h.sector_cycle = sector_cycle;
    history[requests[id].source].push_back(h);
    if (requests[id].first_issue_cycle < 0 || first_cycle < requests[id].first_issue_cycle) begin
      requests[id].first_issue_cycle = first_cycle;
      key = requests[id].source * 1024 + requests[id].tag;
      last_issue_latency = first_cycle - 1 - requests[id].header_cycle;
      issue_latency_of[key] = last_issue_latency;
      issue_cycle_of[key] = first_cycle;
      if (!requests[id].write && last_issue_latency > max_issue_latency)
        max_issue_latency = last_issue_latency;
    end
  endfunction

  // LINE MATCHING
  // A memory request names its line only by line id. A write line is found by address and
  // data. A read line id collects its sectors and is claimed later by the packet of its
  // line, which is unique because the tests keep one read of a line in flight at most.
  function automatic bit write_matches(int uid, int s, logic [319:0] beat, line_t l);
    if (beat[273:266] != l.dwords[s])
      return 0;
    for (int d = 0; d < 8; d++)
      if (l.dwords[s][d] && beat[32*d +: 32] != l.data[s][32*d +: 32])
        return 0;
    return 1;
  endfunction

  function automatic int pick_write(int p, longint unsigned line_address, int s, logic [319:0] beat);
    int best;
    best = -1;
    foreach (lines[uid]) begin
      if (lines[uid].partition == p && lines[uid].line_address == line_address && lines[uid].mask[s]
          && requests[lines[uid].request].write && !lines[uid].issued) begin
        if (write_matches(uid, s, beat, lines[uid]))
          return uid;
        if (best < 0)
          best = uid;
      end
    end
    return best;
  endfunction

  function automatic bit read_expected(int p, longint unsigned line_address, int s);
    foreach (lines[uid])
      if (lines[uid].partition == p && lines[uid].line_address == line_address && lines[uid].mask[s]
          && !requests[lines[uid].request].write)
        return 1;
    return 0;
  endfunction

  function automatic bit read_enables_fit(int p, longint unsigned line_address, int s, logic [7:0] enables);
    foreach (lines[uid])
      if (lines[uid].partition == p && lines[uid].line_address == line_address && lines[uid].mask[s]
          && !requests[lines[uid].request].write && lines[uid].dwords[s] == enables)
        return 1;
    return 0;
  endfunction

  function automatic int busy_lines(int p);
    int count;
    count = 0;
    for (int l = 0; l < line_ids; l++)
      if (slots[p][l].open && slots[p][l].requested != slots[p][l].responded)
        count++;
    return count;
  endfunction

  function automatic void open_slot(int p, int line_id, bit write, longint unsigned line_address, int uid);
    slots[p][line_id].open = 1;
    slots[p][line_id].write = write;
    slots[p][line_id].line = uid;
    slots[p][line_id].line_address = line_address;
    slots[p][line_id].requested = '0;
    slots[p][line_id].responded = '0;
    slots[p][line_id].status = ST_OK;
    slots[p][line_id].data = '0;
    slots[p][line_id].data_known = '0;
    slots[p][line_id].first_cycle = cycle;
    slots[p][line_id].sector_cycle = '0;
    slots[p][line_id].last_response_cycle = -1;
  endfunction

  // MEMORY REQUEST
  function automatic void take_mem_request(int p, logic [319:0] beat);
    bit              write;
    int              line_id;
    int              s;
    longint unsigned sector;
    longint unsigned line_address;
    int              uid;
    int              id;
    string           fault;
    logic [255:0]    expected;

    write = beat[274];
    line_id = int'(beat[280:275]);
    s = int'(beat[282:281]);
    sector = longint'(beat[317:283]);
    line_address = sector >> 2;

    if (generation_known[p] && beat[318] != generation[p])
      fail($sformatf("mem%0d request carries reset generation %0d, expected %0d", p, beat[318], generation[p]));
    if (!generation_known[p]) begin
      generation_known[p] = 1;
      generation[p] = beat[318];
    end
    if (beat[319])
      fail($sformatf("mem%0d request reserved bit set", p));
    if (int'(sector & 3) != s)
      fail($sformatf("mem%0d request tag sector %0d differs from address sector %0d", p, s, sector & 3));
    if (beat[265:256] != ecc_encode(beat[255:0]))
      fail($sformatf("mem%0d request check bits 0x%03h, expected 0x%03h", p, beat[265:256], ecc_encode(beat[255:0])));
    if (!write && beat[255:0] != '0)
      fail($sformatf("mem%0d read request carries nonzero data", p));

    // a line id in use either takes one more sector or has finished its line
    if (slots[p][line_id].open) begin
      if (slots[p][line_id].write) begin
        if (!write || slots[p][line_id].line_address != line_address || slots[p][line_id].requested[s]
            || !lines[slots[p][line_id].line].mask[s]) begin
          fail($sformatf("mem%0d line id %0d reused for sector 0x%09h while its write line is open", p, line_id,
                         sector));
          return;
        end
      end else if (write || slots[p][line_id].line_address != line_address || slots[p][line_id].requested[s]) begin
        if (slots[p][line_id].requested != slots[p][line_id].responded) begin
          fail($sformatf("mem%0d line id %0d reused for sector 0x%09h while its read sectors are outstanding (line 0x%09h requested 0x%0h responded 0x%0h)", p,
                         line_id, sector, slots[p][line_id].line_address, slots[p][line_id].requested, slots[p][line_id].responded));
          return;
        end
        finished[p].push_back(slots[p][line_id]);
        slots[p][line_id].open = 0;
      end
    end

    // a free line id opens a line
    if (!slots[p][line_id].open) begin
      uid = -1;
      if (write)
        uid = pick_write(p, line_address, s, beat);
      if (write ? uid < 0 : !read_expected(p, line_address, s)) begin
        fail($sformatf("mem%0d %s request for sector 0x%09h matches no outstanding line of this partition",
                       p, write ? "write" : "read", sector));
        return;
      end
      if (write)
        lines[uid].issued = 1;
      open_slot(p, line_id, write, line_address, uid);
    end
    slots[p][line_id].requested[s] = 1'b1;
    slots[p][line_id].sector_cycle[s] = cycle;
    slots[p][line_id].stored[s] = reference_sector(sector);

    if (busy_lines(p) > max_open_lines)
      max_open_lines = busy_lines(p);
    if (busy_lines(p) > line_limit())
      fail($sformatf("mem%0d has %0d lines in flight, line limit %0d", p, busy_lines(p), line_limit()));

    if (!write) begin
      if (!read_enables_fit(p, line_address, s, beat[273:266]))
        fail($sformatf("mem%0d read dword enables 0x%02h for sector 0x%09h fit no outstanding read", p,
                       beat[273:266], sector));
      return;
    end

    uid = slots[p][line_id].line;
    id = lines[uid].request;
    if (beat[273:266] != lines[uid].dwords[s])
      fail($sformatf("mem%0d write dword enables 0x%02h, expected 0x%02h (%s)", p, beat[273:266],
                     lines[uid].dwords[s], describe(id)));
    lines[uid].requested[s] = 1'b1;
    expected = reference_sector(sector);
    for (int d = 0; d < 8; d++) begin
      if (lines[uid].dwords[s][d]) begin
        if (beat[32*d +: 32] != lines[uid].data[s][32*d +: 32])
          fail($sformatf("mem%0d write data sector 0x%09h dword %0d is 0x%08h, expected 0x%08h (%s)", p,
                         sector, d, beat[32*d +: 32], lines[uid].data[s][32*d +: 32], describe(id)));
        expected[32*d +: 32] = lines[uid].data[s][32*d +: 32];
      end
    end
    reference[sector] = expected;

    // a write line is judged once all its sectors have gone out
    if (lines[uid].requested == lines[uid].mask) begin
      fault = order_fault(id, p, line_address, lines[uid].mask, slots[p][line_id].first_cycle,
                          slots[p][line_id].sector_cycle);
      if (fault != "")
        fail($sformatf("mem%0d: %s line %0d: %s", p, describe(id), lines[uid].index, fault));
      record_line(uid, slots[p][line_id].first_cycle, slots[p][line_id].sector_cycle);
    end
  endfunction

  // MEMORY RESPONSE
  function automatic void take_mem_response(int p, logic [319:0] beat);
    bit              write;
    bit              slice_error;
    int              line_id;
    int              s;
    int              uid;
    int              id;
    int              kind;
    logic [255:0]    fixed;
    logic [1:0]      status;
    longint unsigned sector;

    write = beat[274];
    slice_error = beat[275];
    line_id = int'(beat[271:266]);
    s = int'(beat[273:272]);

    if (!generation_known[p] || beat[276] != generation[p]) begin
      stale_responses++;
      return;
    end
    if (!slots[p][line_id].open || !slots[p][line_id].requested[s] || slots[p][line_id].responded[s]
        || slots[p][line_id].write != write) begin
      fail($sformatf("bench memory answered mem%0d line id %0d sector %0d, which has no request in flight",
                     p, line_id, s));
      return;
    end
    slots[p][line_id].responded[s] = 1'b1;
    sector = slots[p][line_id].line_address * 4 + longint'(s);

    status = ST_OK;
    if (write) begin
      uid = slots[p][line_id].line;
      id = lines[uid].request;
      if (slice_error) begin
        status = ST_MEM_ERR;
        memory_errors++;
      end
      requests[id].acks_left--;
      if (requests[id].acks_left == 0) begin
        requests[id].ack_cycle = cycle;
        write_ack_cycle[id] = cycle;
        ack_cycle_of[requests[id].source * 1024 + requests[id].tag] = cycle;
      end
    end else begin
      kind = ecc_decode(beat[255:0], beat[265:256], fixed);
      if (!slice_error && kind != ECC_UNCORRECTABLE && fixed != slots[p][line_id].stored[s])
        fail($sformatf("bench memory returned sector 0x%09h unlike the reference image", sector));
      if (slice_error) begin
        status = ST_MEM_ERR;
        memory_errors++;
      end else if (!cfg_ecc_enable || kind == ECC_CLEAN) begin
        slots[p][line_id].data[s] = beat[255:0];
        slots[p][line_id].data_known[s] = 1'b1;
      end else if (kind == ECC_CORRECTED) begin
        status = ST_CORR;
        corrected++;
        slots[p][line_id].data[s] = fixed;
        slots[p][line_id].data_known[s] = 1'b1;
      end else begin
        status = ST_UNCORR;
        uncorrectable++;
      end
    end
    if (status > slots[p][line_id].status)
      slots[p][line_id].status = status;
    if (slots[p][line_id].responded == slots[p][line_id].requested)
      slots[p][line_id].last_response_cycle = cycle;

    // a write line closes with its last acknowledgement
    if (write && slots[p][line_id].responded == lines[slots[p][line_id].line].mask) begin
      uid = slots[p][line_id].line;
      lines[uid].acked = 1;
      lines[uid].status = slots[p][line_id].status;
      lines[uid].last_response_cycle = cycle;
      slots[p][line_id].open = 0;
    end
  endfunction

  // TX PACKETS
  function automatic void start_packet(logic [31:0] header);
    int       key;
    int       id;
    int       uid;
    int       index;
    line_t    l;
    request_t r;

    key = int'(header[4:0]) * 1024 + int'(header[14:5]);
    index = int'(header[16:15]);
    if (!header[31]) begin
      fail($sformatf("tx flit outside a packet without sop, header 0x%08h", header));
      return;
    end
    if (!by_tag.exists(key)) begin
      fail($sformatf("tx packet for source %0d tag %0d, which is not outstanding", header[4:0], header[14:5]));
      return;
    end
    id = by_tag[key];
    r = requests[id];
    if (index >= r.lines) begin
      fail($sformatf("tx packet line index %0d beyond the lines of %s", index, describe(id)));
      return;
    end
    uid = id * 4 + index;
    if (!lines.exists(uid)) begin
      fail($sformatf("tx packet repeats line %0d of %s", index, describe(id)));
      return;
    end
    l = lines[uid];
    if (header[30:26] != 0)
      fail($sformatf("tx header reserved bits set: 0x%08h", header));
    if (header[24:21] != l.mask)
      fail($sformatf("tx header sector mask 0x%0h, expected 0x%0h (%s line %0d)", header[24:21], l.mask,
                     describe(id), index));
    if (header[20] != l.last)
      fail($sformatf("tx header last_line %0d, expected %0d (%s line %0d)", header[20], l.last, describe(id), index));
    if (header[17] != r.write)
      fail($sformatf("tx header opcode %0d, expected %0d (%s)", header[17], r.write, describe(id)));

    if (r.ordered) begin
      foreach (source_requests[r.source][k]) begin
        if (source_requests[r.source][k] == id)
          break;
        if (requests[source_requests[r.source][k]].write)
          fail($sformatf("tx packet of %s before every line of earlier %s left", describe(id),
                         describe(source_requests[r.source][k])));
      end
    end
    if (!r.write && tx_credits < 4)
      fail($sformatf("tx read packet started with %0d credits", tx_credits));

    packet_line = uid;
    packet_beat = 0;
    packet_length = r.write ? 1 : 4;
    packet_header = header;
    packet_cycle = cycle;
    packet_data = '0;
  endfunction

  // Why the read packet cannot carry the memory line `slot`, or "" when it can.
  function automatic string read_mismatch(int uid, slot_t slot);
    line_t l;
    int    bad_sector;
    int    bad_dword;
    l = lines[uid];
    if (slot.requested != l.mask || slot.responded != l.mask)
      return $sformatf("left before its sectors returned (requested 0x%0h, responded 0x%0h of 0x%0h)",
                       slot.requested, slot.responded, l.mask);
    if (slot.last_response_cycle >= packet_cycle)
      return "left in the cycle its last sector returned";
    if (packet_header[19:18] != slot.status)
      return $sformatf("header status %0d, expected %0d", packet_header[19:18], slot.status);
    bad_sector = -1;
    for (int j = 0; j < 4; j++)
      if (bad_sector < 0 && (l.mask[j] ? slot.data_known[j] && packet_data[j] != slot.data[j] : packet_data[j] != '0))
        bad_sector = j;
    if (bad_sector < 0)
      return "";
    if (!l.mask[bad_sector])
      return $sformatf("flit %0d carries nonzero data for an untouched sector", bad_sector);
    bad_dword = 0;
    while (packet_data[bad_sector][32*bad_dword +: 32] == slot.data[bad_sector][32*bad_dword +: 32])
      bad_dword++;
    return $sformatf("sector %0d dword %0d is 0x%08h, expected 0x%08h", bad_sector, bad_dword,
                     packet_data[bad_sector][32*bad_dword +: 32], slot.data[bad_sector][32*bad_dword +: 32]);
  endfunction

  // Claim the memory line that a read packet carries, and judge its order there.
  function automatic string claim_read(int uid, output int last_response);
    line_t l;
    string reason;
    string first_reason;
    string fault;
    int    p;
    int    chosen;
    int    chosen_finished;
    slot_t slot;
    l = lines[uid];
    p = l.partition;
    first_reason = "";
    fault = "";
    chosen = -1;
    chosen_finished = -1;
    for (int k = 0; k < line_ids && chosen < 0; k++) begin
      if (slots[p][k].open && !slots[p][k].write && slots[p][k].line_address == l.line_address) begin
        reason = read_mismatch(uid, slots[p][k]);
        if (reason == "") begin
          fault = order_fault(l.request, p, l.line_address, l.mask, slots[p][k].first_cycle, slots[p][k].sector_cycle);
          if (fault == "" || first_reason == "") begin
            chosen = fault == "" ? k : -1;
            if (fault != "")
              first_reason = {"slot ", fault};
          end
        end else if (first_reason == "") begin
          first_reason = reason;
        end
      end
    end
    foreach (finished[p][k]) begin
      if (chosen >= 0 || chosen_finished >= 0)
        break;
      if (finished[p][k].line_address == l.line_address) begin
        reason = read_mismatch(uid, finished[p][k]);
        if (reason == "") begin
          fault = order_fault(l.request, p, l.line_address, l.mask, finished[p][k].first_cycle,
                              finished[p][k].sector_cycle);
          if (fault == "")
            chosen_finished = k;
          else if (first_reason == "")
            first_reason = {"slot ", fault};
        end else if (first_reason == "") begin
          first_reason = reason;
        end
      end
    end
    if (chosen >= 0) begin
      slot = slots[p][chosen];
      slots[p][chosen].open = 0;
    end else if (chosen_finished >= 0) begin
      slot = finished[p][chosen_finished];
      finished[p].delete(chosen_finished);
    end else begin
      return first_reason == "" ? $sformatf("no memory request for it reached mem%0d", p) : first_reason;
    end
    last_response = slot.last_response_cycle;
    record_line(uid, slot.first_cycle, slot.sector_cycle);
    return "";
  endfunction

  function automatic string write_mismatch(int uid);
    line_t l;
    l = lines[uid];
    if (!l.acked)
      return "left before all its sectors were acknowledged";
    if (l.last_response_cycle >= packet_cycle)
      return "left in the cycle its last acknowledgement returned";
    if (packet_header[19:18] != l.status)
      return $sformatf("header status %0d, expected %0d", packet_header[19:18], l.status);
    if (packet_data[0] != '0)
      return "carries nonzero data";
    return "";
  endfunction

  function automatic void finish_packet();
    int    id;
    int    key;
    int    uid;
    int    last_response;
    string reason;

    uid = packet_line;
    id = lines[uid].request;
    last_response = lines[uid].last_response_cycle;
    if (requests[id].write)
      reason = write_mismatch(uid);
    else
      reason = claim_read(uid, last_response);
    if (reason != "")
      fail($sformatf("tx packet of %s line %0d %s", describe(id), lines[uid].index, reason));

    if (last_response >= 0) begin
      last_return_latency = packet_cycle - 1 - last_response;
      if (!requests[id].write && last_return_latency > max_return_latency)
        max_return_latency = last_return_latency;
    end
    if (!requests[id].write && record_sop)
      read_sop_cycles.push_back(packet_cycle);
    if (!requests[id].write)
      release_read_line(lines[uid].line_address);

    lines.delete(uid);
    packet_line = -1;
    lines_done++;
    requests[id].lines_done++;
    if (requests[id].lines_done == requests[id].lines) begin
      key = requests[id].source * 1024 + requests[id].tag;
      done_cycle_of[key] = cycle;
      done_per_source[requests[id].source]++;
      by_tag.delete(key);
      foreach (source_requests[requests[id].source][k])
        if (source_requests[requests[id].source][k] == id) begin
          source_requests[requests[id].source].delete(k);
          break;
        end
      requests.delete(id);
      outstanding--;
    end
  endfunction

  function automatic void take_tx(logic [255:0] flit, logic [31:0] header);
    if (packet_line < 0) begin
      start_packet(header);
      if (packet_line < 0)
        return;
    end else if (header != 0) begin
      fail($sformatf("tx header 0x%08h on a flit inside a packet", header));
    end
    packet_data[packet_beat] = flit;
    packet_beat++;
    if (packet_beat == packet_length)
      finish_packet();
  endfunction

  // Requests launched by the partitions as the reset arrives still reach the slices. Each
  // must be whole: its fields agree with each other and with a line from before the reset.
  // Writes go into the reference image from the pins.
  function automatic string window_fault(int p, logic [319:0] beat);
    longint unsigned sector;
    longint unsigned line_address;
    int              s;
    bit              write;
    write = beat[274];
    sector = longint'(beat[317:283]);
    line_address = sector >> 2;
    s = int'(sector & 3);
    if (beat[319])
      return "reserved bit set";
    if (int'(beat[282:281]) != s)
      return "tag sector differs from the address";
    if (beat[265:256] != ecc_encode(beat[255:0]))
      return "check bits do not match the data";
    if (!write && beat[255:0] != '0)
      return "read carries data";
    if (generation_known[p] && beat[318] != generation[p])
      return "carries the wrong reset generation";
    foreach (reset_lines[uid])
      if (reset_lines[uid].partition == p && reset_lines[uid].line_address == line_address
          && reset_lines[uid].mask[s] && reset_lines[uid].dwords[s] == beat[273:266]) begin
        if (!write)
          return "";
        if (write_matches(uid, s, beat, reset_lines[uid]))
          return "";
      end
    return "matches no line in flight before the reset";
  endfunction

  function automatic void take_request_in_reset(int p, logic [319:0] beat);
    longint unsigned sector;
    logic [255:0]    value;
    string           fault;
    fault = window_fault(p, beat);
    if (fault != "")
      fail($sformatf("mem%0d request for sector 0x%09h during the reset: %s", p, beat[317:283], fault));
    if (!beat[274])
      return;
    sector = longint'(beat[317:283]);
    value = reference_sector(sector);
    for (int d = 0; d < 8; d++)
      if (beat[266 + d])
        value[32*d +: 32] = beat[32*d +: 32];
    reference[sector] = value;
  endfunction

  // Flits that the link sends before rx_ready falls are lost. A read among them gives back
  // its line reservation.
  function automatic void take_flit_in_reset(logic [255:0] flit);
    longint unsigned last_byte;
    if (window_data_left > 0) begin
      window_data_left--;
      return;
    end
    last_byte = ((longint'(flit[54:17]) << 2) + (longint'(flit[60:55]) + 1) * 4 - 1) & ADDRESS_MASK;
    if (flit[0])
      window_data_left = int'(((last_byte >> 5) - longint'(flit[54:20])) & SECTOR_MASK) + 1;
    else
      release_read_lines(longint'(flit[54:17]) << 2, int'(flit[60:55]) + 1);
  endfunction

  // The receiver of tx drops a packet that the fall of rx_ready cuts short.
  function automatic void take_tx_in_reset();
    if (tx_valid) begin
      if (window_beats_left > 0)
        window_beats_left--;
      else if (tx_hdr[31])
        window_beats_left = tx_hdr[17] ? 0 : 3;
    end
    if (!rx_ready && !window_cut_seen) begin
      window_cut_seen = 1;
      if (window_beats_left > 0)
        cut_packets++;
      window_beats_left = 0;
    end
  endfunction

  // OUTPUTS CHANGE ONLY AT CLOCK EDGES
  // Every output comes from a register, so a change between edges would show an
  // asynchronous path, such as a reset that reaches a register before its clock.
  realtime edge_time = 0;

  always @(posedge clk)
    edge_time = $realtime;

  always @(rx_credit or rx_ready or tx_valid or tx_flit or tx_hdr or mem_req_valid or mem_req_data or mem_ready)
    if ($realtime != edge_time && $realtime > 0)
      fail("an output changed between clock edges");

  // RESET PULSES
  // A rst_n pulse that falls and rises between two edges is never sampled low. Its fall is
  // latched here, and the next edge takes it as a whole core reset. Outputs launched before
  // the reset took hold keep leaving until rx_ready falls for rx and tx, and until memN_ready
  // falls for memory port N, and are judged as in the window of a held reset.
  bit       pulse_fell = 0;
  bit       rx_window = 0;
  bit [3:0] mem_window = '0;
  int       pulses = 0;

  always @(negedge rst_n)
    pulse_fell = 1;

  function automatic void take_request_window(int p);
    if (mem_req_valid[p] && mem_ready[p])
      take_request_in_reset(p, mem_req_data[p]);
    else if (!mem_req_valid[p] && mem_req_data[p] != '0)
      fail($sformatf("mem%0d_req_data not zero while mem%0d_req_valid is 0 during the reset", p, p));
  endfunction

  // The partition's generation toggles at the end of its reset, so a port's window closes on it.
  function automatic void close_mem_window(int p);
    mem_window[p] = 1'b0;
    generation[p] = ~generation[p];
    if (!rx_window && mem_window == '0)
      reset_lines.delete();
  endfunction

  function automatic void take_pulse_windows();
    for (int p = 0; p < ports; p++) begin
      if (!mem_window[p])
        continue;
      take_request_window(p);
      if (!mem_ready[p]) begin
        close_mem_window(p);
      end else if (release_edges >= top_edges(TOP_READY_EDGES, SYNC_READY_EDGES) + PART_DELAY_EDGES) begin
        fail($sformatf("mem%0d_ready did not fall after a rst_n pulse", p));
        close_mem_window(p);
      end
    end
    if (!rx_window)
      return;
    if (rx_valid)
      take_flit_in_reset(rx_flit);
    take_tx_in_reset();
    if (!rx_ready || release_edges >= top_edges(TOP_READY_EDGES, SYNC_READY_EDGES)) begin
      if (rx_ready)
        fail("rx_ready did not fall after a rst_n pulse");
      rx_window = 0;
      window_data_left = 0;
      if (mem_window == '0)
        reset_lines.delete();
    end
  endfunction

  // TX AND RX AT AN EDGE
  function automatic void take_link_edge();
    if (tx_valid) begin
      if (!rx_ready)
        fail("tx flit while rx_ready is low");
      take_tx(tx_flit, tx_hdr);
      if (tx_credits == 0)
        fail("tx flit sent without a credit");
      else
        tx_credits--;
    end else if (packet_line >= 0) begin
      fail($sformatf("bubble inside a tx packet (%s line %0d)", describe(lines[packet_line].request),
                     lines[packet_line].index));
      packet_line = -1;
    end
    if (!rx_ready)
      tx_credits = 0;
    else if (tx_credit)
      tx_credits++;

    if (rx_valid) begin
      if (rx_outstanding == 0)
        fail("bench link sent a flit without a credit");
      else
        rx_outstanding--;
      if (rx_data_request >= 0)
        take_data(rx_flit);
      else
        take_header(rx_flit);
    end
    if (!rx_ready) begin
      if (rx_credit)
        fail("rx_credit pulse while rx_ready is low");
      rx_outstanding = 0;
    end else if (rx_credit) begin
      rx_outstanding++;
      if (rx_outstanding > rx_limit())
        fail($sformatf("%0d rx credits outstanding, limit %0d", rx_outstanding, rx_limit()));
    end
  endfunction

  // EACH EDGE
  // Outputs carry noise after power-up and chain data during a scan shift, so nothing is
  // judged until a reset has reached their registers. The generation bit has no reset and is
  // learnt again from the next request.
  always @(posedge clk) begin
    bit       pulse;
    bit       rx_pulse;
    bit [3:0] mem_pulse;

    pulse = pulse_fell && rst_n;
    pulse_fell = 0;
    if (scan_en) begin
      outputs_known = 0;
      reset_edges = 0;
      for (int p = 0; p < ports; p++)
        generation_known[p] = 0;
    end else if (!rst_n && in_reset) begin
      reset_edges++;
      if (reset_edges >= top_edges(TOP_RESET_EDGES, SYNC_RESET_EDGES) + PART_DELAY_EDGES)
        outputs_known = 1;

      // A later reset finds the state from before it, and requests may still leave.
      if (outputs_known) begin
        for (int p = 0; p < ports; p++)
          take_request_window(p);
        if (rx_valid)
          take_flit_in_reset(rx_flit);
        take_tx_in_reset();
      end
      if (!rx_ready)
        window_data_left = 0;
      if (reset_edges >= top_edges(TOP_RESET_EDGES, SYNC_RESET_EDGES) && (tx_valid || rx_ready || rx_credit))
        fail("tx_valid, rx_ready or rx_credit active while rst_n is held low");
      if (reset_edges >= top_edges(TOP_RESET_EDGES, SYNC_RESET_EDGES) + PART_DELAY_EDGES && (mem_req_valid != 0 || mem_ready != 0))
        fail("memN_req_valid or memN_ready active while rst_n is held low");
    end else begin
      if (rst_n && in_reset) begin
        in_reset = 0;
        release_edges = 0;
        rx_ready_seen = 0;
        mem_ready_seen = '0;
        reset_lines.delete();
        for (int p = 0; p < ports; p++)
          generation[p] = ~generation[p];
      end

      // ready levels rise a fixed number of edges after the pin
      release_edges++;
      rx_pulse = rx_window;
      mem_pulse = mem_window;
      take_pulse_windows();
      if (rx_ready && !rx_ready_seen && !rx_pulse && release_edges != top_edges(TOP_READY_EDGES, SYNC_READY_EDGES)
          && reset_edges > 0)
        fail($sformatf("rx_ready rose %0d edges after rst_n, expected %0d", release_edges,
                       top_edges(TOP_READY_EDGES, SYNC_READY_EDGES)));
      if (rx_ready && !rx_pulse)
        rx_ready_seen = 1;
      for (int p = 0; p < ports; p++) begin
        if (mem_pulse[p])
          continue;
        if (mem_ready[p] && !mem_ready_seen[p] && release_edges != top_edges(TOP_READY_EDGES, SYNC_READY_EDGES) + PART_DELAY_EDGES
            && reset_edges > 0)
          fail($sformatf("mem%0d_ready rose %0d edges after rst_n, expected %0d", p, release_edges,
                         top_edges(TOP_READY_EDGES, SYNC_READY_EDGES) + PART_DELAY_EDGES));
        if (mem_ready[p])
          mem_ready_seen[p] = 1;
      end

      // memory responses, before requests of the same edge
      for (int p = 0; p < ports; p++)
        if (mem_rsp_valid[p] && !mem_pulse[p])
          take_mem_response(p, mem_rsp_data[p]);

      // memory requests and credits
      for (int p = 0; p < ports; p++) begin
        if (mem_pulse[p])
          continue;
        if (mem_req_valid[p]) begin
          if (mem_credits[p] == 0)
            fail($sformatf("mem%0d request sent without a credit", p));
          else
            mem_credits[p]--;
          take_mem_request(p, mem_req_data[p]);
        end
        else if (mem_req_data[p] != '0)
          fail($sformatf("mem%0d_req_data not zero while mem%0d_req_valid is 0", p, p));
        if (!mem_ready[p])
          mem_credits[p] = 0;
        else if (mem_req_credit[p])
          mem_credits[p]++;
      end

      // tx and rx
      if (!rx_pulse)
        take_link_edge();

      // The first edge with rst_n low still carries outputs launched before the reset.
      if (!rst_n) begin
        for (int p = 0; p < ports; p++)
          if (mem_window[p])
            close_mem_window(p);
        rx_window = 0;
        clear_state();
        in_reset = 1;
        reset_edges = 1;
      end else if (pulse && outputs_known) begin
        clear_state();
        pulses++;
        reset_edges = 1;
        release_edges = 1;
        rx_ready_seen = 0;
        mem_ready_seen = '0;
        rx_window = 1;
        mem_window = '1;
      end
    end
  end

endmodule
