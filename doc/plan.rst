=====================
Weiser-RRE block plan
=====================

Weiser-RRE executes the remote memory requests that arrive on one GPU scale-up
link port. Requests come in as 256-bit flits, wait in per-source ordering
queues until the dependency scoreboard releases them, are split into 128-byte
lines and hashed to four identical partitions. Each partition turns a line into
32-byte sector requests on its own memory port, gathers the returns into a line
packet and sends it back to the top, which sends it out as 256-bit flits. One
flit a cycle enters and one leaves, so a read line can complete every four
cycles.

The block runs at 1.1 GHz in ASAP7 at the SS corner (0.63 V, 100 C). It is
built in two levels.

================  ==============  ============================  ===============
level             module          instances                     sign-off name
================  ==============  ============================  ===============
top               ``rre_top``     1                             ``rre_top``
partition         ``rre_part``    ``u_part0`` to ``u_part3``,   ``rre_part``
                                  west to east, all R0
ECO revision      ``rre_top``     1 (planned, not built)        ``rre_top_eco``
================  ==============  ============================  ===============

The ports, formats and registers as seen from outside are given in the
interface specification, which is the document to verify from. This plan gives
the reasons, the internal structure and the physical design.

Clocks and modes
================

``clk`` has a period of 0.909 ns and ``apb_pclk`` 10 ns. The two are
asynchronous. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In
``shift`` mode both are 1 and both clocks run at 10 ns.

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The pins ``rst_n`` and ``apb_presetn`` are asynchronous and
active low. Each is synchronized in the top by ``rre_rst_sync``: two flops with
an asynchronous clear, then three plain flops, bypassed when ``test_mode`` is 1.
The domain's reset asserts with the second plain flop and releases with the
third, so a pin pulse of any width holds the top in reset for three cycles. That
covers the edge at which the partitions, two cycles behind, reach their reset
values, and the top takes nothing that a partition launched before its own
reset. The plain flops make the assertion synchronous as well. An
asynchronous fall straight into synchronous resets could reach some bits of a
register before a clock edge and others after it, so a memory request could
leave with half of its address cleared. The clear flops are the only flops with
an asynchronous clear and they stay off the scan chains. The partitions receive
``rst_n`` already synchronized, through one pipeline register per partition in
the top, and register it once more inside, so that the reset fan-out starts at
a flop inside the partition.

Data flow
=========

Top units, in data-flow order:

=====================  ==========================================================
unit                   job
=====================  ==========================================================
``rre_rx_dec``         rx capture register at the pins, header decode, line count,
                       rx credit return
``rre_ord_q``          descriptor pool of 512 rows in two 256x64 SRAMs, linked per
                       source into an ordered list and a relaxed list, and write
                       data staging of 256 flit slots in four 64x256 SRAMs
``rre_dep_sb``         two line-write counters per source that decide when an
                       ordered request may go
``rre_rel_arb``        round-robin grant over 32 source contexts, one grant a
                       cycle
``rre_line_split``     split into lines, partition hash, line commands and write
                       beats on one broadcast bus, line-slot and write-beat
                       credits per partition
``rre_rsp_merge``      four line packet inputs with one-packet (4-beat)
                       buffers, packet arbitration, tx header and credits,
                       write acknowledges
``rre_apb_regs``       APB slave, registers in the ``clk`` domain, level
                       handshake, event counters
=====================  ==========================================================

Partition units:

=====================  ==========================================================
unit                   job
=====================  ==========================================================
``rre_part_lreq``      line intake, line id free list of ``PART_LINES``, header
                       SRAM write, intake queue of write beats for the bank rows
``rre_part_issue``     sector requests, SEC-DED encode, memory credit counter,
                       output register at the north edge
``rre_part_rsp``       input register at the north edge, generation check,
                       SEC-DED check and correction, bank write with its holding
                       register
``rre_part_gather``    sector arrival bits, merged status, line-ready queue
``rre_part_lout``      reads the header SRAM and all four banks in one cycle into
                       a line-wide register, sends the line packet south
=====================  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``rre_sram_64x256``,
``rre_sram_256x64``, ``rre_sram_64x28``, ``rre_clock_gate``, ``rre_sync`` and
``rre_rst_sync``. An SRAM's read data is valid only in the cycle after the edge
that samples the read, so it is captured there by a register close to the
macro.

Formats
=======

The bit layouts of the request header flit, write data flits, line header, line
request command and the memory beats are fixed in ``rre_pkg`` and tabulated in
the interface specification. The choices behind them:

* The request header uses bits [60:0] of a flit. The rest is reserved and
  ignored, and every header is legal, so there is no error path on rx.
* Write data is sector aligned. A write carries one flit per 32-byte sector it
  touches, so an unaligned 256-byte write carries nine data flits and touches
  three lines. Aligned flits let a write beat go to memory without shifting.
* The line header rides beside the first flit on ``tx_hdr``, so the transmit
  link carries one data flit a cycle. A read line is four flits, a write line
  one.
* The line request command (71 bits) is repeated on every beat of a write
  line. The partition then needs no per-line state to place a beat.
* The memory response ECC covers the data only. Tag, kind and error bit are
  not protected, which we accept for a point-to-point port inside the GPU.

Two internal formats follow from the plan and are not visible at the ports:

* Descriptor row, 64 bits: opcode 1, counter index 1 (relaxed writes), dword
  address 38, length minus one 6, tag 10, first staging slot 8. The source and
  the ordered bit are implied by the list that holds the row. The list links
  (512 x 10) and the links between a write's staging slots (256 x 6) are kept
  in flops beside the SRAMs. A write's descriptor is written with its last
  data flit, since the counter index of a relaxed write is chosen then. The
  header stays in the decode registers until that flit, because no other
  header can come between, and the first flit's slot is kept in a register.
* Line header word in the 64x28 SRAM: bits [27:0] of the line header layout
  (source, tag, line index, opcode, last line, sector mask, counter), with the
  status bits [19:18] and bits [27:26] written as zero. Status is merged in
  flops by ``rre_part_gather`` and put in at readout.

Ordering
========

The rule
--------

A request is ordered if its header says so, unless ``CTRL.order_mode`` makes
every request ordered (1) or every request relaxed (2). A relaxed request is
granted as soon as its source wins arbitration. An ordered request may be
granted only when every earlier write of its source is globally visible, which
means that the partition has seen a write acknowledge for every sector of it and
its write line packet has been accepted by the merge. Ordered requests of one
source are granted in arrival order, and so are relaxed requests of one source
among themselves. A relaxed request can pass a waiting ordered request of its
source. A write is eligible only when all its data flits are staged.

Two counters per source
-----------------------

Each source has two line counters, ``cnt[0]`` and ``cnt[1]``, and a
bit ``after`` that names the counter collecting the writes behind the ordered
head. The other counter, ``cnt[~after]``, is "before". A write line packet
accepted by the merge decrements the counter whose index travels with it.

