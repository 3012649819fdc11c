==========================
Weiser-RRE ports and rules
==========================

Weiser-RRE takes memory requests from a credited 256-bit receive link, keeps
the ordering rule per source, splits each request into 128-byte lines spread
over four memory ports, and returns one line packet per line on a credited
256-bit transmit link. Everything below can be observed at the ports of
``rre_top`` or, for the partition, of ``rre_part``. The reasons behind the rules
are in the block plan.

Clocks, resets and modes
========================

* ``clk``, 0.909 ns. Every port except the APB ports belongs to it.
* ``apb_pclk``, 10 ns, asynchronous to ``clk``. The APB ports and chain 19 belong
  to it. ``apb_pclk`` may stop while no APB access is in progress.
* ``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain. Both
  are active low and may assert asynchronously. They may be driven
  independently. Each domain enters and leaves reset on its own clock edges, so
  the clock must run while the pin is low.
* Counting the first edge of the domain's clock after the pin changes as edge
  1 and the cycle that ends at edge n as cycle n, the outputs below change as
  given. A pulse of either pin, however short, is a full reset of its domain.
  It holds the top in reset for at least three cycles and the partitions for as
  long, two cycles later.

  ======================================  ==================  ==================
  outputs                                 pin falls           pin rises
  ======================================  ==================  ==================
  ``rx_ready``, ``rx_credit``,            0 from cycle 4      ``rx_ready`` 1 in
  ``tx_valid``                                                cycle 7
  ``memN_ready``, ``memN_req_valid``      0 from cycle 6      ``memN_ready`` 1 in
                                                              cycle 9
  ``apb_pready``, ``apb_pslverr``         0 from cycle 3      ``apb_pready`` can
                                                              be 1 from cycle 7
  ======================================  ==================  ==================

* A new fall of the pin before edge 4 after a rise keeps the domain in reset
  throughout. A fall after edge 4 can let the domain out of reset for a
  cycle or more before the new reset acts, so ``rx_ready`` can be 1 for a cycle
  while the pin is low again.
* ``func`` mode: ``scan_en`` = 0 and ``test_mode`` = 0. ``shift`` mode:
  ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns. In ``shift`` mode
  the synchronized resets follow their pins directly.

A cycle below is a ``clk`` cycle. A signal "in cycle c" is the value that the
receiving side samples at the rising edge that ends cycle c. A pulse is a signal
that is 1 for one cycle per event. Two events in consecutive cycles give two
consecutive 1 cycles.

Top ports
=========

=====================  ===  =====  =========================================
port                   dir  width  use
=====================  ===  =====  =========================================
``clk``                in   1      core clock
``rst_n``              in   1      core reset, active low
``apb_pclk``           in   1      APB clock
``apb_presetn``        in   1      APB reset, active low
``apb_psel``           in   1      APB select
``apb_penable``        in   1      APB enable
``apb_pwrite``         in   1      APB write
``apb_paddr``          in   12     APB byte address
``apb_pwdata``         in   32     APB write data
``apb_prdata``         out  32     APB read data
``apb_pready``         out  1      APB ready
``apb_pslverr``        out  1      APB error
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode (clock gates open, resets bypassed)
``scan_in``            in   20     scan chain inputs
``scan_out``           out  20     scan chain outputs
``rx_valid``           in   1      a request flit is on ``rx_flit``
``rx_flit``            in   256    request flit
``rx_credit``          out  1      pulse, one rx credit to the link
``rx_ready``           out  1      level, the ``clk`` domain can take flits
``tx_valid``           out  1      a response flit is on ``tx_flit``
``tx_flit``            out  256    response flit
``tx_hdr``             out  32     line header, beside a packet's first flit
``tx_credit``          in   1      pulse, one tx credit from the link
``memN_req_valid``     out  1      a request beat is on ``memN_req_data``
``memN_req_data``      out  320    memory request beat
``memN_req_credit``    in   1      pulse, one request credit from slice N
``memN_rsp_valid``     in   1      a response beat is on ``memN_rsp_data``
``memN_rsp_data``      in   320    memory response beat
``memN_ready``         out  1      level, partition N can take responses
=====================  ===  =====  =========================================

