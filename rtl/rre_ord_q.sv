// Descriptor pool with per-source ordered and relaxed lists, and write data staging.
module rre_ord_q
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                dec_valid,
  input  logic [SOURCE_W-1:0] dec_source,
  input  logic                dec_ordered,
  input  logic                dec_write,
  input  logic [37:0]         dec_dw_addr,
  input  logic [5:0]          dec_len_m1,
  input  logic [9:0]          dec_tag,
  input  logic                dec_counter,

  input  logic                flit_valid,
  input  logic                flit_first,
  input  logic                flit_last,
  input  logic [FLIT_W-1:0]   flit_data,

  input  logic                grant_valid,
  input  logic [SOURCES-1:0]  grant_ordered,
  input  logic [SOURCES-1:0]  grant_relaxed,
  input  logic                grant_bypass,
  input  logic                grant_counter,

  output logic [SOURCES-1:0]  ordered_nonempty,
  output logic [SOURCES-1:0]  ordered_single,
  output logic [SOURCES-1:0]  relaxed_nonempty,
  output logic [SOURCES-1:0]  relaxed_single,
  output logic [SOURCES-1:0]  ordered_head_write,
  output logic                desc_stall,
  output logic                read_pending,

  output logic                desc_valid,
  output logic [SOURCE_W-1:0] desc_source,
  output logic                desc_ordered,
  output logic                desc_write,
  output logic                desc_counter,
  output logic [37:0]         desc_dw_addr,
  output logic [5:0]          desc_len_m1,
  output logic [9:0]          desc_tag,
  output logic [7:0]          desc_slot,

  input  logic                stage_read_valid,
  input  logic [7:0]          stage_read_slot,
  output logic                stage_read_grant,
  output logic [FLIT_W-1:0]   stage_read_data,
  input  logic [7:0]          stage_link_slot,
  output logic [5:0]          stage_link_index,
  input  logic                stage_free_valid,
  input  logic [7:0]          stage_free_slot,

  output logic [9:0]          rows_free,
  output logic [6:0]          slots_min,
  output logic                ordq_idle
);

  localparam int ROW_W  = DESC_ROW_W;
  localparam int BANKS  = 4;

  typedef struct packed {
    logic        opcode;
    logic        epoch;             // dependency counter of a relaxed write
    logic [37:0] dw_addr;
    logic [5:0]  len_m1;
    logic [9:0]  tag;
    logic [7:0]  slot;              // staging slot of the first data flit
  } desc_t;

  // ROW ALLOCATION
  logic             read_valid;
  logic [ROW_W-1:0] read_row;
  logic [1:0]       row_cand_valid;
  logic [7:0]       row_cand [2];
  logic [1:0]       cand_valid_next;
  logic [7:0]       cand_next [2];
  logic [8:0]       row_count [2];     // free rows of a bank
  logic             prefer_next;
  logic             alloc_bank_next;
  logic             alloc_bank_zero;   // registered, rows come from bank 0
  logic             alloc_bank;
  logic [ROW_W-1:0] alloc_row;         // registered
  logic             row_release;
  logic [ROW_W-1:0] release_row;

  // The decoder takes the bank that the pending read leaves free, so the
  // descriptor write and the read go in the same cycle. The row is chosen a
  // cycle ahead from the next state of the read register and the candidates,
  // so its fan-out to the link table and the lists starts at flops.
  for (genvar b = 0; b < 2; b++) begin : g_row_bank
    logic [255:0] pool;              // free rows other than the candidate
    logic         pool_found;
    logic [7:0]   pool_index;
    logic         take;
    logic         give;
    logic         refill;

    rre_req_first #(.WIDTH(256), .GROUP(16)) u_first (
      .bits  (pool),
      .found (pool_found),
      .index (pool_index)
    );

    assign take   = dec_valid && alloc_bank == b;
    assign give   = row_release && release_row[8] == b;
    assign refill = !row_cand_valid[b] || take;

    always_ff @(posedge clk) begin
      if (rst) begin
        pool              <= '1;
        row_cand_valid[b] <= 1'b0;
        row_count[b]      <= 9'd256;
      end else begin
        row_count[b] <= row_count[b] + {8'd0, give} - {8'd0, take};
        if (refill && pool_found) begin
          row_cand_valid[b] <= 1'b1;
          pool[pool_index]  <= 1'b0;
        end else if (refill) begin
          row_cand_valid[b] <= give;
        end
        if (give && !(refill && !pool_found))
          pool[release_row[7:0]] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (refill && pool_found)
        row_cand[b] <= pool_index;
      else if (refill && give)
        row_cand[b] <= release_row[7:0];
    end

    // Candidate as it stands in the next cycle
    assign cand_valid_next[b] = refill ? pool_found || give : row_cand_valid[b];
    assign cand_next[b]       = refill && pool_found ? pool_index :
                                refill && give       ? release_row[7:0] :
                                                       row_cand[b];
  end

  assign alloc_bank_next = cand_valid_next[prefer_next] ? prefer_next : !prefer_next;

  // The bank is held twice, once inverted so that synthesis keeps both flops.
  // That copy steers the candidates and the stall check, and the row register
  // alone carries the wide fan-out.
  always_ff @(posedge clk) begin
    if (rst)
      alloc_bank_zero <= 1'b1;
    else
      alloc_bank_zero <= !alloc_bank_next;
  end

  assign alloc_bank = !alloc_bank_zero;

  always_ff @(posedge clk) begin
    if (rst)
      alloc_row <= '0;
    else
      alloc_row <= {alloc_bank_next, cand_next[alloc_bank_next]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      rows_free <= 10'(DESC_ROWS);
    else
      rows_free <= rows_free + {9'd0, row_release} - {9'd0, dec_valid};
  end

  // DESCRIPTOR WRITE
  // A write's descriptor is written with its last data flit, because the
  // counter index of a relaxed write is chosen then. The header fields stay in
  // the decode registers until that flit, and the first flit's slot is kept.
  logic             defer_valid;
  logic [ROW_W-1:0] defer_row;
  logic [7:0]       defer_slot;
  logic             write_now;
  logic             write_enable;
  logic             write_bank;
  logic [7:0]       write_row;
  desc_t            write_desc;
  logic [1:0]       stage_rot;
  logic [5:0]       slot_cand [BANKS];

  assign write_now    = dec_valid && (!dec_write || flit_last);
  assign write_enable = write_now || (defer_valid && flit_last);
  assign write_bank   = write_now ? alloc_bank : defer_row[8];
  assign write_row    = write_now ? alloc_row[7:0] : defer_row[7:0];

  always_comb begin
    write_desc.opcode  = dec_write;
    write_desc.epoch   = dec_counter;
    write_desc.dw_addr = dec_dw_addr;
    write_desc.len_m1  = dec_len_m1;
    write_desc.tag     = dec_tag;
    write_desc.slot    = flit_first ? {stage_rot, slot_cand[stage_rot]} : defer_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      defer_valid <= 1'b0;
    else if (dec_valid && dec_write && !flit_last)
      defer_valid <= 1'b1;
    else if (flit_last)
      defer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (dec_valid)
      defer_row <= alloc_row;
  end

  always_ff @(posedge clk) begin
    if (flit_first)
      defer_slot <= {stage_rot, slot_cand[stage_rot]};
  end

  // A write that finds its bank busy with the read goes first, and the read
  // waits a cycle. The arbiter grants nothing in that cycle.
  assign desc_stall   = write_enable && read_valid && write_bank == read_row[8];
  assign read_pending = read_valid;

  // LISTS
  // A list keeps no count. Its single flag is exact except in the cycle after a
  // grant of a longer list, when the lookup below decides it.
  logic [ROW_W-1:0]    list_head [2][SOURCES];
  logic [ROW_W-1:0]    list_tail [2][SOURCES];
  logic [ROW_W-1:0]    list_penult [2][SOURCES];  // row before the tail
  logic [SOURCES-1:0]  list_nonempty [2];
  logic [SOURCES-1:0]  list_single [2];
  logic [SOURCES-1:0]  pend_list [2];    // one-hot of the list being looked up, from the grant
  logic [SOURCES-1:0]  grant_list [2];
  logic [ROW_W-1:0]    pend_row;         // row granted last, whose successor is the head
  logic [ROW_W:0]      pend_next;        // {write, row} of that successor
  logic                pend_single;      // the successor is the tail
  logic [ROW_W-1:0]    pend_penult;      // row before the tail of the list being looked up
  logic [SOURCES-1:0]  head_write;

  assign grant_list[0] = grant_relaxed;
  assign grant_list[1] = grant_ordered;

  // The successor of the granted row is the tail exactly when the granted row
  // was the one before the tail. Comparing rows from registers keeps the link
  // lookup out of the list flags and the head's select.
  always_comb begin
    pend_penult = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pend_penult = pend_penult | ({ROW_W{pend_list[1][s]}} & list_penult[1][s]);
      pend_penult = pend_penult | ({ROW_W{pend_list[0][s]}} & list_penult[0][s]);
    end
  end

  assign pend_single = pend_row == pend_penult;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar s = 0; s < SOURCES; s++) begin : g_list
      logic             deq;
      logic             enq;
      logic             pend_hit;
      logic             single;
      logic             take_new;

      assign deq      = grant_list[k][s];
      assign enq      = dec_valid && dec_source == s && dec_ordered == k;
      assign pend_hit = pend_list[k][s];
      assign single   = pend_hit ? pend_single : list_single[k][s];
      assign take_new = enq && (!list_nonempty[k][s] || (single && deq));

      // An empty list that is granted gives up the header it takes in the same
      // cycle, which is a bypass grant.
      always_ff @(posedge clk) begin
        if (rst) begin
          list_nonempty[k][s] <= 1'b0;
          list_single[k][s]   <= 1'b0;
        end else if (!list_nonempty[k][s]) begin
          list_nonempty[k][s] <= enq && !deq;
          list_single[k][s]   <= 1'b1;
        end else if (deq) begin
          list_nonempty[k][s] <= enq || !single;
          list_single[k][s]   <= enq && single;
        end else if (enq) begin
          list_single[k][s]   <= 1'b0;
        end else if (pend_hit) begin
          list_single[k][s]   <= pend_single;
        end
      end

      always_ff @(posedge clk) begin
        if (take_new)
          list_head[k][s] <= alloc_row;
        else if (pend_hit)
          list_head[k][s] <= pend_next[ROW_W-1:0];
      end

      always_ff @(posedge clk) begin
        if (enq)
          list_tail[k][s] <= alloc_row;
      end

      always_ff @(posedge clk) begin
        if (enq && list_nonempty[k][s])
          list_penult[k][s] <= list_tail[k][s];
      end

      // Ordered heads also track their opcode: an ordered write holds its
      // source until its line count is known.
      if (k == 1) begin : g_opcode
        logic write;

        always_ff @(posedge clk) begin
          if (take_new)
            write <= dec_write;
          else if (pend_hit)
            write <= pend_next[ROW_W];
        end

        assign head_write[s] = pend_hit ? pend_next[ROW_W] : write;
      end
    end
  end

  // While a list is looked up its flag is taken as single, which can only hold
  // a write that is still receiving data for one cycle longer.
  assign relaxed_nonempty   = list_nonempty[0];
  assign relaxed_single     = list_single[0] | pend_list[0];
  assign ordered_nonempty   = list_nonempty[1];
  assign ordered_single     = list_single[1] | pend_list[1];
  assign ordered_head_write = head_write;

  // GRANTED ROW
  logic [ROW_W-1:0]    grant_head;
  logic [SOURCE_W-1:0] grant_source;
  logic                grant_pend;       // granted list is the one being looked up
  logic [ROW_W-1:0]    grant_row;
  logic                grant_more;       // granted list keeps at least one element

  always_comb begin
    grant_head   = '0;
    grant_source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      grant_head   = grant_head | ({ROW_W{grant_ordered[s]}} & list_head[1][s]);
      grant_head   = grant_head | ({ROW_W{grant_relaxed[s]}} & list_head[0][s]);
      grant_source = grant_source | ({SOURCE_W{grant_ordered[s] | grant_relaxed[s]}} & SOURCE_W'(s));
    end
  end

  assign grant_pend = |(grant_ordered & pend_list[1]) || |(grant_relaxed & pend_list[0]);
  assign grant_row  = grant_pend ? pend_next[ROW_W-1:0] : grant_head;
  assign grant_more = |(grant_ordered & list_nonempty[1] & ~list_single[1] & ~pend_list[1]) ||
                      |(grant_relaxed & list_nonempty[0] & ~list_single[0] & ~pend_list[0]) ||
                      (grant_pend && !pend_single);

  // NEXT HEAD LOOKUP
  // The successor of a granted head is read from the link table in the cycle
  // after the grant, which keeps the 512-entry lookup out of the grant loop.
  // The lookup's list is kept as the grant's own one-hot vectors, which keeps a
  // source decode out of the grant loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_list[0] <= '0;
      pend_list[1] <= '0;
    end else begin
      pend_list[0] <= {SOURCES{grant_more}} & grant_relaxed;
      pend_list[1] <= {SOURCES{grant_more}} & grant_ordered;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_more)
      pend_row <= grant_row;
  end

  // LINK TABLE
  // Rows are selected by two one-hot halves of the row number, for the write
  // and for the lookup alike, which maps to a shallow AND-OR tree. The table is
  // a packed array of registers: as an unpacked array, a plain read of the RTL
  // takes it for a memory with 512 write and 512 read ports.
  logic [DESC_ROWS-1:0][ROW_W:0] next_link;
  logic [ROW_W-1:0] link_tail;
  logic             link_enable;
  logic [31:0]      link_high;
  logic [15:0]      link_low;
  logic [31:0]      pend_high;
  logic [15:0]      pend_low;
  logic [ROW_W:0]   pend_group [32];

  assign link_tail   = list_tail[dec_ordered][dec_source];
  assign link_enable = dec_valid && list_nonempty[dec_ordered][dec_source];
  assign link_high   = 32'(1) << link_tail[8:4];
  assign link_low    = 16'(1) << link_tail[3:0];
  assign pend_high   = 32'(1) << pend_row[8:4];
  assign pend_low    = 16'(1) << pend_row[3:0];

  always_ff @(posedge clk) begin
    for (int r = 0; r < DESC_ROWS; r++) begin
      if (link_enable && link_high[r/16] && link_low[r%16])
        next_link[r] <= {dec_write, alloc_row};
    end
  end

  always_comb begin
    pend_next = '0;
    for (int g = 0; g < 32; g++) begin
      pend_group[g] = '0;
      for (int i = 0; i < 16; i++)
        pend_group[g] = pend_group[g] | ({(ROW_W+1){pend_low[i]}} & next_link[16*g+i]);
      pend_next = pend_next | ({(ROW_W+1){pend_high[g]}} & pend_group[g]);
    end
  end

  // DESCRIPTOR READ
  logic                read_go;
  logic [SOURCE_W-1:0] read_source;
  logic                read_ordered;
  logic                read_counter;
  logic                fetch_valid;      // SRAM output holds the descriptor
  logic                fetch_bank;
  logic [ROW_W-1:0]    fetch_row;
  logic [SOURCE_W-1:0] fetch_source;
  logic                fetch_ordered;
  logic                fetch_counter;
  logic [63:0]         desc_rdata [2];
  desc_t               fetched;

  assign read_go = read_valid && !desc_stall;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else if (grant_valid && !grant_bypass)
      read_valid <= 1'b1;
    else if (read_go)
      read_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (grant_valid && !grant_bypass) begin
      read_row     <= grant_row;
      read_source  <= grant_source;
      read_ordered <= |grant_ordered;
      read_counter <= grant_counter;
    end
  end

  // Bank for the next cycle's row. Without a read, take the bank with more
  // free rows.
  logic read_load;
  logic read_next;
  logic read_bank_next;

  assign read_load      = grant_valid && !grant_bypass;
  assign read_next      = read_load || (read_valid && desc_stall);
  assign read_bank_next = read_load ? grant_row[8] : read_row[8];
  assign prefer_next    = read_next ? !read_bank_next : row_count[1] >= row_count[0];

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_go;
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      fetch_bank    <= read_row[8];
      fetch_row     <= read_row;
      fetch_source  <= read_source;
      fetch_ordered <= read_ordered;
      fetch_counter <= read_counter;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_desc_ram
    logic write_here;
    logic read_here;

    assign write_here = write_enable && write_bank == b;
    assign read_here  = read_go && read_row[8] == b;

    rre_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_row : read_row[7:0]),
      .wdata (write_desc),
      .rdata (desc_rdata[b])
    );
  end

  assign fetched = desc_t'(desc_rdata[fetch_bank]);

  // BYPASS REGISTER
  // Holds the header decoded last. A relaxed read granted straight from it
  // skips the SRAM and reaches the descriptor stage one cycle sooner.
  logic                bypass_go;
  logic [ROW_W-1:0]    bypass_row;
  logic [SOURCE_W-1:0] bypass_source;
  logic [37:0]         bypass_dw_addr;
  logic [5:0]          bypass_len_m1;
  logic [9:0]          bypass_tag;

  always_ff @(posedge clk) begin
    if (rst)
      bypass_go <= 1'b0;
    else
      bypass_go <= grant_valid && grant_bypass;
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      bypass_row     <= alloc_row;
      bypass_source  <= dec_source;
      bypass_dw_addr <= dec_dw_addr;
      bypass_len_m1  <= dec_len_m1;
      bypass_tag     <= dec_tag;
    end
  end

  // DESCRIPTOR STAGE
  always_ff @(posedge clk) begin
    if (rst)
      desc_valid <= 1'b0;
    else
      desc_valid <= bypass_go || fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (bypass_go) begin
      desc_source  <= bypass_source;
      desc_ordered <= 1'b0;
      desc_write   <= 1'b0;
      desc_counter <= 1'b0;
      desc_dw_addr <= bypass_dw_addr;
      desc_len_m1  <= bypass_len_m1;
      desc_tag     <= bypass_tag;
      desc_slot    <= 8'd0;
    end else if (fetch_valid) begin
      desc_source  <= fetch_source;
      desc_ordered <= fetch_ordered;
      desc_write   <= fetched.opcode;
      desc_counter <= fetch_ordered ? fetch_counter : fetched.epoch;
      desc_dw_addr <= fetched.dw_addr;
      desc_len_m1  <= fetched.len_m1;
      desc_tag     <= fetched.tag;
      desc_slot    <= fetched.slot;
    end
  end

  // A bypass grant is never made while a read is under way, so at most one
  // row returns in a cycle.
  assign row_release = bypass_go || fetch_valid;
  assign release_row = bypass_go ? bypass_row : fetch_row;

  // STAGING SLOTS
  // Data flits take the banks in turn across all writes, so any run of 4n
  // flits needs at most n slots of each bank.
  logic [BANKS-1:0]  slot_cand_valid;
  logic [6:0]        slot_count [BANKS];
  logic [7:0]        last_slot;
  logic [STAGE_SLOTS-1:0][5:0] stage_link;  // packed registers, as next_link
  logic [1:0]        read_bank;
  logic [FLIT_W-1:0] stage_rdata [BANKS];

  assign stage_read_grant = !(flit_valid && stage_rot == stage_read_slot[7:6]);

  for (genvar b = 0; b < BANKS; b++) begin : g_stage_bank
    logic [63:0] pool;
    logic        pool_found;
    logic [5:0]  pool_index;
    logic        take;
    logic        give;
    logic        refill;
    logic        read_here;

    rre_req_first #(.WIDTH(64), .GROUP(8)) u_first (
      .bits  (pool),
      .found (pool_found),
      .index (pool_index)
    );

    assign take      = flit_valid && stage_rot == b;
    assign give      = stage_free_valid && stage_free_slot[7:6] == b;
    assign refill    = !slot_cand_valid[b] || take;
    assign read_here = stage_read_valid && stage_read_grant && stage_read_slot[7:6] == b;

    always_ff @(posedge clk) begin
      if (rst) begin
        pool               <= '1;
        slot_cand_valid[b] <= 1'b0;
        slot_count[b]      <= 7'd64;
      end else begin
        slot_count[b] <= slot_count[b] + {6'd0, give} - {6'd0, take};
        if (refill && pool_found) begin
          slot_cand_valid[b] <= 1'b1;
          pool[pool_index]   <= 1'b0;
        end else if (refill) begin
          slot_cand_valid[b] <= give;
        end
        if (give && !(refill && !pool_found))
          pool[stage_free_slot[5:0]] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (refill && pool_found)
        slot_cand[b] <= pool_index;
      else if (refill && give)
        slot_cand[b] <= stage_free_slot[5:0];
    end

    rre_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (take || read_here),
      .we    (take),
      .addr  (take ? slot_cand[b] : stage_read_slot[5:0]),
      .wdata (flit_data),
      .rdata (stage_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_rot <= 2'd0;
    else if (flit_valid)
      stage_rot <= stage_rot + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (flit_valid)
      last_slot <= {stage_rot, slot_cand[stage_rot]};
  end

  logic [15:0] link_write_high;
  logic [15:0] link_write_low;
  logic [15:0] link_read_high;
  logic [15:0] link_read_low;
  logic [5:0]  link_group [16];

  assign link_write_high = 16'(1) << last_slot[7:4];
  assign link_write_low  = 16'(1) << last_slot[3:0];
  assign link_read_high  = 16'(1) << stage_link_slot[7:4];
  assign link_read_low   = 16'(1) << stage_link_slot[3:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_SLOTS; i++) begin
      if (flit_valid && !flit_first && link_write_high[i/16] && link_write_low[i%16])
        stage_link[i] <= slot_cand[stage_rot];
    end
  end

  always_comb begin
    stage_link_index = '0;
    for (int g = 0; g < 16; g++) begin
      link_group[g] = '0;
      for (int i = 0; i < 16; i++)
        link_group[g] = link_group[g] | ({6{link_read_low[i]}} & stage_link[16*g+i]);
      stage_link_index = stage_link_index | ({6{link_read_high[g]}} & link_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= stage_read_slot[7:6];
  end

  assign stage_read_data = stage_rdata[read_bank];

  // FREE SPACE
  logic [6:0] slots_low;
  logic [6:0] slots_high;

  assign slots_low  = slot_count[0] < slot_count[1] ? slot_count[0] : slot_count[1];
  assign slots_high = slot_count[2] < slot_count[3] ? slot_count[2] : slot_count[3];

  always_ff @(posedge clk) begin
    if (rst)
      slots_min <= 7'd0;
    else
      slots_min <= slots_low < slots_high ? slots_low : slots_high;
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst)
      ordq_idle <= 1'b1;
    else
      ordq_idle <= !(|list_nonempty[0]) && !(|list_nonempty[1]) && !dec_valid &&
                   !read_valid && !fetch_valid && !bypass_go && !desc_valid &&
                   !defer_valid;
  end

endmodule