* A relaxed write is counted, in lines, when its last data flit is staged.
  It goes into "after" while the ordered list of its source is not empty, and
  into "before" otherwise. If the ordered head is granted in the same cycle,
  the swap turns that counter into "before", which is where the write
  belongs. The write carries the counter index through the descriptor, the
  line command, the partition and the line header back to the merge.
* An ordered write is counted when it is granted, into the current "after"
  counter, in the same cycle as the swap. After the swap that counter is
  "before", so the next ordered request waits for this write.
* The ordered head is eligible when "before" is zero and ``count_pending`` is
  clear, and, for a write, when its data is staged. When it is granted the
  counters swap roles (``after <= ~after``).
* The line count of a granted ordered write is known only when its descriptor
  has been read. The grant sets a per-source ``count_pending`` bit, which is
  cleared in the cycle the line count is added. The ordered head is not eligible
  while the bit is set, so it cannot see a "before" of zero that is about to
  grow.

Counting an ordered write at decode does not work. It would have to go into
"after", because the head in front of it must not wait for it. When that head
leaves, the counters swap, and the write becomes head while "before" holds its
own lines. It can never be granted. Counting at grant puts its lines into the
counter that its successors wait on and into none that it waits on itself.

A relaxed write must be counted before any later ordered request of its source
can be granted, and link order gives that at its last data flit: the data
follows the header with no other flit between, so every later header is decoded
after it. Counting at grant is too late, because a relaxed write that arrived
before an ordered request can be granted after that request has reached the
head. It would land in "after" and the ordered request would pass it.

Counting at decode is too early. A write that is only partly received can then
sit in "after", and a swap turns it into "before" for the ordered writes behind
the head, which hold staging slots while they wait. Source 0 has write W0
outstanding and ordered read R waits for it. Ordered writes behind R fill 252 of
the 256 staging slots, and a relaxed 256-byte write X is decoded, counted in
"after" and gets four of its eight flits in before credits stop. W0 is
acknowledged, R leaves and the counters swap, so the first ordered write waits
for X, and X waits for flits that get no credit while those writes hold the
slots. Counted at its last flit, a write in any counter holds all its data and
can be granted, so every counter drains. The ``pool`` run sends this case, and
the Python model runs it with both count points.

The scheme can make an ordered request wait for relaxed writes that arrived
after it (they land in "after" and become "before" at the next swap), which is
longer than the rule needs and never shorter. It cannot starve, because later
writes always go into the fresh counter.

Each counter is 10 bits. A source can hold at most 256 staged write flits, each
adding at most one line, plus 256 lines in the partitions and a few in the split
unit and the merge, which stays well below 1,024.

Release loop
------------

The release arbiter grants one source a cycle. Eligibility comes from registers
only: list head valid, "before" zero and ``count_pending`` clear for an ordered
head, data staged for a write, and room in the split unit. A header decoded at
edge d can be granted at d+1, and a write whose last data flit is decoded at
edge e at e+1. Arbitration, the head advance, the counter swap and the setting
of ``count_pending`` form one flop-to-flop loop, so that a source can be granted
in consecutive cycles. Registered copies of the grant drive the descriptor read
and the later stages. The grant fans out to 32 contexts, and the placement
timing report of this loop is checked at every landing.

The timing rules around the loop, which the pipeline model showed to be needed:

* The relaxed write's counter index is taken from registers of one and the same
  cycle: ``after`` and the ordered list's head-valid bit, both as they stood at
  the start of the cycle of its last data flit. Taking ``after`` after a swap
  with the old head bit lets an ordered read pass a relaxed write. The count
  reaches the counter two edges after that flit is captured. A header that
  follows the flit is captured one edge later at the earliest, decoded and
  linked at the next two, and granted after that, so it sees the count. The
  write itself is granted at the edge where its count lands at the earliest.
* A granted ordered write records the old ``after`` as its counter and sets
  ``count_pending``. Its line count is added, and ``count_pending`` cleared, one
  edge after its descriptor enters the split unit and before its first line
  leaves the top, so an acknowledge always finds the count in place. The next
  ordered head of that source can be granted five edges after the write at the
  earliest.
* The successor of a granted head is read from the link table in the cycle
  after the grant, and the list under lookup is kept as the grant's own one-hot
  vectors. Each list also keeps the row before its tail, so whether the
  successor is the tail is decided from registers, and the 512-entry lookup
  feeds only the new head and the row of a second grant from that list.
* A registered grant at edge g reads the descriptor SRAM at g+1 and captures its
  output at g+2. A grant from the bypass register loads the descriptor register
  at g+1, which is edge 3 of the latency table.
* A relaxed request is loaded into the bypass register only if its relaxed list
  was empty and the bypass register free at the start of the decode cycle. The
  register is freed when its descriptor is copied, or when its request is
  granted on the SRAM path.
* A grant uses the bypass register only if the registered grant is empty or was
  itself a bypass grant. Otherwise the request takes the SRAM path, where its
  descriptor also is, so the two paths never deliver in the same cycle.
* "Room in the split unit" counts every granted request that has not yet
  entered it: the registered grant, the SRAM read stage and the descriptor
  register, up to three. We keep this as four split credits, taken at the grant
  and returned when the split unit takes a request from its four-entry queue.
* A counter can take a relaxed write count, an ordered write count and an
  acknowledge in one cycle. The events of a cycle are merged into at most three
  updates, which are registered and applied at the next edge, so an
  acknowledge reaches its counter one cycle after the merge sends it. The zero
  check uses the registered value.

Descriptor rows
---------------

The 512 rows form two banks of 256, one per descriptor SRAM. Each bank keeps
one free row as its candidate and refills it from a vector of free rows. A
descriptor write and the read of a granted row go in the same cycle when they
use different banks, so a decoded header takes the candidate of the bank that
the pending read leaves free. With no read pending it takes the bank with more
free rows, and when the chosen bank has no free row it takes the other one.

The row is chosen one edge ahead and held in a register (``alloc_row``), from
the next state of the read register and of both candidates. The row fans out
to the link table, every list head and tail and the write and bypass
registers, which together span about 300 um of the band. Chosen in its own
cycle, it put the read register at the root of that fan-out, and through the
bypass check at the start of the grant loop. Now the grant reaches only the
inputs of that register and of a second, inverted copy of its bank bit. The
copy steers the candidate refill and the stall check, so the row register
drives nothing else. The read register drives the SRAM controls and the stall
check, and the arbiter keeps its own copy of "no read pending" for the bypass
check, loaded from the same next state.

A write's descriptor is written with its last data flit into the row it took
at decode, which may be in the read's bank. The write then goes first, the
read waits a cycle (``desc_stall``) and the arbiter grants nothing in that
cycle.

Models
------

