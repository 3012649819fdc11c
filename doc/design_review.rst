=============
Design review
=============

The plan was reviewed against the requirements by reading alone. Each finding
below has a failing case worked through the design, and each serious finding
names the bench run, model or flow run that covers it. Bench runs are named by
their plusargs (``+test=NAME``). R1 to R14 were found on the first plan
and are fixed there. R15 to R22 were found while writing the specification, and
R23 to R27 by the ordering models.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - #
     - severity
     - failing case
     - fix, or reason for none
     - covered by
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
   * - R2
     - serious
     - With staging banked by sector index, 32-byte line-aligned writes
       during a release stall all go to bank 0, and the 65th flit is lost with
       192 slots free.
     - Data flits take the four banks in turn across all writes, and credits
       count four times the fewest free slots of any bank.
     - ``+test=staging``: aligned 32-byte writes to one sector offset behind a
       stalled release
   * - R3
     - serious
     - With one head register a source, write W, ordered read R, relaxed read
       X: R waits a memory round trip and X waits behind it, which breaks
       "relaxed requests issue at once" and the 9-cycle bound.
     - Each source has an ordered list and a relaxed list, both eligible.
     - ``+test=order``: W, R, X with X's issue latency checked while R waits
   * - R4
     - serious
     - With writes counted at issue, relaxed write W1 and then ordered read O2
       while the split is stalled: W1 issues after O2 reaches the head, counts
       as "after", and O2 reads stale data.
     - Relaxed writes are counted at decode and carry their counter index to
       memory and back. Ordered writes are counted at grant, into the
       counter that becomes "before" for their successors.
     - ``model/rre_release_pipe.m``; ``+test=order``: W1, O2 with the line
       slots exhausted
   * - R5
     - serious
     - A registered grant leaves eligibility one cycle stale. A source is then
       granted twice (an ordered read released while its ordered write is still
       in the split) or can issue only every other cycle.
     - Arbitration, head advance and counter swap are one flop-to-flop loop,
       registered copies feed later stages, and "split ready" means room for
       one more request.
     - ``model/rre_release_pipe.m``; ``+test=order`` (back-to-back grants of
       one source); placement timing report of the grant loop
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
   * - R7
     - serious
     - Partition write beats had nowhere to wait while memory credits are
       zero, and response writes and write beats could hit one single-port
       bank in the same cycle.
     - Row L of every bank belongs to line id L, for write data and read
       data, with four bank clients in a fixed order (revised by R15).
     - ``+test=starve``: write and read traffic with memory credits withheld
   * - R8
     - serious
     - A response write into a bank during a line's readout delays one sector,
       and tx idles inside a packet whose header has gone.
     - Readout takes all four banks in one cycle into a line-wide register.
     - ``+test=workload`` (``read_line_cycles`` with latency 60 to 250)
   * - R9
     - serious
     - South band routing: about 880 wires cross over the SRAM row, where only
       M6 runs east and west, and about 1,170 under partition 3. Worked per cut,
       the worst is 1,348 over staging bank 2, against 501 usable M6 tracks over
       the macro, which the first cut's 53 um band cannot carry.
     - SRAMs under the western partitions, line packet pins at each
       partition's east end, and the band height taken from the cut table:
       72 um, with a 22.6 um corridor. The partition's shape (114.21 x
       201.42 um at the first synthesis) is chosen so that the die
       (496.84 x 275.42 um) stays at 1.8:1.
     - top global route with zero overflow; the cut table in the plan
   * - R10
     - serious
     - Top utilization: the first plan declared a miss in advance at a figure
       it had computed wrongly, and sign-off's figure counts each partition as
       a full macro.
     - Utilization is a level's own cells and macros over its own placeable
       area. The outline is derived again at the first synthesis and no miss
       is declared in advance. The plan gives the top's estimate (27.4%, or
       41% counting the flop arrays) and marks it as one. The partition is
       sized from its first synthesis at 52.8%.
     - floorplan check in CI (``make check-floorplan``); placed figures in the
       README
   * - R11
     - serious
     - Only a 100 ps window was budgeted. rx registers at 400 ps and tx
       registers at 500 ps fail sign-off's port-register bar of 30 ps from the
       mean, and the ECO's frozen tree cannot repair it.
     - Port registers within 30 ps of their level's mean at every corner, rx
       and tx balanced as one group in the base.
     - sign-off clocks check of ``rre_top``, ``rre_top_eco`` and
       ``rre_part``
   * - R12
     - minor
     - The top's area counted 17,000 cells at 0.15 um2, but its named flop
       arrays alone exceed that.
     - Flops at 0.36 um2 in the estimate, and the first synthesis sets the
       size.
     - first synthesis cell and area report
   * - R13
     - minor
     - A write header held in the bypass register could be granted before its
       data flits arrive.
     - A write is eligible only once all its data is staged.
     - ``+test=staging``: the link pauses between a header and its data
   * - R14
     - minor
     - "1,024 cycles of latency" ignores that a line slot is held until
       readout.
     - A slot is held L + 13 cycles, so full rate holds to L = 1,011 with 64
       lines and 755 with 48.
     - ``+test=workload`` at 60 to 250 cycles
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
       intake beat every other cycle for as long as 64 lines last, so no order
       of clients fixes it.
     - Responses come first (held, then new), and readout may push a new
       response into the holding register only when it is empty. Write beats
       wait in a four-beat intake queue, and the top sends a write beat only
       against a beat credit, returned on ``lreq_beat_credit`` when the beat is
       in its bank row. The old bank rule is dropped.
     - assertion on the holding register in ``rre_part_rsp``;
       ``+test=staging`` with write beats and read returns grouped by sector
   * - R16
     - serious
     - Memory port budget. A partition closed at the top's 45% leaves the top
       nothing for its port buffer and wire (about 20 ps) and for the offset of
       the partition's port registers from the top's mean clock (up to 20 ps).
       Flat timing of ``memN`` paths then fails by up to 40 ps.
     - The partition's ``mem_*`` ports are constrained at 50% (455 ps) in its
       own configuration. The line buses, ``cfg``, ``stat`` and ``rst_n`` get
       60%, which gives the top its bus register and wire.
     - the project's flat timing script across the hierarchy; sign-off timing
       at both levels
   * - R17
     - minor
     - Two core resets in a row: a slice still holding a response from before
       the first returns it after the second, with the generation bit equal to
       the current one, and it is written into a reused line id.
     - The interface requires the slice to return or discard every held
       response before ``memN_ready`` rises after the next reset. One bit of
       generation cannot tell more, and the slice knows when it has drained.
     - ``+test=reset_core``: two resets, the second after the bench's
       slices have drained
   * - R18
     - minor
     - ``STATUS[0]`` reads 1 in every completed access, since an access to a
       ``clk``-domain register waits for the core reset to end.
     - None. The bit confirms that the core is running when software reads
       it, and the wait itself shows the reset.
     - ``+test=apb``: ``STATUS`` read issued during a core reset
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
   * - R20
     - minor
     - ``STATUS.idle`` could read 1 while a line packet is between the
       partition's readout, which already returned the slot, and the merge.
     - Idle is reported only after 16 idle cycles, longer than the 3 cycles
       from readout to the top's input register.
     - ``+test=apb``: ``STATUS`` read right after the last response
   * - R21
     - minor
     - Size against the estimates. The partition's first synthesis gives
       34,561 cells and about 5,480 um2 after the scan swap, against 24,000
       cells and 3,600 um2, which the first floorplan could not hold at 53%.
       At the top, the merge buffers (4 x 8 x 288 = 9,216 flops), the pool's
       link table (512 x 10 = 5,120), the staging link table (1,536) and the
       source contexts (about 2,100) put the top near 9,000 um2 and 41,000 cells,
       against 3,500 um2 in the estimate.
     - The partition is resized from its synthesis (R9) and is within the
       synthesis bar of 1.5 times its ``cells`` setting (72,000). The top's
       count is within its bar (51,000) at our estimate. If it is short, ``LRSP_CREDITS`` can drop from 8 to 6,
       which still covers the 5-cycle credit loop and saves 2,304 flops.
     - first synthesis cell reports of both levels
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
   * - R24
     - serious
     - Ordered read R1 of A, relaxed write W to line X decoded in the cycle R1
       is granted, ordered read R2 of X. If the decoder takes ``after`` after
       the swap but the head bit from before it, W lands in the new "after"
       and R2 is granted while W is outstanding (C3).
     - The counter index uses ``after`` and the ordered head bit from the same
       registers, as they stood at the start of the decode cycle.
     - ``model/rre_release_pipe.m`` (switch ``DECODE_INDEX_AFTER_SWAP``);
       ``+test=order`` case C3 with W's acknowledge held
   * - R25
     - serious
     - Relaxed reads of two sources with empty lists in consecutive cycles. The
       second header overwrites the bypass register at the edge of the first
       one's grant, and the descriptor register gets the wrong request (C4).
     - A request is loaded into the bypass register only when the register was
       free at the start of the decode cycle. It is freed when its descriptor is
       copied or its request is granted on the SRAM path.
     - ``model/rre_release_pipe.m`` (switch ``BYPASS_OVERWRITE``);
       ``+test=order`` case C4
   * - R26
     - serious
     - An ordered read granted on the SRAM path, then a relaxed read of the same
       source granted from the bypass register one cycle later. Both
       descriptors reach the descriptor register in the same cycle (C5).
     - A grant uses the bypass register only when the registered grant is empty
       or was a bypass grant. Otherwise it takes the SRAM path, at no stall.
     - ``model/rre_release_pipe.m`` (switch ``BYPASS_AFTER_SRAM``);
       ``+test=order`` case C5
   * - R27
     - serious
     - "Split ready" counted only the registered grant. With the split unit
       stalled, three relaxed reads of one source are granted while the second
       is still in the SRAM read stage, and the third reaches a full split unit
       (C6).
     - Room in the split unit counts every granted request not yet in it (up
       to three), kept as four split credits taken at the grant.
     - ``model/rre_release_pipe.m`` (switch ``SPLIT_READY_GRANT_ONLY``);
       ``+test=order`` case C6 with ``line_limit`` 1 and responses held
