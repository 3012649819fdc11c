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
with congestion) where r32's had stopped on GRT-0232. Its detailed route of
the whole top had reached its third round (9,600 violations at 40%) when the
session landed, so r33's top has no final stage, no GDS and no sign-off run;
its figures are the repair's above, on the first route's wires.

Own checks
----------

The scan shift simulation of the stitched top (``make scan-shift
LEVEL=rre_top`` on r33's ``stitch.odb`` and the partition's) passes::

    scan shift: PASS (20 chains, 53050 flops, 6323 shift cycles)

CI on 7a8215b passed all 24 steps in 915 s, with the top's mutants at 28 of 30
and 19 of 20. Not run on r33: the top's sign-off checks, flat timing, the
clock across the hierarchy and the threshold share, which need the final
stage.