Two Murphi models check the scheme at the smallest size at which requests
collide: two sources and four requests in all, in any mix of read and write,
ordered and relaxed, with writes of one or two lines. Memory answers lines in any
order and with any delay.

* The message model, ``rre_order_msgs``, has sources, scoreboard and memory as
  processes, with one channel slot per message that can be in flight. A message
  that the receiver does not expect is an error. The link sends in one order for
  all sources, a write's data follows its header, and two staging slots hold the
  data flits, one a line. A flit of any kind is sent only while a slot is free,
  and a write frees its slots when its lines go to memory. It checks that an
  ordered request is released, and reaches memory, only after every earlier
  write of its source, that ordered requests are released in arrival order,
  that no state is stuck, and that every request can still complete from every
  state.
* The pipeline model, ``rre_release_pipe``, runs cycle by cycle, with one rx
  flit, a split stall and one memory answer as the inputs of a cycle. It holds both lists per
  source, the counters, ``after``, ``count_pending``, the bypass register, the
  registered grant, the SRAM read stage, the descriptor register and a split unit
  of two requests. The arbiter may pick any eligible head, so the result holds
  for round robin. It checks the same order at grant and at memory, that an
  acknowledge never finds its counter at zero, that the split unit never
  overflows, that the descriptor register gets exactly the granted request, and
  that the release never stops with a list head waiting.

``make model`` runs every configuration in about six minutes.

======================  ========================  =========  ====  =================
model                   configuration             states     time  verdict
======================  ========================  =========  ====  =================
``rre_order_msgs``      as specified              1,119,775  78 s  pass, with
                                                                   liveness
``rre_order_msgs``      ordered writes counted    17,591     1 s   deadlock (C1)
                        at decode
``rre_order_msgs``      relaxed writes counted    51,213     1 s   deadlock (C7)
                        at decode
``rre_release_pipe``    as specified              1,111,284  70 s  pass, all nine
                                                                   covers reached
``rre_release_pipe``    relaxed count one edge    1,182,344  65 s  pass
                        late, as in the RTL
``rre_release_pipe``    relaxed writes counted    1,111,908  63 s  pass (no
                        at decode                                  staging space)
``rre_release_pipe``    ordered writes counted    57,070     6 s   deadlock (C2)
                        at decode
``rre_release_pipe``    counter index after the   265,950    9 s   ordered read
                        swap                                       granted early
                                                                   (C3)
``rre_release_pipe``    bypass register           82         0 s   wrong descriptor
                        overwritten                                (C4)
``rre_release_pipe``    bypass grant behind an    717        0 s   descriptor
                        SRAM grant                                 collision (C5)
``rre_release_pipe``    split ready counts the    33,281     3 s   split overflow
                        grant only                                 (C6)
======================  ========================  =========  ====  =================

Each rejected alternative is a switch constant in the model, so its
counterexample can be reproduced. The counterexamples are bench cases, C1 to C6
in the ``order`` run, which checks that every request completes with the right
data, and C7 in the ``pool`` run:

* C1: source A sends ordered reads R1, R2 and an ordered one-line write W3, all
  decoded before R1 is granted, while source B sends a relaxed read.
* C2: an ordered read of A, then an ordered one-line write of A in the next
  cycle, with its data flit five cycles later.
* C3: ordered read R1 of A, a relaxed write W to line X whose last data flit
  is staged in the cycle R1 is granted, then an ordered read R2 of line X right
  after W's grant. W's acknowledge is held for many cycles, and R2 must return
  W's data.
* C4: relaxed reads of two sources with empty lists, in consecutive cycles, to
  different addresses. Each tag and address is checked.
* C5: an ordered read of A, then a relaxed read of A with an empty relaxed list
  in the next cycle.
* C6: with ``CREDIT.line_limit`` at 1 and memory responses held, three relaxed
  reads of one source to one partition, the second arriving in the cycle after
  the first, the third two cycles later.
* C7: source A sends an ordered read R, an ordered write W and a relaxed write
  X of two lines, with two staging slots. R waits, W takes one slot and X the
  other, and R is granted before X's second flit. At full size this is the
  case of the ordering section, which the run sends with W0's acknowledge
  held.

The models leave out partitions, the hash, sectors, the line request bus,
resets, ``CTRL.order_mode`` and the counter width, and a write carries one data
flit a line. Only the message model has staging space, and it has neither
descriptor rows, the four staging banks, ``CREDIT.rx_limit`` nor the credit
loop's delay. The pipeline model has no staging space, so it cannot show a
stall for credits. It counts a relaxed write at its last flit, which always
follows the header by a cycle there, while the RTL can stage a one-flit write in
its decode cycle and then counts it as at decode. The run with relaxed writes
counted at decode covers that timing. The delay from memory through the merge
to the acknowledge is folded into the memory delay, and so is the cycle for
which the RTL registers the counter updates. The RTL adds an ordered write's
count and clears ``count_pending`` together one edge later than the model,
which only holds the next ordered head longer. The pipeline model has no
liveness property, because rumur's liveness pass does not finish in time at
this size. Since every
cycle that changes its state moves a request forward, its deadlock invariant
covers the same ground. Runs with five requests did not finish within five
minutes, so both models stop at four.

Credits
=======

Every interface between separately reset or separately timed logic is credited,
and every credit loop restarts when its ready level rises.

==================  ==============  ===============  ==========================  ===========
interface           credit holder   start value      returned when               loop
==================  ==============  ===============  ==========================  ===========
rx (link to block)  link            0, then one      a descriptor row or a       set by the
                                    pulse a credit   staging slot is freed       link
tx (block to link)  block (merge)   0, then the      the link frees a buffer     set by the
                                    link's pulses                                link
lreq lines (top to  top, per        ``PART_LINES``   the partition reads the     3 cycles
partition)          partition                        line out
lreq write beats    top, per        4                the beat is in its bank     5 cycles
                    partition                        row
lrsp (partition     partition       4 beats (one     the merge drains a beat     11 cycles a
to top)                             read packet)     from its input buffer       read packet
memory request      partition       0, then the      the slice frees a request   set by the
                                    slice's pulses                               slice
==================  ==============  ===============  ==========================  ===========

* rx credits are granted only against space that any flit can use. The
  outstanding credits never exceed the smaller of the free descriptor rows and
  four times the fewest free slots of any staging bank, and a credit is
  granted only while fewer than ``CREDIT.rx_limit`` are outstanding. The
  staging bank pointer advances by one bank per staged flit across writes, so
  any four consecutive flits take one slot in each bank, and ``4 x min`` free
  slots hold any sequence of that many flits. When one source fills the pool,
  the link is held back for every source.
* The merge starts a read packet only when it holds four tx credits and a write
  packet with one, and reserves them at the start, so a packet never stalls
  inside.