N is 0 to 3, and port N belongs to partition N (``u_partN``). The memory ports
are flat names (``mem0_req_valid`` to ``mem3_ready``). Every fabric and memory
input is captured by a register at its pin, and every fabric and memory output
comes straight from a register.

Scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are the
partitions' (chain 4p+k is partition p's chain k), 16 to 18 the top's ``clk``
flops and 19 the APB flops. In RTL every ``scan_out`` bit is 0.

Partition ports
===============

============================  ===  =====  ========================================
port                          dir  width  use
============================  ===  =====  ========================================
``clk``                       in   1      core clock
``rst_n``                     in   1      synchronous reset from the top, active
                                          low
``scan_en``                   in   1      scan shift enable
``test_mode``                 in   1      test mode
``scan_in``                   in   4      chains 4p to 4p+3
``scan_out``                  out  4      chains 4p to 4p+3
``lreq_valid``                in   1      a line request beat is on the bus
``lreq_cmd``                  in   71     line request command
``lreq_data``                 in   256    sector data of a write beat
``lreq_credit``               out  1      pulse, a line id is free again
``lreq_beat_credit``          out  1      pulse, a write beat is in its bank row
``lrsp_valid``                out  1      a line packet beat is on the bus
``lrsp_hdr``                  out  32     line header, beside the first beat
``lrsp_data``                 out  256    beat data
``lrsp_credit``               in   1      pulse, the top drained one beat
``cfg_ecc_enable``            in   1      check and correct read data
``stat_ecc_corrected``        out  1      pulse per corrected sector
``stat_ecc_uncorrectable``    out  1      pulse per uncorrectable sector
``stat_mem_error``            out  1      pulse per sector failed by the slice
``stat_stale_drop``           out  1      pulse per dropped stale response
``mem_req_valid``             out  1      as ``memN_req_valid``
``mem_req_data``              out  320    as ``memN_req_data``
``mem_req_credit``            in   1      as ``memN_req_credit``
``mem_rsp_valid``             in   1      as ``memN_rsp_valid``
``mem_rsp_data``              in   320    as ``memN_rsp_data``
``mem_ready``                 out  1      as ``memN_ready``
============================  ===  =====  ========================================

All partition outputs come from registers, and ``lreq_*``, ``lrsp_credit`` and
``mem_*`` inputs are captured in registers first. The partition has no parameter
set at its instance. ``cfg_ecc_enable`` is 1 after reset.

Receive link
============

Transfers and credits
---------------------

A flit is transferred in every cycle with ``rx_valid`` = 1. There is no per-flit
handshake. The link may set ``rx_valid`` only while it holds a credit, and
spends one credit per flit. Each cycle with ``rx_credit`` = 1 gives it one
credit.

* ``rx_ready`` is 0 while the ``clk`` domain is in reset and in the first cycle
  after it. While it is 0 the link sends nothing and forgets its credits.
* The link counts its credits from 0 when ``rx_ready`` rises. ``rx_credit`` is
  never 1 while ``rx_ready`` is 0, and it is 1 in at most one cycle per credit.
* The block grants a credit only while fewer than ``CREDIT.rx_limit`` credits
  are outstanding (0 acts as 1), and only when a flit of any kind (header or
  data) has room waiting for it. A flit sent against a credit is never lost.
* When ``rx_limit`` is lowered below the credits already outstanding, the link
  keeps them, and no new credit is granted until the outstanding count is below
  the new limit. An idle block has exactly ``rx_limit`` credits outstanding
  only once the link has spent the surplus.
* When one source fills the descriptor pool or the staging space, credits stop
  for every source until space is freed.

Request header
--------------

A request starts with a header flit. Every header is legal.

