r33: reset mends at the top, chain-head hold in functional mode; both levels rebuilt
====================================================================================

Three faults around the top's resets were found by bench runs with pulses
shorter than a clock cycle and by a ``STATUS`` read held through a core reset.
The partition's RTL is unchanged. The top was laid out again from synthesis on
commit f23df36 (RTL of fedb9dd), and the partition was built again on b1e34cf,
whose partition flow equals r32's.

Short rst_n pulse
-----------------

A pulse of ``rst_n`` between two ``clk`` edges clears both flops of
``rre_rst_sync`` at once, and the two plain stages gave the top's ``rst`` for
two cycles only (edges 3 and 4 after the pulse). The partitions, one register
in the top and one inside behind, reset at edges 5 and 6, so the top, out of
reset at edge 5, took what a partition launched at edge 4. An ``lreq_credit``
there wrapped the line split's slot counter for that partition to 127, and no
line went to it again; an ``lrsp`` beat started a merge packet. Every run of
16 such pulses failed (stale packets on tx, a first flit with ``tx_hdr`` = 0,
a header inside a packet, a read never answered).

The synchronizer now has a third plain stage. The output asserts with the
second and releases with the third (``hold[1] && hold[2]``), so any pulse gives
three cycles of reset, past edge 5. The release of a long reset is one edge
later: ``rx_ready`` is 1 in cycle 7 after the pin rises and ``memN_ready`` in
cycle 9 (before: 6 and 8). A form that asserts one edge earlier from the first
plain stage would keep the old release, but that stage samples the
asynchronously cleared flop and can be metastable, so it does not drive the
domain.

Short apb_presetn pulse
-----------------------

The APB domain's reset asserts two edges after the pin. An acknowledge of the
abandoned access arriving at either edge raised ``apb_pready`` with that
access's data, and the master's next access, set up at the first edge after
the pulse, completed in its access phase with it: ``ID`` read as 0, an
unlisted read without ``apb_pslverr``, a ``CREDIT`` write reported but not
taken (27 of 90 accesses in one run). ``apb_pready`` and ``apb_pslverr`` are
now gated by the synchronized APB reset, a register output of the same clock,
so the assertion stays on clock edges and no access completes between the
pin's fall and the domain's reset.

STATUS read through a core reset
--------------------------------

A read held through a core reset was served in the first cycle after it, while
the ``running`` flag, reset with the domain, rose only at the end of that
cycle, so ``STATUS[0]`` read 0. A read is served only with the core out of
reset, so the bit is now a constant 1 in the read multiplexer.

Bench
-----

The three cases are in the bench runs that the review table names (R18, R35,
R36). Each fails on the RTL without its mend, with the bench's release counts
set for that RTL, and passes with it (seed 1)::

    old synchronizer        reset_core  tx packet for source 0 tag 47, which is not outstanding
    no APB reset gating     reset_apb   apb_pready or apb_pslverr high while apb_presetn is low
    STATUS[0] from a flag   apb         APB read of 0x00c returned 0x00000000, expected 0x00000001

On the mended RTL all 12 runs pass. Two bench timings that the one-cycle shift
exposed were made explicit: ``reset_core`` queues its probe once ``rx_ready``
is low (the probe had gone out on the edge at which ``rx_ready`` fell and was
lost), and the first access after an ``apb_presetn`` release is allowed the
seven release edges on top of its six wait states. The mutant draw moved in
``rre_apb_regs``: survivors 1 (``slverr && !apb_penable``) and 29 (``ready``
as a branch condition, in the logic of ``apb_prdata``) differ from the design
only for a master that holds ``apb_penable`` low after a setup cycle or
changes ``apb_paddr`` within an access, which APB does not allow, so no test
from the interface reaches them. The bars pass (CI on 7a8215b).

Chain-head hold
---------------