* The lreq slot counter of a partition is capped by ``CREDIT.line_limit``.
* The partition picks a line only when it holds credits for all its beats.
  With the last beat of a read packet in the lrsp register at n, the top's
  input register loads it at n+1 and the merge register at n+2, with
  ``lrsp_credit`` set. The partition's credit register follows at n+3, its
  counter at n+4, the next pick at n+5 and that packet's first beat at n+8.
  One partition alone therefore sends a read packet at most every 11 cycles,
  and two partitions together send two in 11.
* Four credits are enough for the full rate because the merge serves the
  partitions in turn. With three or four partitions backlogged, a partition's
  turn comes every 12 or 16 cycles, longer than its loop. We cut the merge
  buffers from eight beats to one packet for this reason after the first
  synthesis of the top, which removed 4,608 flops. A stream that the hash
  sends to one or two partitions runs below the tx rate.
* Memory responses need no credit, because a line owns its bank rows from
  intake to readout.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone resets the whole ``clk`` domain, top and partitions, including
the configuration registers and the event counters. ``rx_ready`` and every
``memN_ready`` stay low during the reset and for one cycle after it, and the
link and the slices restart their credit loops when they rise. Requests in
flight are lost and get no response. A slice may still hold responses to
requests sent before the reset, and returns them once ``memN_ready`` is high
again. Each partition has a reset-generation bit that is not reset and toggles
at the end of every reset. It goes out in every memory request, and a response
whose echoed bit differs is dropped and counted in ``STALE_DROP``. An APB access
to a ``clk``-domain register that arrives during the reset waits with
``apb_pready`` low and completes once the domain is out of reset.

``apb_presetn`` alone resets the APB side. An access in progress is abandoned
without a response. The ``clk``-domain registers keep their values and traffic
is not disturbed. A write that was abandoned may or may not have taken effect,
but it takes effect whole or not at all, because the held access (write flag,
index and data) is loaded only when an access is sampled and is not cleared by
the reset.

The APB side reaches a ``clk``-domain register through a four-phase handshake
of two levels, ``request`` in the APB domain and ``acknowledge`` in the ``clk``
domain, each seen by the other side through ``rre_sync``.

* An access is launched only while both levels are low. The APB side then
  loads the held access (index, write flag, data) and raises ``request``.
* The core serves the access in the cycle it sees ``request`` high with
  ``acknowledge`` low, and raises ``acknowledge``.
* When the APB side sees ``acknowledge`` it completes the access and drops
  ``request``, and the core then drops ``acknowledge``.

The reset cases follow from the two levels:

* In a core reset ``acknowledge`` may fall but never rise, and nothing is
  served. An access served before the reset keeps ``acknowledge`` high and is
  not served again. A pending access is served after the reset.
* ``apb_presetn`` clears ``request``, so no access is ever invented, and leaves
  the held access as it was loaded at launch.
* The domain's reset asserts two edges after the pin falls, and an
  ``acknowledge`` can arrive in between. ``apb_pready`` and ``apb_pslverr`` are
  gated by the synchronized reset, so that such an acknowledge cannot complete
  the master's next access with the abandoned one's result.
* A read is served only with the core out of reset, so ``STATUS[0]`` reads as a
  constant 1. A read held through a core reset is served in the first cycle
  after it.
* Neither synchronizer of the handshake is reset, so each side sees the
  other's true level after a reset of its own domain.

Accesses back to back took at most 4 wait states in simulation, against the 6
that the interface allows.

Registers
=========

The APB port has a 12-bit address and 32-bit data. ``ID`` lives in the APB
domain, all other registers in the ``clk`` domain, reached through the
handshake above. Addresses that are not listed complete at once with
``apb_pslverr`` set and read as zero. The full table with fields, reset values
and access is in the interface specification.

=======  ==============  ==================================================
address  register        use
=======  ==============  ==================================================
0x000    ``ID``          constant ``0x5252_0001``
0x004    ``CTRL``        hash mode, order mode, fixed partition, ECC enable
0x008    ``CREDIT``      rx credit limit, line limit per partition
0x00C    ``STATUS``      core out of reset, block idle
0x010    ``ECC_CORR``    corrected sectors
0x014    ``ECC_UNCORR``  uncorrectable sectors
0x018    ``MEM_ERR``     sectors failed by a slice
0x01C    ``STALE_DROP``  stale responses dropped
0x020    ``LINES_DONE``  line packets sent on tx
=======  ==============  ==================================================

Partition bank schedule
=======================

Row L of each of the four 64x256 banks belongs to line id L, and bank s holds
sector s. A write line's beats are written into its rows at intake and read back
when its sectors go out to memory. A read line's sectors are written as they
return. Every bank input comes straight from a pin register, so the schedule is
decided in the cycle before the SRAM samples, from registers only. Each bank has
five clients, in this order:

=====  ================  ==========================  ===========================
order  client            access                      from
=====  ================  ==========================  ===========================
1      holding register  write row L of bank s       a response that had to wait
2      response          write row L of bank s       read data after correction
3      intake            write row L of bank s       oldest write beat, from the
                                                     intake queue or the input
                                                     register
4      readout           read row L of all four      head of the ready queue
                         banks
5      issue             read row L of bank s        write sector of the current
                                                     line
=====  ================  ==========================  ===========================

* The holding register is written in every cycle in which it is full.
* A response is written unless the held write uses its bank or readout is
  granted. It then moves into the holding register.
* An intake beat is written when neither the held write nor the response wants
  its bank. Otherwise it waits in the queue.
* Readout is granted only when the holding register is empty, no write beat
  waits or arrives, and intake writes no header in that cycle (the header SRAM
  has one port). A write line's readout uses no bank and waits only for the
  header port.
* Issue gets its bank when no client above wants it. A beat waiting for a bank
  also keeps issue off that bank.

Responses come from memory without backpressure and can ask for one bank in
every cycle of a burst, so they come first. No response is lost, because the
holding register drains in every cycle and a response enters it only in a cycle
in which it drains or is empty. One entry is enough.

Write beats wait instead. They enter an intake queue of four beats
(``LREQ_BEAT_CREDITS``), which is bypassed when empty, and the top sends a write
beat to a partition only against a beat credit. The partition sets
``lreq_beat_credit`` at the edge where the beat enters its bank's pin register,
one cycle before the SRAM write, so at most four beats are unwritten and the
queue never overflows. Read lines take no beat credit.

A write sector is never read back before its beat is in the bank. Beats leave
the queue in order, and issue takes lines in arrival order and sectors in order,
so the first unwritten beat that issue could reach is always the queue head, and
the head keeps issue off its bank. No per-line tracking is needed.

The beat credit loop is five cycles (bus register at n, partition input register
n+1, bank pin register and credit register n+2, the top's credit input register
n+3, counter n+4, next beat in the bus register n+5). Four credits let the top
send one partition four write beats in five cycles. Beats for other partitions
fill the gaps, and only a write stream that the hash sends to a single partition
is slowed, to four fifths of the bus.