==========  ==========  ====================================================
bits        field       meaning
==========  ==========  ====================================================
[0]         opcode      0 read, 1 write
[1]         ordered     1 ordered (subject to ``CTRL.order_mode``)
[6:2]       source      0 to 31
[16:7]      tag         returned in every line header of the request
[54:17]     dw_addr     byte address [39:2] of the first byte
[60:55]     len_m1      length in dwords minus one (1 to 64 dwords)
[255:61]    reserved    ignored
==========  ==========  ====================================================

Let B = 4 x ``dw_addr`` be the first byte and E = B + 4 x (``len_m1`` + 1) - 1 the
last, both modulo 2\ :sup:`40`. The request touches the lines B[39:7] to
E[39:7] (one to three lines, counted upward with wrap-around) and the sectors
B[39:5] to E[39:5] (one to nine).

Write data
----------

A write's data flits follow its header on rx, with no flit of another request
between them. Idle cycles are allowed between any two flits. There is one data
flit per touched sector, from the sector of B to the sector of E. Byte k of a
flit (``rx_flit[8k+7:8k]``) is byte (sector base + k). Bytes outside B to E
are don't care and are never written to memory.

Transmit link
=============

Line packets
------------

Every request gets one line packet per touched line. A read line packet is four
flits, carrying sectors 0 to 3 of the line in that order. A touched sector
carries the memory data after correction, all 32 bytes of it. An untouched
sector is zero. A write line packet is one flit of zero data and is sent once
every touched sector of the line has been acknowledged by memory.

The line header goes out on ``tx_hdr`` in the cycle of a packet's first flit.
``tx_hdr`` is 0 on the other flits of a packet, and ``tx_hdr`` and ``tx_flit``
are don't care while ``tx_valid`` is 0.

=======  ===============  ===================================================
bits     field            meaning
=======  ===============  ===================================================
[4:0]    source           the request's source
[14:5]   tag              the request's tag
[16:15]  line_index       line address minus B[39:7] (0, 1 or 2)
[17]     opcode           0 read, 1 write
[19:18]  status           0 OK, 1 corrected, 2 uncorrectable, 3 memory error
[20]     last_line        1 on the line that holds E
[24:21]  sector_mask      sectors of this line that the request touches
[25]     counter          internal ordering bookkeeping, not to be checked
[30:26]  reserved         0
[31]     sop              1
=======  ===============  ===================================================

``status`` is the largest status over the touched sectors of the line, in the
order OK < corrected < uncorrectable < memory error.

Transfers and credits
---------------------

A flit is transferred in every cycle with ``tx_valid`` = 1. The flits of one
packet go out in consecutive cycles, and packets never interleave.

* The link pulses ``tx_credit`` once per credit. A pulse counts only when
  ``rx_ready`` is 1 in the same cycle. The link gives its initial credits after
  ``rx_ready`` rises, and the block counts from 0 from then on.
* The block sets ``tx_valid`` only against a credit, one per flit. It starts a
  read packet only when it holds four credits and a write packet when it holds
  one. The link must therefore offer at least four credits. The link may offer
  at most 1,023 credits.
* ``tx_valid`` is 0 while ``rx_ready`` is 0.

Ordering
========

Ordered and relaxed
-------------------

A request is ordered when its header bit is 1 and ``CTRL.order_mode`` is 0 or 3,
always when ``order_mode`` is 1, and never when it is 2.

* An ordered request is issued to memory only after every earlier write of its
  source is globally visible, that is, after every touched sector of it has
  been acknowledged by its slice and its write line packet has gone out on tx.
  In particular every write line packet of a
  source leaves tx before the first line packet of any later ordered request of
  that source.
* Ordered requests of one source are released in arrival order, and so are
  relaxed requests of one source among themselves. At the memory ports this
  order holds among the lines of one partition and is free between partitions.
* A relaxed request waits only for earlier relaxed requests of its source and,
  if it is a write, for its own data. It can pass a waiting ordered request of
  its source.
* A write is issued only after all its data flits have arrived.

The slices must execute the requests for one sector in the order they receive
them. Their responses may come back in any order. Given that, requests to one
sector that are issued in some order take effect at memory in that order, because
one line always maps to one partition (for a fixed ``CTRL``) and a partition
sends its lines' sector requests in the order the lines arrived.