The top's functional SDC cut every path from ``scan_in`` and to
``scan_out``, so the path from ``scan_in[k]`` to its chain's first ``SI`` pin
was timed in shift mode alone, and every repair stage reads functional mode
(sign-off hold/shift/SS -118.2 ps on ``scan_in[17]`` in r31). Functional mode
now cuts setup only there. On r33's tree, before the tree's repair::

    u_apb_regs.rx_limit_reg[5]/SI (SDFHx1_ASAP7_75t_L)  568.3  477.0  -91.3 (VIOLATED)

so the hold repairs after the tree, at global route and in the ECO round see
the chain heads. ``flow/final.tcl`` reads the SDC again in shift mode and
writes hold to ``reports/final_shift.txt``.

Partition
---------

Built with ``make LEVEL=rre_part gds abstract routed-image`` on b1e34cf (4
threads, 8 for routing), whose partition flow equals r32's. Its views went to
a folder apart from the build, which did not exist yet, so the first view
stopped on ``cannot write file``; the Makefile now makes the folder (88c1fd7).
Lines from the logs::

    synthesis      35,216 cells
    detail route   0 violations, 2,059 s
    eco            2,067 s
    final          worst slack max 12.6, worst slack min 9.8

The sign-off run (``signoff run signoff/rre_part.toml -j 4 --record`` on
88c1fd7) ended in SIGNOFF PASS with all 27 checks in 40 minutes::

    figures: synth_cells=35211 cell_area_um2=6837.1 power_mw=45.214
             setup_slack_ns=0.012614 hold_slack_ns=0.009821 timed_endpoints=39728
    ir       drop/VDD 0.64314 % (at most 0.75), drop/VSS 0.54671 %
    slew     0 pins over; worst u_issue.u_enc.data_reg[32]/D 0.2921 ns (at most 0.32)
    SIGNOFF PASS rre_part: 27 passed

r32's build on 58efd0b, whose partition stages do the same, read +8.4 ps and
+10.5 ps (detail route 1,968 s); where the two builds part was not traced.

Top
---

Built on f23df36 from synthesis (57,013 cells; r32: 57,045, less the
``running`` flag and its fan-out) on views written from the partition's
clock-tree database (``VIEW_SOURCE=cts``), from the route onward on the routed
partition's views. Lines from the logs::

    clock repair   worst slack max -76.6, TNS -10.8 ns; worst slack min -28.9   (r32: -94.2, -38.3)
    global route   before repair -340.1 ps (r32: -361.5); after repair_design and the partition taps
                   worst slack max -220.7, TNS -192.0 ns; worst slack min -74.6 (r32: -241.5, -186.3 ns,
                   -56.5); 124 overflows (M6 61, M4 29, M2 21); the stage took 4,828 s
    worst hold     u_part3/mem_rsp_data[238] (rre_part)  452.8  380.1  -72.7 (VIOLATED)
    detail route   0 violations after the last round, 3,354 s on 12 threads; 0 antenna violations

The ECO round on the route's extracted wires, on the routed partition's views
(r32's figures in brackets)::

    before the round   worst slack max -326.9, TNS -302.4 ns; worst slack min -91.8   (-353.9, -299.9 ns, -65.4)
    clock              partition latency from its view 253.1 ps; 196 groups, one delay buffer 24.2 ps,
                       target 674.6 ps (612.4 ps)
    setup              857 cells resized (15 up, 842 to a faster threshold)
    slew               299 nets over 290 ps: 48 drivers resized, 251 nets split; then 3, 1 and 1
    hold               4,405 endpoints, 4,750 hold buffers (4,061), RSZ-0064 on u_part3/mem_req_credit
    after the repair   worst slack max -156.6, TNS -171.4 ns; worst slack min -72.0   (-173.7, -203.4 ns, -53.0)
    route              5,532 cells added, 6,978 new, resized or moved

The round's incremental global route ended with GRT-0115 (routing finished
with congestion) where r32's had stopped on GRT-0232. Its detailed route had
reached its third round when the first part of this run was committed.