Readout and issue have no fixed bound on their wait. Readout waits while a run of
responses to one bank keeps the holding register full, or while write beats
arrive in every cycle. Both end when the outstanding sectors or the beat credits
run out. A line leaves in four consecutive cycles from the line-wide register, so
a bank write never delays a packet that has started.

Sector requests leave in the order the lines arrived, and within a line in
sector order. A read sector reaches the memory port two cycles after it starts
and a write sector four (bank read, capture, ECC), so a read sector does not
start in the two cycles after a write sector has started.

Latency and throughput
======================

Cycle n is the clock edge at which an item is first in a register. The bounds
count from the edge at which a port samples its input to the edge at which the
output is in its port register.

Relaxed read with empty queues:

======================================================  ====
step                                                    edge
======================================================  ====
rx capture register                                     0
decode, descriptor write and bypass register            1
release grant and context update                        2
descriptor from the bypass register or the SRAM         3
line split and hash                                     4
broadcast bus register in the top                       5
partition input register                                6
line id and header write, sector request built          7
memory request register at the north edge               8
======================================================  ====

That is 8 cycles against the bound of 9 (``read_issue_cycles``), one cycle of
margin.

Last sector of a line to its first response flit:

==============================================================  ====
step                                                            edge
==============================================================  ====
memory response register                                        0
stale check and SEC-DED syndrome register                       1
corrected data in the bank pin register, line at the head of    2
the ready queue
line picked, read address in the pin registers of all four      3
banks and the header SRAM, line id freed
SRAMs sample the read                                           4
line-wide output register in the partition                      5
lrsp output register at the partition's south edge              6
top input register                                              7
merge register                                                  8
tx output register                                              9
==============================================================  ====

That is 9 cycles against the bound of 11 (``line_return_cycles``). One spare
cycle covers a response that waits in the holding register, and one covers a
pick that waits for the banks.

SRAM clock to output is 218 ps in the typical view and 240 ps with the 10%
derate, so every SRAM output goes straight into a register beside the macro.

Line slot holding time
----------------------

Let L be the memory latency, counted from the edge at which a sector request is
in the partition's output register to the edge at which its response is in the
partition's input register. With the four sectors of a read line sent in
consecutive cycles:

===============================================  ========
event                                            edge
===============================================  ========
slot taken by the line split                     4
last sector request in the output register       11
its response in the input register               11 + L
line picked, line id freed, ``lreq_credit`` set  14 + L
credit in the top's input register               15 + L
slot counter updated                             16 + L
slot used by the next split decision             17 + L
===============================================  ========

A slot is therefore held for L + 13 cycles. At full rate a line leaves every
four cycles and, with an even hash, each partition receives one every 16. One
partition then needs (L + 13) / 16 slots. With ``PART_LINES`` = 48 the full rate
holds up to L = 48 x 16 - 13 = 755 cycles of memory latency, about 750. An
uneven hash lowers this in proportion to the share of the busiest
partition. The workload run uses latencies of 60 to 250 cycles, well inside
this.

Throughput
----------

The transmit link carries one data flit a cycle, and a read line is four flits,
so the block reads a line every four cycles (``read_line_cycles``, bound 4.0).
Nothing before it is narrower:

* rx needs one header flit per read line, a quarter of its rate.
* The release arbiter grants one request a cycle and the split issues one
  beat a cycle.
* A partition can issue a sector request every cycle, so a read line takes
  four of its cycles and the even hash gives it sixteen.
* The merge starts a packet in the cycle after the previous one ends. Each
  partition's lrsp credits return within its turn (see Credits), so packets
  follow without a bubble while three or four partitions have lines ready.

Floorplan
=========

Sizes
-----

We sized the first cut from the estimates (24,000 cells a partition, 17,000 at
the top), then synthesized both levels with the flow's own script as soon as
the RTL was complete (run r01). Both came in above the estimates. The planned
size is corrected to what the function needs, and the logic is neither padded
nor cut to meet a number. Utilization is a level's own standard cells and
macros over its own placeable area. For the top that is the core less the
partition footprints and their halos. The sign-off figure, which counts a
partition as a full macro, is not the one we judge by.

=====================  ===========  ======================================
item                   estimate     first synthesis
=====================  ===========  ======================================
partition cells        24,000       39,202 with 64 lines, 33,542 with 48
                                    (8,576 flops, 57 ICGs)
partition cell area    3,600 um2    5,438 um2 with 64 lines, 4,763 um2
                                    with 48, about 5,390 um2 after the
                                    scan swap
partition SRAM area    6,312 um2    6,312 um2
top cells              17,000       64,828 (22,514 flops, 1,034 ICGs)
top cell area          3,500 um2    11,059 um2, about 12,700 um2 after
                                    the scan swap
top SRAM area          7,629 um2    7,629 um2
=====================  ===========  ======================================

Cell counts are taken after mapping at the SS corner, with the mapper's buffers
and before any repair. The scan swap adds 0.073 um2 a flop (``SDFHx1`` at
0.365 um2 in place of ``DFFHQNx1`` at 0.292 um2). The SRAM areas are exact: a
partition has four 64x256 macros (33.25 x 46.8 um) and one 64x28 (14.63 x
6.0 um), the top four 64x256 and two 256x64 (16.72 x 42.0 um).

Most of the partition's excess is the issue unit's queue of waiting lines and
the per-line state, which scale with the line count. We set ``PART_LINES`` to
48, the end of the accepted range (48 to 64) nearest the estimate. These follow
from it:

* The line id free list, the issue unit's line queue and the ready queue hold
  48 entries, and rows 48 to 63 of the banks and the header SRAM are unused.
* The top's slot counter per partition resets to 48. ``CREDIT.line_limit``
  resets to 48 and acts as 48 above it, so ``CREDIT`` resets to 0x0000_3040.
* The full read rate holds up to about 750 cycles of memory latency (see Line
  slot holding time).

At the top, 22,514 of the cells are flops: the pool's link table (512 x 10),
the staging link table (256 x 6), the source contexts and the merge's input
buffers (4 x 8 x 288 at the first pass). The merge buffers have since been cut
to one packet a partition (see Credits), which removes 4,608 flops. The rest is
function that the plan calls for.

Partition
---------

The partition needs (5,390 + 6,312) / 0.53 = 22,080 um2 of core. The four banks
form a 2 x 2 block, since a column of four (187.2 um) does not fit with halos.
The west pair is MY and the east pair R0, so all pins face a central channel of
25 um. With 2 um halos the block is 2 x 33.25 + 25 + 4 = 95.5 um wide and
2 x 46.8 + 4 = 97.6 um tall. The south edge carries 637 pins (330 line request,
290 line packet, 17 clock, reset, test, configuration and status), which at
0.144 um (every third M5 track) take 91.7 um. Both set a floor on the width
that the area exceeds anyway, so the shape is chosen for the die's aspect ratio
(below).