Where requests meet
-------------------

"Take effect in order" means that a later read sees the earlier write, and that
after two writes the memory holds the later one's data in every dword both
enable. "Free" means that either order is correct.

============================================  ====================================
case                                          outcome
============================================  ====================================
one source, one address, both ordered         take effect in arrival order
one source, one address, both relaxed         take effect in arrival order
one source, a write, then an ordered request  the ordered request takes effect
to the same address                           after the write
one source, an ordered request, then a        free (the relaxed request may pass)
relaxed request to the same address
one source, a relaxed read, then an ordered   free
write to the same address
two sources, one address                      free
any other read and write in flight to one     free per sector. Each touched sector
line                                          of the read holds the data from
                                              before or after the write, and
                                              sectors of one line may differ.
write data order within a line                free and not observable, since the
                                              sectors are distinct
lines of one request                          leave tx in any order.
                                              ``line_index`` and ``last_line``
                                              identify them, and the line with
                                              ``last_line`` need not be last.
packets of different partitions on tx         never interleave inside a packet.
                                              The order between packets of
                                              different lines is free.
two requests of one source with one tag in    not checked. The link must not reuse
flight                                        a (source, tag) pair before the
                                              request's last line packet.
============================================  ====================================

Nothing is forwarded inside the block. A read always returns memory data, so a
read to a sector with a write in flight sees that write only if the slice has
executed it first.

Memory port
===========

Request beat
------------

==========  ==========  ==================================================
bits        field       meaning
==========  ==========  ==================================================
[255:0]     data        sector data (write), zero (read), disabled dwords
                        of a write are don't care
[265:256]   ecc         SEC-DED check bits of ``data`` as sent, bit 256+i =
                        c[i]
[273:266]   dwen        dword enables, bit 266+d for dword d of the sector
[274]       opcode      0 read, 1 write
[280:275]   line        line id in the partition
[282:281]   sector      sector in the line
[317:283]   address     sector address, byte address [39:5]
[318]       gen         reset generation of the partition
[319]       reserved    0
==========  ==========  ==================================================

``dwen`` marks the dwords of the sector that lie between B and E. That is all
eight for a sector in the middle of a request and fewer for the first and last
sector. Reads carry the same enables as writes would. A read beat carries zero
data and its ECC (0). The slice writes only the enabled dwords.

Response beat
-------------

==========  ==========  ==================================================
bits        field       meaning
==========  ==========  ==================================================
[255:0]     data        sector data (read), ignored (write acknowledge)
[265:256]   ecc         check bits of ``data`` only
[271:266]   line        echoed
[273:272]   sector      echoed
[274]       kind        0 read data, 1 write acknowledge
[275]       error       1 when the slice failed the sector
[276]       gen         echoed from the request
[319:277]   unused      ignored
==========  ==========  ==================================================

Transfers and credits
---------------------

* A beat is transferred in every cycle with ``memN_req_valid`` = 1, or with
  ``memN_rsp_valid`` = 1.
* ``memN_ready`` is 0 while the partition is in reset and in the first cycle
  after it. While it is 0 the slice sends no response and no credit, and keeps
  any response it owes. The partition ignores both if they come.
* The partition counts request credits from 0 when ``memN_ready`` rises. The
  slice then pulses ``memN_req_credit`` once per credit, first for its initial
  credits and then once for each request it frees. The partition sets
  ``memN_req_valid`` only against a credit.
* The slice may give at most 511 credits in all.
* ``memN_req_data`` is 0 while ``memN_req_valid`` is 0.
* Responses need no credit. The partition takes a response beat in every cycle
  while ``memN_ready`` is 1. A slice answers a request at the earliest in the
  cycle after it takes it.
* A response whose ``gen`` differs from the partition's current generation is
  dropped and pulses ``stat_stale_drop``. It counts in no other counter,
  whatever its error bit and check bits. The generation toggles at the end of
  every core reset.
