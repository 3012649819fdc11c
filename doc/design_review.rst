=============
Design review
=============

The plan was reviewed against the requirements by reading alone. Each finding
below has a failing case worked through the design, and each serious finding
names the bench run, Murphi model or flow run that covers it. Bench runs are
named by their plusargs (``+test=NAME``). R1 to R14 were found on the first plan
and are fixed there. R15 to R22 were found while writing the specification, and
R23 to R27 by the ordering models. R28 to R33 were found by reading the plan
again after the reset synchronizer and the staging rules changed, R34 by
the bench, and R35 and R36 by bench runs with reset pulses shorter than a
cycle.

The status column is that of commit d5d9c95, except for R18, R35 and R36,
whose status is that of the commit that holds the synchronizer's release for a
third stage. All twelve bench runs pass there
(workload, latency, order with two seeds, pool, starve with two seeds, mixed,
reset_core, reset_apb, ecc and apb). For R17 and R28 to R34 it is that of the
RTL which counts a relaxed write at its last data flit, where all twelve runs
pass as well. Both Murphi models, the message model
``rre_order_msgs`` and the pipeline model ``rre_release_pipe``, pass as
specified, and each counterexample switch fails as expected. The flow
items are covered by placement runs r02 and r03, whose records give the
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 29 15 10

   * - #
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - serious
     - With 16 fixed descriptor rows a source and one rx credit pool, a source
       whose ordered head waits 800 cycles receives a 17th header and has no
       row for it. Capping credits at 16 instead lets 16 waiting sources hold
       every credit, so relaxed reads of other sources cannot enter.
     - The 512 rows form one pool, linked per source. ``rx_credit`` is granted
       only against space that any flit can use.
     - ``+test=pool``: one source's ordered requests stall behind slow write
       acknowledges while 31 others stream, with no flit lost and credits never
       above ``rx_limit``
     - exists, passes
   * - R2
     - serious
     - With staging banked by sector index, 32-byte line-aligned writes
       during a release stall all go to bank 0, and the 65th flit is lost with
       192 slots free.
     - Data flits take the four banks in turn across all writes, and credits
       count four times the fewest free slots of any bank.
     - ``+test=mixed``: aligned 32-byte writes to one sector offset behind a
       stalled release
     - exists, passes
   * - R3
     - serious
     - With one head register a source, write W, ordered read R, relaxed read
       X: R waits a memory round trip and X waits behind it, which breaks
       "relaxed requests issue at once" and the 9-cycle bound.
     - Each source has an ordered list and a relaxed list, both eligible.
     - ``+test=order``: W, R, X with X's issue latency checked while R waits
     - exists, passes
   * - R4
     - serious
     - With writes counted at issue, relaxed write W1 and then ordered read O2
       while the split is stalled: W1 issues after O2 reaches the head, counts
       as "after", and O2 reads stale data.
     - Relaxed writes are counted at decode and carry their counter index to
       memory and back. Ordered writes are counted at grant, into the
       counter that becomes "before" for their successors.
     - pipeline model; ``+test=order``: W1, O2 with the line slots exhausted
     - model and run pass
   * - R5
     - serious
     - A registered grant leaves eligibility one cycle stale. A source is then
       granted twice (an ordered read released while its ordered write is still
       in the split) or can issue only every other cycle.
     - Arbitration, head advance and counter swap are one flop-to-flop loop,
       registered copies feed later stages, and "split ready" means room for
       one more request.
     - pipeline model; ``+test=order`` (back-to-back grants of one source);
       top placement runs r05 to r07 for the placed grant loop
     - model and run pass; the loop's last registers (the allocated row) are
       the top's worst endpoints at -26.9 ps in r07, within the trial
       netlist's 45 ps
   * - R6
     - serious
     - A core reset alone with 40 lines outstanding: ``memN_rsp`` beats taken
       during reset, a stale response landing in a reused line id after reset,
       and credit counters restarting while partners still hold old requests.
     - ``rx_ready`` and ``memN_ready`` are low in reset and the cycle after,
       and credit loops restart when they rise. A reset-generation bit in
       every memory request drops stale responses.
     - ``+test=reset_core``: reset in mid-traffic with responses held by the
       slices, and an access in the first cycle after the reset
     - exists, passes
   * - R7
     - serious
     - Partition write beats had nowhere to wait while memory credits are
       zero, and response writes and write beats could hit one single-port
       bank in the same cycle.
     - Row L of every bank belongs to line id L, for write data and read
       data, with four bank clients in a fixed order (revised by R15).
     - ``+test=starve``: write and read traffic with memory credits withheld
     - exists, passes (two seeds)
   * - R8
     - serious
     - A response write into a bank during a line's readout delays one sector,
       and tx idles inside a packet whose header has gone.
     - Readout takes all four banks in one cycle into a line-wide register.
     - ``+test=workload`` (``read_line_cycles`` with latency 60 to 250)
     - exists, passes (4.00)
   * - R9
     - serious
     - South band routing: about 880 wires cross over the SRAM row, where only
       M6 runs east and west, and about 1,170 under partition 3. Worked per cut,
       the worst is 1,348 over staging bank 2, against 501 usable M6 tracks over
       the macro, which the first cut's 53 um band cannot carry.
     - SRAMs under the western partitions, line packet pins at each
       partition's east end, and the band height taken from the cut table,
       then raised to 76.32 um from the measured overflow (r05) and to
       84.96 um from the routed top (r21). The partition's shape
       (114.21 x 201.42 um at the first synthesis) is chosen so that the die
       (496.84 x 288.38 um, 1.72:1) stays near 1.8:1.
     - top placement runs r05 to r07 and r09 (global route overflow under
       the band's cuts); the cut table in the plan; the routed tops r18, r20
       and r21
     - open: on the 76.32 um band, 739 overflows after repair_design at
       global route (r18) and 406 router violations after six rounds (r20);
       on the 84.96 um band, 155 overflows, all beside the west descriptor
       SRAM, and 11 router violations after six rounds (r21)
   * - R10
     - serious
     - Top utilization: the first plan declared a miss in advance at a figure
       it had computed wrongly, and sign-off's figure counts each partition as
       a full macro.
     - Utilization is a level's own cells and macros over its own placeable
       area. The outline is derived again at the first synthesis and no miss
       is declared in advance. The plan gives both levels from their first
       synthesis: 52.4% for the partition with 48 lines and about 50% for the
       top before the merge cut.
     - placement run r02/r03 with the floorplan check
       (``make check-floorplan``)
     - placement run r02/r03
   * - R11
     - serious
     - Only a 100 ps window was budgeted. rx registers at 400 ps and tx
       registers at 500 ps fail sign-off's port-register bar of 30 ps from the
       mean, and the ECO's frozen tree cannot repair it.
     - Port registers within 30 ps of their level's mean at every corner, rx
       and tx balanced as one group in the base.
     - sign-off clocks check of ``rre_top``, ``rre_top_eco`` and
       ``rre_part`` after clock tree synthesis
     - not yet run (no clock tree yet)
   * - R12
     - minor
     - The top's area counted 17,000 cells at 0.15 um2, but its named flop
       arrays alone exceed that.
     - Flops at 0.36 um2 in the estimate, and the first synthesis sets the
       size.
     - run r01 (first synthesis)
     - done in r01
   * - R13
     - minor
     - A write header held in the bypass register could be granted before its
       data flits arrive.
     - A write is eligible only once all its data is staged.
     - ``+test=mixed``: the link pauses between a header and its data
     - exists, passes
   * - R14
     - minor
     - "1,024 cycles of latency" ignores that a line slot is held until
       readout.
     - A slot is held L + 13 cycles, so full rate holds to L = 755 with 48
       lines.
     - ``+test=workload`` at 60 to 250 cycles of latency
     - exists, passes
   * - R15
     - serious
     - Partition bank schedule with intake writes first and a one-entry
       holding register for responses. Case a: in cycle t readout takes all
       banks and a response write for bank b moves into the holding register.
       In t+1 an intake beat for bank b (legal, no intake in t) and a second
       response for bank b arrive. The held write cannot drain and the new one
       has nowhere to go. Case b: responses for bank b in t-1, t and t+1 with
       intake beats for bank b in t-1 and t+1 (legal under the old bank rule,
       which only forbade consecutive cycles). In t+1 both the held and the new
       write are blocked. Bank b can be asked for a response every cycle and an
       intake beat every other cycle for as long as the line ids last, so no
       order of clients fixes it.
     - Responses come first (held, then new), and readout may push a new
       response into the holding register only when it is empty. Write beats
       wait in a four-beat intake queue, and the top sends a write beat only
       against a beat credit, returned on ``lreq_beat_credit`` when the beat is
       in its bank row. The old bank rule is dropped.
     - assertions on the holding register and the intake queue (bench built
       with ``--assert``); ``+test=mixed`` with write beats and read returns
       grouped by sector
     - exists, passes
   * - R16
     - serious
     - Memory port budget. A partition closed at the top's 45% leaves the top
       nothing for its port buffer and wire (about 20 ps) and for the offset of
       the partition's port registers from the top's mean clock (up to 20 ps).
       Flat timing of ``memN`` paths then fails by up to 40 ps.
     - The partition's ``mem_*`` ports are constrained at 50% (455 ps) in its
       own configuration. The line buses, ``cfg``, ``stat`` and ``rst_n`` get
       60%, which gives the top its bus register and wire.
     - placement run r02/r03 (partition at 50%, top at 45%); sign-off timing
       at both levels after routing
     - placement run r02/r03; sign-off timing not yet run
   * - R17
     - minor
     - Two core resets in a row: a slice still holding a response from before
       the first returns it after the second, with the generation bit equal to
       the current one, and it is written into a reused line id.
     - After a reset the slice gives its first credit only once every
       request taken before it has finished, and it drops the responses to
       requests from before an earlier reset. One bit of generation cannot
       tell more, and the slice knows when it has drained.
     - ``+test=reset_core``: two resets, the second after the bench's
       slices have drained, and the case of R32
     - exists, passes
   * - R18
     - minor
     - ``STATUS[0]`` reads 1 in every completed access, since an access to a
       ``clk``-domain register waits for the core reset to end.
     - A read is served only with the core out of reset, so the bit reads as
       a constant 1. A read held through the reset is served in the first
       cycle after it, before a flag set at the reset's end could rise.
     - ``+test=apb``: four ``STATUS`` reads issued 5 to 40 cycles into a core
       reset that lasts 50 to 200 cycles more
     - fixed, passes
   * - R19
     - minor
     - ``apb_presetn`` during a ``CTRL`` write: the held access (write flag,
       index, data) is cleared on the APB side while the ``clk`` side may be
       serving it, so different flops can see different values and the write
       can take effect in part.
     - The held access fields are not cleared by ``apb_presetn``. They change
       only when a new access is sampled, so an abandoned write takes effect
       whole or not at all.
     - ``+test=reset_apb``: reset during a ``CTRL`` write, then ``CTRL``
       reads back either value whole
     - exists, passes
   * - R20
     - minor
     - ``STATUS.idle`` could read 1 while a line packet is between the
       partition's readout, which already returned the slot, and the merge.
     - Idle is reported only after 16 idle cycles, longer than the 3 cycles
       from readout to the top's input register.
     - ``+test=apb``: ``STATUS`` read right after the last response
     - exists, passes
   * - R21
     - minor
     - Size against the estimates. The complete partition gives 39,202 cells
       with 64 lines and 33,542 with 48, against 24,000, which the first
       floorplan could not hold at 53%. The top gives 64,828 cells
       (11,059 um2) at its first pass, against 17,000 cells (3,500 um2), and
       is above sign-off's size bar of 51,000 cells (1.5 times its ``cells``
       setting).
     - ``PART_LINES`` is 48, the end of the accepted range nearest the
       estimate, and the partition is sized from its synthesis (R9), well
       within its bar of 72,000. The merge buffers are cut to one packet a
       partition, 4,608 flops fewer, which the credit loop allows. The rest is
       function that the plan calls for, so the planned size is corrected to
       it, and nothing is padded or cut to meet a number.
     - run r01; the next synthesis of ``rre_top``
     - partition within its bar; top open until its next synthesis
   * - R22
     - minor
     - The reset-generation bit of a partition has no reset, so that it
       survives a core reset. In a four-state simulation it stays unknown,
       every request carries an unknown ``gen``, and the first response makes
       ``stat_stale_drop`` and then ``lreq_credit`` unknown, which fails the
       rule that no control output is unknown after reset.
     - None in the design. Only the bit's change at the end of each reset
       matters, not its value, and silicon and gate-level runs start it at 0
       or 1. The four-state run sets this one register to 0 at time 0 and its
       record says so. Every other register is held to the rule.
     - the four-state reset simulation
     - not yet run
   * - R23
     - serious
     - The first plan counted an ordered write at decode, into "after". Source A
       sends ordered reads R1, R2 and an ordered write W3, all decoded before R1
       is granted. R1's swap puts W3's line into the "before" counter of R2, so
       R2 waits for W3 and W3 waits behind R2 (C1, C2).
     - An ordered write is counted at its grant, into the old "after", with
       ``count_pending`` holding its source's next ordered head until the line
       count is in.
     - both models (switch ``COUNT_ORDERED_AT_DECODE``); ``+test=order``
       cases C1 and C2
     - models fail with the switch, pass without; run passes
   * - R24
     - serious
     - Ordered read R1 of A, relaxed write W to line X decoded in the cycle R1
       is granted, ordered read R2 of X. If the decoder takes ``after`` after
       the swap but the head bit from before it, W lands in the new "after"
       and R2 is granted while W is outstanding (C3).
     - The counter index uses ``after`` and the ordered head bit from the same
       registers, as they stood at the start of the decode cycle.
     - pipeline model (switch ``DECODE_INDEX_AFTER_SWAP``);
       ``+test=order`` case C3 with W's acknowledge held
     - model fails with the switch, passes without; run passes
   * - R25
     - serious
     - Relaxed reads of two sources with empty lists in consecutive cycles. The
       second header overwrites the bypass register at the edge of the first
       one's grant, and the descriptor register gets the wrong request (C4).
     - A request is loaded into the bypass register only when the register was
       free at the start of the decode cycle. It is freed when its descriptor is
       copied or its request is granted on the SRAM path.
     - pipeline model (switch ``BYPASS_OVERWRITE``);
       ``+test=order`` case C4
     - model fails with the switch, passes without; run passes
   * - R26
     - serious
     - An ordered read granted on the SRAM path, then a relaxed read of the same
       source granted from the bypass register one cycle later. Both
       descriptors reach the descriptor register in the same cycle (C5).
     - A grant uses the bypass register only when the registered grant is empty
       or was a bypass grant. Otherwise it takes the SRAM path, at no stall.
     - pipeline model (switch ``BYPASS_AFTER_SRAM``);
       ``+test=order`` case C5
     - model fails with the switch, passes without; run passes
   * - R27
     - serious
     - "Split ready" counted only the registered grant. With the split unit
       stalled, three relaxed reads of one source are granted while the second
       is still in the SRAM read stage, and the third reaches a full split unit
       (C6).
     - Room in the split unit counts every granted request not yet in it (up
       to three), kept as four split credits taken at the grant.
     - pipeline model (switch ``SPLIT_READY_GRANT_ONLY``);
       ``+test=order`` case C6 with ``line_limit`` 1 and responses held
     - model fails with the switch, passes without; run passes
   * - R28
     - serious
     - Write W0 of a source is outstanding, ordered write O1 waits at the head
       and ordered write O2 behind it. W0's acknowledgement releases O1, and
       O2 must leave once O1 is visible. Counted at decode, O2's lines would
       sit in the counter that O2 itself waits on, and O2 would never leave.
     - Ordered writes are counted at their grant (R23), so O2 waits only for
       O1.
     - ``+test=order``: W0 relaxed and then ordered, O1 held at memory, O2
       issued within 40 cycles of O1's last acknowledgement (the line return
       and issue budgets with room for the release loop)
     - passes, O2 issues 25 cycles after O1's acknowledgement
   * - R29
     - serious
     - Source 0 holds W0 at memory and ordered read R waits for it. Ordered
       writes behind R fill 252 of the 256 staging slots (31 of 256 bytes and
       one of 128), and relaxed 256-byte write X gets four of its eight data
       flits staged before credits stop. Counted at decode, X lands in the
       counter that becomes "before" for the first ordered write when R
       leaves, while X's last flits wait for slots that only those ordered
       writes free.
     - A relaxed write is counted when its last data flit is staged, and its
       descriptor is written then.
     - ``+test=pool``: the case as stated, with a check that staging took
       exactly four flits of X before W0 is acknowledged
     - passes; hangs with the count at decode
   * - R30
     - serious
     - Bank 0 of one partition takes 32 read responses for sector 0 on
       consecutive cycles while one-sector writes to sector 0 arrive on
       consecutive cycles, and a sector is lost. With 48 line ids, 32 reads
       leave room for 16 write lines at once, so the other writes follow as
       the reads are read out.
     - Responses have the bank first, write beats wait in the four-entry
       intake queue, and the top sends a write beat only against
       ``lreq_beat_credit``.
     - ``+test=mixed``: hash mode 1, 32 reads with 32 writes at two release
       offsets and 16 reads with 48 writes, the split held by a full
       partition 1 until the reads return, every written sector read back
     - passes
   * - R31
     - serious
     - The link has sent a write header and three of its eight data flits when
       ``rst_n`` asserts. If either side kept its place in the request, a data
       flit after the reset would be decoded as a header and run as a stray
       request.
     - A fall of ``rx_ready`` ends partial packets both ways. The link drops
       the rest of a cut-off request, the receiver of tx drops a partial line
       packet, and the first flit each way after the rise starts a packet.
     - ``+test=reset_core``: a write cut after exactly three data flits and one
       cut wherever ``rx_ready`` falls, then a write whose data flits read as
       write headers into a fenced region that the memory model watches, with
       tx packets cut short as well
     - passes
   * - R32
     - serious
     - Memory latency 1,000 cycles. A read leaves with line 0, sector 0 and
       generation 0, then two resets follow 200 cycles apart. A new read gets
       line 0 and generation 0 again, and the first read's response arrives
       and is taken.
     - The slice gives its first credit only once every request from before
       the reset has finished and drops responses from before an earlier
       reset (R17). The partition sends nothing before that credit.
     - ``+test=reset_core``: the case with 16 sectors in flight, the memory
       model failing any request without a credit, and ``STALE_DROP`` held to
       the bench's count
     - passes
   * - R33
     - minor
     - ``rst_n`` asserts between clock edges. An asynchronous fall straight
       into synchronous resets can reach some bits of the memory request
       register before an edge and others after it, so a request leaves with
       part of its fields cleared.
     - The synchronizer ends in plain stages, so the domain enters reset on a
       clock edge.
     - ``+test=reset_core``: resets at six phases of the period, every output
       checked to change only at clock edges, every request in the reset
       window whole and matching a line in flight, shift-mode reset straight
       from the pin. Zero-delay simulation cannot show a reset arriving at
       different flops at different times, which needs gate-level timing.
       ``make reset-tree`` shows on the RTL that every flop with an
       asynchronous clear drives only the next flop's D, and fails on the old
       synchronizer.
     - passes
   * - R34
     - minor
     - In the first cycle of a partition's reset, ``memN_req_valid`` is 0
       while ``memN_req_data`` still holds the beat that the issue stage had
       built.
     - The beat is zero in reset.
     - ``+test=reset_core``: ``memN_req_data`` is checked while the partition
       enters reset
     - fixed, passes
   * - R35
     - serious
     - A ``rst_n`` pulse between two ``clk`` edges. The top is in reset for two
       cycles and leaves it before the partitions, two cycles behind, have
       reset. It takes a partition's last ``lreq_credit`` or ``lrsp`` beat, so
       the line split's slot counter wraps and that partition never gets a
       line again, or a stale packet leaves on tx.
     - The synchronizer releases through a third plain stage, so any pulse
       holds the top in reset for three cycles, past the edge at which the
       partitions' outputs reach their reset values.
     - ``+test=reset_core``: 16 pulses of 0.1 to 0.9 of a period under heavy
       traffic, each followed by traffic that must be answered in full
     - fixed, passes
   * - R36
     - serious
     - An ``apb_presetn`` pulse shorter than an APB cycle while an access waits
       for the core. The acknowledge arrives before the domain's reset and
       completes the master's next access with the abandoned one's result.
     - ``apb_pready`` and ``apb_pslverr`` are gated by the synchronized APB
       reset.
     - ``+test=reset_apb``: 48 pulses at varied points of the crossing, each
       followed by a read of ``ID``, an unlisted address or ``CREDIT``, or a
       ``CREDIT`` write
     - fixed, passes