We take a core of 112.05 x 199.26 um (2,075 sites by 738 rows, 22,327 um2) and a
1.08 um core margin, so the partition is 114.21 x 201.42 um. That is 52.4% with
48 lines. We derived this outline from an earlier, partial synthesis (about
5,480 um2 after the scan swap), and the complete RTL differs from it by under
2% of cell area, so the outline stands. The bank block sits in the middle of
the height. The memory-port logic (input and output registers, SEC-DED) fills
the north band of about 50 um, and line intake, line table and line output fill
the south band.
The header SRAM sits in the south band next to the line output.

Partition pins, relative to the partition's lower-left corner, all on M5 at
0.144 um:

===========================  ======  ==========================
group                        edge    x (um)
===========================  ======  ==========================
``lreq_*``                   south   2.0 to 49.5
reset, test, ``cfg_*``,      south   51.5 to 56.0
``stat_*``
``clk``                      south   57.1
``lrsp_*``                   south   70.4 to 112.2
``mem_*``                    north   2.0 to 94.7
===========================  ======  ==========================

The line packet pins sit at the east end of the south edge, toward the merge.

Top outline
-----------

The partitions sit in a row along the north edge, each under its memory port,
with 10 um channels and 5 um side margins. The width is
5 + 4 x 114.21 + 3 x 10 + 5 = 496.84 um. The partitions sit 2 um below the north
edge, enough for the ``memN`` pins to face the partition pins directly. The
south band below them is 84.96 um high, which the track budget below sets and
the top's first routes raised (r21). The die is therefore 496.84 x 288.38 um, an
aspect ratio of 1.72. We chose the
partition's shape for this: a square partition of the same area would give a
die of 1.6:1.

Partition origins are (5, 84.96), (129.21, 84.96), (253.42, 84.96) and
(377.63, 84.96). A partition has a 1 um halo, so top cells sit in the band up to
y = 83.96, in the channels and in the side margins.

Top utilization: the core (1.08 um margin) is 494.68 x 286.22 = 141,587 um2,
and the partitions with halos take 4 x 116.21 x 203.42 = 94,560 um2, which
leaves 47,027 um2 placeable (42,753 um2 on the 279.74 um die of r05 to r20). The top's own cells after the scan swap and its
SRAMs come to 12,700 + 7,629 = 20,330 um2, or 50% at the first pass, before the
merge cut. The estimate gave 27.4%. The band's height is set by its SRAM row and
its routing corridor, not by its logic, so the larger top fits the outline as
derived, and the placed figure is reported against the 53% target.

South band
----------

West to east:

* Reset synchronizers, APB and scan logic at the west edge, in the 11 um strip
  west of the SRAM row and in the corridor above it, with the APB, scan,
  ``clk`` and ``rst_n`` pins on the west edge.
* The SRAM row along the south edge, under partitions 0 and 1, in mirrored
  pairs facing logic channels: staging banks 0 (MY) and 1 (R0) at x 12 to 90.5
  with a 12 um channel, banks 2 (MY) and 3 (R0) at 130.5 to 209 with a 12 um
  channel. The descriptor SRAMs sit under partition 2, back to back 4 um apart
  at x 290 to 327, the west one in R0 and the east one in MY, so that each
  faces its own side of the band.
* rx capture and decode in a 40 um gap between the staging pairs (x 90.5 to
  130.5), straight over the rx pins (south edge, x 91.9 to 129.1). The rx
  wires cannot cross an SRAM below M5, and with the pins under the SRAMs, as
  first planned, the top's global route overflowed there. The descriptor pair
  first stood at x 213 to 270 with a shared 24 um channel, where the release
  logic, the descriptor pool's tables and the split meet; global route
  overflowed over the west SRAM there (r05a), and after a move under
  partition 2 with a shared channel, over the SRAMs again (r06). Back to back
  under partition 2 the overflow over them went (r07).
* Release logic and the line split east of staging pair 1 (x 213 to 290),
  under the east end of partition 1, and the ordering queue around the
  descriptor pair.
* The response merge under partitions 2 and 3, and the tx output registers in
  the south-east corner over the tx pins (south edge, x 448 to 490).
* A routing corridor along the band's north edge, above the SRAM row. The line
  request bus runs there and climbs into each partition's south pins, and each
  partition's line packet bus comes down and runs east to the merge.

The tx registers in the corner serve both revisions. The ECO moves the tx pins
to the lower half of the east edge, and no flop may move then.

Track budget
------------

Top wires that run east and west can use only the band, because the partitions
own M1 to M6 above them, M7 runs north and south, and M8 and M9 carry power. Over
an SRAM, M1 to M4 are obstructed and M5 runs north and south, so only M6 is left.
The track pitches of the ASAP7 technology are:

=====  ==========  ====================  ===========  =========  =========  ========
layer  direction   pitch                 tracks / um  corridor   over       over
                                                      usable     logic      SRAM
=====  ==========  ====================  ===========  =========  =========  ========
M2     horizontal  7 tracks per 0.27 um  22.2 (6 of   11.1       5.6        0
                   row, one under the    7 free)
                   rail
M4     horizontal  0.048                 20.8         15.6       12.5       0
M6     horizontal  0.064                 15.6         10.7       10.7       10.7
total                                                 37.4       28.8       10.7
=====  ==========  ====================  ===========  =========  =========  ========

We count 50% of the free M2 tracks in the corridor, where few cells sit, and 25%
over placed logic, where cell pins use most of them. M4 gets 75% in the corridor
and 60% over logic. M6 loses 8.5% to the power straps (a 0.288 um pair with
0.096 um spacing every 8.64 um, blocking 0.736 um) and we count 75% of the rest.
The 25% reserve on every layer matches the router's default layer adjustment.

The flows that cross the band's vertical cuts:

==================================================  =====  ========================
flow                                                wires  span (x, um)
==================================================  =====  ========================
line request bus (``lreq_cmd``, ``lreq_data``)      327    7 to 427
``lreq_valid``, ``lreq_credit``,                    3      split (250) to the
``lreq_beat_credit`` of a partition                        partition's pins
line packet bus of partition 0 (valid, header,      290    75 to the merge (450)
data, credit)
same, partition 1                                   290    200 to 450
same, partition 2                                   290    324 to 450
same, partition 3                                   290    448 to 490, local
staging write data                                  256    rx capture (110) to
                                                           both pair channels
                                                           (51, 170)
staging read data of pair 0                         256    51 to 170
staging read data to the split                      256    170 to 250
descriptor write (data, address, control)           77     110 to 241
descriptor read data                                64     210 to 250
decode to source contexts                           40     110 to 250
free-space counts for rx credits                    30     110 to 250
write acknowledge                                   7      250 to 450
configuration, status, reset, scan                  69     west edge eastward,
                                                           falling to 16 under
                                                           partition 3