* After ``memN_ready`` rises, the slice gives its first credit only once every
  request it took before the reset has finished. It may return a response to a
  request from before the last reset, which the partition drops by its
  generation, but it must discard every response to a request from before an
  earlier reset. Such a response carries the current generation again and would
  be taken. Because the partition sends nothing until that first credit, a
  request never meets a response that is two resets old.
* Response ``line`` and ``sector`` must name a sector that the partition
  requested and that has not yet been answered, apart from stale responses.

ECC
---

The code is a SEC-DED Hamming code over codeword positions 1 to 265. Check bit
c[i] (i = 0 to 8) sits at position 2\ :sup:`i`. Data bit d[j] (j = 0 to 255)
fills the other positions in increasing order, so d[0] is at 3, d[1] at 5, d[2]
at 6, d[3] at 7, d[4] at 9 and d[255] at 265.

* c[i] is the XOR of every d[j] whose position has bit i set.
* c[9] is the XOR of all d[j] and c[0] to c[8].
* Bit i of the ``ecc`` field is c[i].

Check values: all-zero data gives ``0x000``, d[0] alone ``0x203``, d[255]
alone ``0x109``, all ones ``0x1fe``, and bytes 0, 1, ..., 31 in byte order
``0x1f2``.

Decoding, with s the recomputed c[8:0] XOR the received c[8:0] and p the XOR of
all received data and all ten received check bits:

====================================  =============================  =============
case                                  action                         status
====================================  =============================  =============
s = 0, p = 0                          none                           OK
p = 1, s = 0                          c[9] was wrong, data kept      corrected
p = 1, s a power of two               check bit wrong, data kept     corrected
p = 1, s in 3 to 265, not a power     data bit at position s         corrected
of two                                inverted
p = 1, s above 265                    data kept                      uncorrectable
p = 0, s not 0                        data kept                      uncorrectable
====================================  =============================  =============

Only read data (``kind`` = 0, ``error`` = 0) is checked, and only while
``cfg_ecc_enable`` is 1. A sector with ``error`` = 1, read or write, has status
3, is passed on as received and counts only in ``MEM_ERR``. With
``cfg_ecc_enable`` = 0 read data is passed on as received with status 0.

Line request bus (top to partition)
===================================

The top drives ``lreq_cmd`` and ``lreq_data`` from one register set to all four
partitions, and a separate ``lreq_valid`` to each. One beat a cycle.

==========  ===============  ==============================================
bits        field            meaning
==========  ===============  ==============================================
[1:0]       sector           sector of ``lreq_data`` in a write beat
[6:2]       last_dw          last touched dword of the line (0 to 31)
[11:7]      first_dw         first touched dword of the line (0 to 31)
[15:12]     sector_mask      touched sectors of the line
[48:16]     line_addr        byte address [39:7] of the line
[49]        counter          ordering bookkeeping of a write, echoed in the
                             line header
[50]        last_line        as in the line header
[52:51]     line_index       as in the line header
[62:53]     tag              the request's tag
[67:63]     source           the request's source
[68]        opcode           0 read, 1 write
[69]        last             last beat of the line
[70]        first            first beat of the line
==========  ===============  ==============================================

* A read line is one beat with ``first`` and ``last`` set and ``lreq_data``
  ignored.
* A write line is one beat per touched sector, in sector order. Each beat
  repeats the whole command with its own ``sector``, and carries that sector's
  data, byte k of the sector in ``lreq_data[8k+7:8k]``.
* The beats of one line to one partition are not interleaved with another
  line's beats to that partition. Idle cycles may fall between them.
* The top holds ``LREQ_BEAT_CREDITS`` (4) write-beat credits per partition
  after reset, and every write beat sent to a partition takes one. The
  partition pulses ``lreq_beat_credit`` once for every write beat it has written
  into its bank row. Read beats take no beat credit.
* The top holds a slot counter per partition, reset to ``PART_LINES``
  (48). A line takes one slot when its first beat is sent, and the count of
  lines outstanding never exceeds ``CREDIT.line_limit``. The partition pulses
  ``lreq_credit`` when it frees a line id, at the line's readout, which returns
  the slot.
* The partition accepts every beat that the credits allow.