The round was then taken up from its repaired placement
(``ECO_FROM_PLACED=1``, on 33eb067, whose top stages equal f23df36's), and the
stages after it ran on the same commit::

    eco            global route 183 congestion regions (GRT-0115); detailed route of the whole top
                   47,028 violations after round 0, 0 after round 8, 56:50 on 12 threads, peak 29.0 GB;
                   the stage took 4,101 s
    vt_swap        before the swap worst slack max -197.4, TNS -202.5 ns; worst slack min -48.3
                   after the swap of 1,201 cells: worst slack max -172.0, TNS -135.7 ns
    final          worst slack max -172.0, TNS -135.7 ns; worst slack min -45.6 (u_part3/mem_req_credit)
                   mean clock arrival 607.2 ps at SS, 434.9 ps at FF; SLVT 14.5% of the top's cells
                   0 antenna violations; 823,258 fill cells
    final_shift    hold in shift mode -46.4 (u_part3/mem_req_credit); the APB group +12.8

Setup came out 15 ps worse than the repair's estimate on the first route's
wires (-156.6 ps), and the threshold swap took 25 ps back from the ECO route's
-197.4 ps. The worst setup stays in the band (``u_dep_sb.unit_select[0]_reg[43]``
to ``u_dep_sb.lines[58]_reg[3]``), and the worst hold on the memory ports into
``u_part3``.

Sign-off of the top
-------------------

The top's sign-off ran on 33eb067 as seven ``signoff run --only`` lanes side
by side (``-j 2`` or ``-j 3`` each, ``-D build`` and ``-D partition_views``
pointing at the r33 databases and views), each with its own ``--out``, so the
top has no whole run and no verdict. Lines from the lanes::

    logic    structure 7/7, equiv 6/6, crossings 7/7 pass; gatesim 24 of 25: every bench item on the
             synthesized and the final netlist passes, and the 25th says that nothing fails under the
             pending row rre_top:gatesim:synth/* (removed); size 52,701 cells (at most 51,000), open
    layout   placement 4/4, grid 7/7, routing 6/6, lvs 7/7 pass; macros 14 of 15: lef/rre_part, 12
             differences from the LEF that the layout was made with (the obstructions on the threshold
             layers and M1 to M6); levels failed in this lane (no run of the partition's own had
             judged this GDS) and passed once the partition's whole run was repeated in the same
             checkout (below); goals had no bench figures to read in a lane without the bench
    rtl      rtl 6/6 pass (2,770 s)
    timing   parasitics 3/3, corners 11/11 pass; slack 35 of 42:
               setup/func/SS   -171.97 ps, 3,224 of 43,201 endpoints, 135.7 ns in all
                               u_dep_sb.unit_select[0]_reg[43] to u_dep_sb.lines[58]_reg[3]
               hold/func/SS    -3.2 ps, 3 endpoints (u_ord_q.next_link_reg[2874] to [2835]/SI)
               hold/func/TT    -19.2 ps, 239 endpoints; hold/func/FF -48.8 ps, 886 endpoints,
                               both on mem3_req_credit to u_part3/mem_req_credit; shift mode alike
             electrical 6 of 13: slew 151 pins over at SS (worst _68809_/B 504.5 ps), 74 at TT,
             76 at FF; port_buffers, 2,572 memory ports with no buffer
             clocks 16 of 17: every item passes, and the 17th says that nothing fails under
             the pending row rre_top:clocks (removed) (9,663 s)
    power    power 4/4 pass; ir 2/2 pass at 60.9 mW, with the partition at its Liberty's power alone,
             because this lane found no run of the partition that had judged its GDS
    power2   (after the partition's run below) power 4/4 pass at 241.76 mW, each rre_part at the
             45.21 mW of its own run; ir open: drop/VDD 2.6706 % (18.7 mV at u_part0),
             drop/VSS 2.7247 % (19.1 mV at u_part2), at most 1.75; levels 1/1 pass
    audits   sdc 21/21, constrained 19/19, exceptions 3/3 pass (9,684 s; each mode's audit at SS
             about 70 minutes on one thread)
    drc      drc 3 of 4: rule/M4.W.3, 872 markers in 290 of 1,450 windows (6,021 s); the
             other judged rules pass; make drc-blackbox-markers: 872 on a supply pin of
             fakeram7_64x256 or fakeram7_64x28 inside the 4 partitions, 0 elsewhere, PASS

The partition's whole run was repeated on 33eb067 in the checkout from which
the top's lanes ran (``signoff run signoff/rre_part.toml -j 4 -D
build=build/rre_part --out build/signoff/rre_part``, 1,416 s): SIGNOFF PASS,
27 passed, with the figures of the first run (``lock`` is N/A there, since
that checkout has no lock folder beside it). The first run's folder, read
through a link, had not satisfied ``levels``; where the two differ was not
traced.

The own checks on the final databases of both levels::

    flat timing slow   setup -172.0 ps (top), -142.4 ps across the boundary (lreq_data_reg[186]
                       into u_part3); hold -3.2 ps (top, u_ord_q); inside each partition +12.6, +9.8
    flat timing fast   setup +193.0 ps; hold -47.6 ps across the boundary (mem3_req_credit into
                       u_part3/u_issue.credit_pin_reg, 573 endpoints), -34.4 ps in the top (266)
    clock hierarchy    SS: insertion 729.4 ps, skew 157.9 ps, partition pins 393.6 to 413.0 ps,
                       266.5 ps inside; tx_flit_reg[229] -35.5 ps from the mean (11 bars missed)
                       FF: skew 140.8 ps, pins 253.0 (u_part0) to 319.2 ps (u_part3), 205.2 ps
                       inside; u_rx_dec.credits_out_reg[6] +42.4 ps (7 bars missed)
    vt share           SLVT 11.0% of 263,159 cells, flat (top 14.5%, partition 9.6%): PASS
    scan shift         PASS (20 chains, 53,050 flops, 6,323 shift cycles; make scan-shift on
                       both final databases, 3,069 s)

Probes, not kept as checks
--------------------------

The partition taps' clock paths (one session a corner, on the final database
and SPEF)::

    tap       cells ahead of clk                       SS (ps)   FF (ps)
    u_part0   BUFx24 SL, 15 BUFx2 L, 2 BUFx24 SL        411.3     245.6
    u_part1   BUFx24 SL, 11 BUFx2 L, 3 BUFx24 SL        418.1     270.8
    u_part2   BUFx24 SL, 4 BUFx2 L, 4 BUFx24 SL         399.7     293.5
    u_part3   6 BUFx24 SL                               395.6     315.2

The chains of BUFx2 that balance the taps at SS speed up at FF, and the wire
that stands for them ahead of ``u_part3`` does not, so the taps come apart by
70 ps at FF in the opposite order. The hold misses on the memory ports into
``u_part3`` at FF follow from it.

Hold from each scan input to its chain head, at FF, with the corner alone
loaded: in shift mode every head reads +9.5 ps or more, but OpenSTA leaves
the registers behind a clock gate whose test enable is held at 1 untimed
there, and ``scan_in[18]``'s head is one; with the functional SDC, where the
gate passes the clock, ``scan_in[18]`` to ``u_ord_q.stage_link_reg[133]/SI``
reads -4.7 ps and the others +7.0 ps or more (``scan_in[17]``, r31's worst at
-118.2 ps, +12.5 ps).

The partition abstract in the top's database: a walk over every signal wire
and via of r33's final database found no shape on M1 to M6 or on M7 within the
strips between the early abstract's obstructions (1.08 to 113.13 um) and the
routed abstract's (0.037 to 114.179 um) of any partition; the same walk over
the whole die on M2 found 25,788, so it sees shapes where they are.

Earlier own checks
------------------

The scan shift simulation of the stitched top (``make scan-shift
LEVEL=rre_top`` on r33's ``stitch.odb`` and the partition's) passes::

    scan shift: PASS (20 chains, 53050 flops, 6323 shift cycles)

CI on 7a8215b passed all 24 steps in 915 s, with the top's mutants at 28 of 30
and 19 of 20.