==================================================  =====  ========================

Wires crossing each cut against the usable tracks:

=====  =====================  ========  ====================  =================
cut    place                  crossing  usable                need
=====  =====================  ========  ====================  =================
80     over staging bank 1    943       501 + 37.4 per um     11.8 um corridor
145    over staging bank 2    1,348     501 + 37.4 per um     22.6 um corridor
190    over staging bank 3    1,092     501 + 37.4 per um     15.8 um corridor
246    channel P1/P2, logic   1,364     2,013                 68% used
260    over descriptor SRAM   1,124     449 + 37.4 per um     18.1 um corridor
300    under partition 2      950       2,013                 47% used
372    channel P2/P3, logic   1,223     2,013                 61% used
430    under partition 3      890       2,013                 44% used
=====  =====================  ========  ====================  =================

The table is the first cut's, with the descriptor pair at x 213 to 270. Since
r07 the pair stands at x 290 to 327, so the cut at 260 runs through logic and
the one at 300 over the pair. Over a 64x256 macro M6 gives 46.8 x 10.7 = 501
tracks, over a 256x64 42 x 10.7 = 449. Where the band holds logic over its full
height it gives 69.9 x 28.8 = 2,013.

The cut over staging bank 2 decides the band. There the line request bus, the
whole line packet bus of partition 0, the staging write data going east and the
read data of pair 0 going east all cross, 1,348 wires. M6 over the SRAM carries
501, so the corridor must carry 847 and needs 22.6 um. The band is then
1.08 (core margin) + 46.8 (SRAM) + 22.6 (corridor, including the macro halo)
+ 1.0 (partition halo) = 71.5 um, which we first rounded to 72 um. Global route
of the placed top then overflowed at this cut and over the rx gap beside it, by
about 70 tracks a column (run r05), because the cells placed in the corridor
use part of its M2 and M4 for their own pins. We added 4.32 um (16 rows, about
160 tracks) to the band, which was 76.32 um. The band's logic cuts stay below 70%
of their tracks by this table. On that band the routed top overflowed 739 times
at global route after its repair buffers, most in the logic cuts at x 250 to
300 um, and its detailed route left 12,165 violations after three rounds
(r18). 32 more rows (8.64 um, about 250 tracks a cut) make the band 84.96 um:
global route then left 155 overflows, all at x 275 to 300 um beside the
descriptor pair (r21).

The 512 staging wires between the two pair channels cannot be avoided: both
pairs are written from one rx capture register and read into one split
register, and their channels lie 119 um apart. They are the reason the corridor
is more than twice the first estimate. The cut table does not depend on the
partition's width, since the SRAM row and the first line packet bus keep their
places at the west end. The top global route is run at every
landing and must show no overflow.

Port budgets
============

Top
---

Every fabric and memory port is registered right at its pin, with no logic
between. Port delays count from the mean clock arrival at the level's
registers.

=====================================  ==========  =====================
ports                                  budget      of
=====================================  ==========  =====================
``rx_*``, ``tx_*`` (base)              364 ps      40% of 0.909 ns
``rx_*``, ``tx_*`` (ECO)               455 ps      50% of 0.909 ns
``memN_*``                             410 ps      45% of 0.909 ns
``apb_*``                              5 ns        50% of 10 ns
``scan_*``, ``test_mode``              40%         of the shift period
=====================================  ==========  =====================

The rx capture registers sit in the corridor about 50 um above the rx pins,
which M5 reaches over the staging SRAMs in about 20 ps. The tx registers sit in
the corner over their pins. At the ECO budget an input keeps
909 - 455 - 27 = 427 ps from the mean arrival for the pin wire and setup, which
holds with room to spare. Hold is the concern at the FF corner (input delay 0),
and the rx pin wires get hold buffers in the base so that the ECO needs none.

The ``memN`` ports have no register in the top. Each partition's north-edge
registers are its port registers, 2 um below the pins, and the top adds only the
port buffer and the wire.

Partition
---------

The partitions' budgets follow from the top's, giving the top the bus wire and
its register.

=========================================  ======  ======  =================
ports                                      input   output  partition keeps
=========================================  ======  ======  =================
``mem_*``                                  50%     50%     427 ps
``lreq_*``, ``lrsp_*``                     60%     60%     337 ps
``cfg_ecc_enable``, ``stat_*``             60%     60%     337 ps
``rst_n``                                  60%             337 ps
``scan_*``, ``test_mode`` (shift)          60%     60%     3.7 ns
=========================================  ======  ======  =================

Memory ports. The top has 410 ps (45%) outside its pin. Between the pin and the
partition's register it adds a port buffer and 2 um of wire (about 20 ps), and
the partition's port registers can arrive up to 20 ps away from the top's mean
clock, since the top balances all sinks toward one mean. The partition must
therefore close with 410 + 20 + 20 = 450 ps outside, which we round to 50%
(455 ps). It keeps 909 - 455 - 27 = 427 ps for its own input buffer and setup,
or for clock to output and its output buffer, which is ample. Note that closing
the partition at the top's 45% would leave the top nothing for its buffer and
the clock offset.

Line buses and ``cfg``/``stat``. The top owns the register at the far end and
the wire between. For ``lreq_*`` that is the broadcast bus register (about
60 ps clock to output), up to 420 um of repeated wire to the four partitions
(about 200 ps at SS) and up to 100 ps of skew between the bus register and the
partition's registers, about 360 ps in all. For ``lrsp_*`` it is the wire of up
to 380 um down and east to the merge's input register and its setup. The
``stat_*`` pulses travel to the counters at the west edge, up to 460 um, and
``cfg_ecc_enable`` and ``rst_n`` come from registers in the band. We give the
top 60% (545 ps), which leaves it about 185 ps of margin, and the partition
keeps 337 ps for an input buffer and its register, or for its output register
and buffer. ``rst_n`` fans out to every flop of the partition through a buffer
tree, which fits in the 337 ps.

Test ports. ``scan_en`` and ``test_mode`` are held by case analysis in
``func``. In ``shift`` the 10 ns period leaves the partition's test ports 60%
outside with 3.7 ns inside.

All minimum delays are 0, so hold is checked against the mean arrival at both
levels.

Clock
=====

The chip's clock reaches the block only at its south-west corner. ``clk`` enters
on the west edge within 10 um of the corner. The top builds a trunk north along
the west edge to the corridor and then east along the band's north edge, with a
tap below each partition's ``clk`` pin at x = 62, 186, 311 and 435 um. The band's
registers hang off the same trunk.