Line packet bus (partition to top)
==================================

``lrsp_valid``, ``lrsp_hdr`` and ``lrsp_data`` carry line packets exactly as on
tx: a read line is four beats (sectors 0 to 3), a write line one beat, the
header on the first beat only (``lrsp_hdr`` is 0 on the others) and the beats
of a packet in consecutive cycles. The partition holds ``LRSP_CREDITS`` (4)
beat credits after reset, one read packet, and starts a packet only when it
holds credits for all its beats. The top pulses ``lrsp_credit`` once for every
beat it drains from its input buffer. A partition therefore waits for a read
packet's credits to return before it starts the next, and lines that the hash
sends to one partition alone leave tx at less than one flit a cycle.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

================================  ==============================================
event                             outcome
================================  ==============================================
``rst_n`` alone, asserted         The ``clk`` domain and all partitions reset.
                                  ``rx_ready``, ``rx_credit``, ``tx_valid``,
                                  every ``memN_ready`` and every
                                  ``memN_req_valid`` go to 0. Requests, lines
                                  and packets in flight are lost and get no
                                  response. ``CTRL``, ``CREDIT`` and the
                                  counters return to their reset values.
``rst_n`` alone, released         ``rx_ready`` and ``memN_ready`` rise one cycle
                                  after the domain leaves reset, and every
                                  credit loop restarts from 0. Responses to
                                  requests from before the reset are dropped and
                                  counted in ``STALE_DROP``.
``rx_ready`` falls inside a       The fall ends every partial packet in both
packet                            directions. The link drops the rest of a
                                  request whose flits were cut off, and the
                                  receiver of ``tx`` drops a partial line
                                  packet. The first flit each way after
                                  ``rx_ready`` rises starts a new packet,
                                  because ``rx`` carries no marker that tells a
                                  header from data.
APB access during a core reset    An access to ``ID`` or to an unlisted address
                                  completes normally. An access to any other
                                  register waits with ``apb_pready`` = 0 until
                                  the core is out of reset and then acts on the
                                  values after the reset (a write takes effect,
                                  a read returns the new value).
APB access in flight when         An access that the core served before the
``rst_n`` asserts                 reset completes during it, with its result
                                  from before the reset. Any other completes
                                  once the core is out of reset, as above. An
                                  access that has already completed is never
                                  repeated.
``apb_presetn`` alone             The APB side returns to idle with
                                  ``apb_pready`` and ``apb_pslverr`` at 0. An
                                  access in progress is abandoned without a
                                  response, and a write may or may not take
                                  effect, but never in part. The ``clk``-domain
                                  registers keep their values and traffic is not
                                  disturbed.
APB access right after            Waits with ``apb_pready`` = 0 until the APB
``apb_presetn`` is released       side is out of reset, then completes normally.
both resets                       Every register returns to its reset value.
================================  ==============================================

The partition is reset two cycles later than the top and leaves reset two cycles
later, since its reset port is registered at both ends. ``memN_ready`` follows the partition's reset.

Registers
=========

The APB port follows APB3. An access is sampled with ``apb_psel`` = 1 and
completes at the edge where ``apb_psel``, ``apb_penable`` and ``apb_pready`` are
all 1. ``apb_prdata`` is valid at that edge for a read, and ``apb_pslverr`` with
it. Accesses to ``ID`` and to unlisted addresses complete with no wait state.
Accesses to the other registers cross into the ``clk`` domain and complete
within 6 wait states while the core is out of reset.

=======  ==============  ===========  =============  ==============================
address  name            access       reset          fields
=======  ==============  ===========  =============  ==============================
0x000    ``ID``          RO           0x5252_0001    constant
0x004    ``CTRL``        RW           0x0000_0040    [1:0] hash_mode, [3:2]
                                                     order_mode, [5:4] fixed_part,
                                                     [6] ecc_enable
0x008    ``CREDIT``      RW           0x0000_3040    [7:0] rx_limit, [14:8]
                                                     line_limit
0x00C    ``STATUS``      RO           0x0000_0001,   [0] core out of reset, [1]
                                      0x3 when idle  idle