=========================================  ============  =========
segment                                    length        budget
=========================================  ============  =========
pin to trunk root buffer                   5 um          30 ps
trunk to the farthest tap (partition 3)    500 um        230 ps
tap to the partition's ``clk`` pin         4 um          40 ps
farthest partition pin, total                            300 ps
inside a partition, pin to sinks           up to 260 um  200 ps
farthest partition sink                                  500 ps
insertion cap                                            595 ps
=========================================  ============  =========

The 95 ps left under the cap covers the 5% OCV on 500 ps (25 ps) and the ECO's
10 ps, with 60 ps to spare. The trunk budget is about 0.46 ps per um with
repeaters, which the first clock tree run confirms.

The top delays the nearer partitions' taps so that every partition ``clk`` pin
sees 300 ps within 15 ps. Inside a partition the tree is balanced to 200 ps, so
partition sinks land between 450 and 500 ps. The top's own registers are
balanced into the same window, so all sinks, top and partition, lie within
100 ps of each other. The registers on port paths are held within 30 ps of
their level's mean arrival at every corner, since sign-off checks that at each
level. The rx and tx registers are balanced as one group although they sit
370 um apart on the trunk, because the ECO cannot repair them later.

``apb_pclk`` has its own small tree at the west edge for the APB side (about
100 flops). In ``shift`` mode both clocks run at 10 ns through the same trees.

Clock gates are ICGs (``ICGx1_ASAP7_75t_R``) whose test enable is driven by
``test_mode``. Synthesis infers them, and ``rre_clock_gate`` is used where one
enable loads a wide register, such as the partition's line-wide register and
header word (1,052 bits).

At both levels every register sits behind exactly one group driver at the
bottom of the tree: a clone of its clock gate or, for a free register, a
buffer of about the gate's delay. A group holds up to 20 registers within
20 um. The tree builder sees one register in place of each driver, so one
balanced tree reaches every driver at the same depth, and gated and free
registers arrive together. A gate is then clocked one driver, about 50 ps,
ahead of the registers that launch its enable. Where an enable still misses
after repair at global route, a short chain of buffers delays that gate's
clock, as far as the registers behind it can launch later. The SRAMs hang on
the input of the nearest leaf buffer, so they are clocked one stage ahead of
the registers around them, which covers their 50 ps input hold.

Power
=====

Grids:

* Partition: M1 and M2 followpins, M5 straps over everything (macros too, to
  reach their M4 supply pins) and M6 straps, which are the partition's supply
  pins. The M6 straps are 0.288 um pairs at 8.64 um, the M5 straps 0.12 um
  pairs at 4.32 um.
* Top: the same up to M6 in the band, and M7 straps (0.544 um pairs at 10.8 um)
  that join the band's and the partitions' M6 straps. Over the whole die an M8
  and M9 mesh. M8 runs east and west in 2 um straps, VDD and VSS alternating
  every 3 um, as full as its rules allow (M8.W.5, M8.S.8). M9 runs north and
  south through the bump columns, five 2 um straps 3 um apart under each 16 um
  pad, so that the pad feeds all five. The kit gives M8 and M9 about the same
  resistance a square as M6 and M7; with a single 1.6 um M9 strap a column and
  1.6 um M8 straps at 21.6 um, the top's drop was 6.4% (run r25f).

The top is fed at the chip's bump sites on M9, on a 50 um grid with the columns
alternating VDD and VSS (x = 25 + 50 i um, VDD for even i, y = 25 + 50 j um),
never along every strap. On the 496.84 x 288.38 um die that is 10 columns
(x = 25 to 475 um) of 5 sites (y = 25 to 225 um), 25 for VDD and 25 for VSS. The
row at y = 275 um is left out: its pads overhung the north edge of the first,
279.74 um die, and the sites were kept when the band grew.

The static IR limit of 2.5% per rail is shared out, since the drops of the two
levels add: 0.75% to a partition and 1.75% to the top. Sign-off judges IR at the
typical corner (0.70 V), which gives 5.25 mV and 12.25 mV.

SRAM power. The SRAM Liberty views state only a small internal power, so
sign-off adds the specification's figures to each instance, on top of what the
Liberty states: 2.5 mW per 64x256, 1.5 mW per 256x64 and 0.5 mW per 64x28. A
partition's run adds 4 x 2.5 + 0.5 = 10.5 mW. The top's run adds
4 x 2.5 + 2 x 1.5 = 13 mW for its own SRAMs and counts each partition with the
power of the partition's own run, which already contains its 10.5 mW, so
nothing is counted twice. We keep the Liberty's own figure rather than
subtract it, which errs on the safe side. The SRAM additions alone come to
55 mW for the block. The logic's power comes from the workload run.

Scan
====

There are 20 chains, and none mixes clock domains or ends on a synchronizer's
first stage.

==========  =============================  ===================================
chains      domain                         contents
==========  =============================  ===================================
0 to 15     ``clk``, partition p has       partition p's flops, stitched inside
            chains 4p to 4p+3              the partition
16 to 18    ``clk``                        the top's ``clk`` flops
19          ``apb_pclk``                   the APB side of ``rre_apb_regs``
==========  =============================  ===================================

The top passes ``scan_in[4p+3:4p]`` to partition p and takes its ``scan_out``
into ``scan_out[4p+3:4p]``. In RTL every ``scan_out`` is tied low and the flow
stitches the chains. A synchronizer's first stage sits on the chain of its
destination clock and is never the last flop of a chain, so a chain never
shifts out a value that could have been captured metastable. The clear flops of
the two reset synchronizers are not scan flops and stay off the chains. The top's ``clk``
chains are longer than the partitions' (about 6,000 flops against about 2,100),
which lengthens the shift but needs no more pins.

ECO revision
============

The link layer's next floorplan tightens the fabric budgets to 455 ps (50%) and
moves ``tx_*`` to the lower half of the east edge. The ECO revision is planned
and not built yet: there is no ECO script and no sign-off configuration for it.
It will be a script on the frozen top database that changes no logic and is
proved equivalent. The clock tree is to stay frozen (no clock cell added,
moved, resized or removed) and no flop is to move. At most 2% of the cells may
be added, resized or moved, and insertion delay and skew must stay within 10 ps
of the base.

The base is laid out for it:

* Every fabric port is registered right at its pin, so the ECO only reroutes
  the pin wires and resizes their buffers.
* The tx registers sit in the south-east corner, about 45 um from both the base
  pins on the south edge and the ECO pins on the east edge (y 2 to 44 um, on M4
  at 0.144 um).
* The rx and tx registers are balanced into the port-register window in the
  base.
* The rx pin wires carry their hold buffers in the base.

``rre_top_eco`` is to include the top's limits and add a fabric entry at 50%
and a ``[frozen]`` table. If the base closure meets congestion in the band, the
whitespace redistribution toward overflowing regions described in
"Lithography Defect Probability and Its Application to Physical Design
Optimization" (section V-B) is one means we may use there, but it is not open
to the ECO, whose flops and clock cells stay where they are.