0x010    ``ECC_CORR``    RO, clear    0              corrected sectors
                         on write
0x014    ``ECC_UNCORR``  RO, clear    0              uncorrectable sectors
                         on write
0x018    ``MEM_ERR``     RO, clear    0              sectors with ``error`` = 1
                         on write
0x01C    ``STALE_DROP``  RO, clear    0              stale responses dropped
                         on write
0x020    ``LINES_DONE``  RO, clear    0              line packets sent on tx
                         on write
=======  ==============  ===========  =============  ==============================

A write of any value to a counter clears it. Other addresses,
including unaligned ones, complete with ``apb_pslverr`` = 1 and read as 0.
Writes to ``ID`` and ``STATUS`` are ignored without error. Unlisted bits read as
0 and ignore writes.

* ``hash_mode``: 0 XOR fold, 1 low bits, 2 fixed partition, 3 as 0. With the
  line address LA = address[39:7], mode 0 sends a line to partition
  LA[1:0] ^ LA[3:2] ^ ... ^ LA[31:30] ^ {0, LA[32]}, mode 1 to LA[1:0] and
  mode 2 to ``fixed_part``.
* ``order_mode``: 0 header bit, 1 all ordered, 2 all relaxed, 3 as 0.
* ``ecc_enable`` drives ``cfg_ecc_enable`` of every partition.
* ``rx_limit``: most rx credits outstanding, 0 acts as 1 (see Receive link for
  a lowered limit). Reset 64.
* ``line_limit``: most lines outstanding per partition, 0 acts as 1, above 48
  as 48. Reset 48.
* Fields read back as written, also where a value acts as another.
* ``CTRL`` and ``CREDIT`` may be written only while ``STATUS.idle`` is 1. A
  change while requests are in flight has no defined outcome.
* ``STATUS[0]`` is 1 whenever the core is out of reset. Because a read of
  ``STATUS`` waits for the end of a core reset, a completed read always shows 1.
* ``STATUS[1]`` is 1 when no request, line or packet has been in flight for at
  least 16 cycles before the read was served. It is 0 for at least 16 cycles
  after reset.
* Counters are 32 bits and saturate at ``0xFFFF_FFFF``. Each adds the events of
  all four partitions, up to four in a cycle. An event that reaches the counter
  in the cycle of a clear is kept, so a counter read right after a clear can be
  small but not 0. ``ECC_CORR`` and ``ECC_UNCORR`` count checked read sectors
  only (see ECC). ``LINES_DONE`` counts packets, read and write, when their
  first flit leaves tx.

Figures
=======

The testbench measures three figures, with the conditions under which each is
defined.

=========================  =====  ===============================================
figure                     bound  definition
=========================  =====  ===============================================
``read_line_cycles``       4.0    In the workload run, cycles per read line
                                  between the first flits of line packets 100 and
                                  1,100 on tx. The run sends relaxed reads of one
                                  aligned line each, to consecutive line
                                  addresses, from eight sources, in hash
                                  mode 0, with memory latencies of 60 to 250
                                  cycles and tx credits that cover the link's own
                                  credit loop.
``read_issue_cycles``      9      The largest e2 - e1 in the latency run, where
                                  e1 is the edge at which the rx input register
                                  samples a relaxed read header and e2 the edge
                                  at which the ``memN_req`` output register
                                  loads its first sector request. Queues are
                                  empty and credits in hand.
``line_return_cycles``     11     The largest e2 - e1 in the latency run, where
                                  e1 is the edge at which the ``memN_rsp`` input
                                  register samples the last sector response of
                                  a read line and e2 the edge at which the tx
                                  output register loads its first flit. No
                                  other line is in flight and tx credits are in
                                  hand.
=========================  =====  ===============================================

Edges are ``clk`` edges, counted as in the block plan's latency tables. Note
that an output register loaded at edge e2 is sampled by the receiver at e2 + 1,
so the same paths counted from cycle to cycle on the ports read one higher. The
design gives 4.0, 8 and 9. Only the runs named above print the figures.
