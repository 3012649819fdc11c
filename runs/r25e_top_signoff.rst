r25e and r25f: the top's first whole sign-off run
=================================================

r25e is the first whole ``signoff run`` of the top in which every check
before the timing audits ran to its end. It judged r25's routed layout with
r24's partition views, on 8 jobs with ``--record``, from 05:05 UTC. Earlier
whole runs were stopped by the out-of-memory killer, since the ``rtl`` check's
own process held 40 GB. r25e has no verdict: the machine it ran on was shut
down after about four hours, with the timing audits of both modes still
running (func at SS had audited 1,257 of 3,053 paths after the port paths,
shift 1,653) and routing, clocks, sdc, constrained, exceptions, levels, goals
and the record not yet reported. Its log and output folder went with the
machine, so the figures below are those read from its log while it ran, and
``runs/signoff.csv`` holds no row from it.

The rtl check's memory
----------------------

The check reads the RTL with Yosys and no optimisation, and then loads the
gate netlist in its own process. Run alone at the start of this session, the
read wrote a 5.6 GB netlist of 6.6 million muxes and 3.6 million AND gates, and
the process grew past 31 GB. The same read with the hierarchy kept, run on its
own, showed where the gates came from: the ordering queue's ``next_link`` (512
rows of 10 bits) and ``stage_link`` (256 of 6) and the scoreboard's ``lines``
were taken for memories, with one write and one read port for every row of
the loops that write and look them up::

    memory      width  size  read ports  write ports
    next_link   10     512   512         512
    stage_link  6      256   256         256
    lines       10     64    192         256

Commit 8bf1a4f declares the three as packed arrays, which the read takes as
plain registers: 483,000 cells and 0.9 GB for the same read. Function is the
same, and the bench passes. Synthesised, the packed ordering queue costs
nothing (56,512 cells in all against 56,890), but the packed scoreboard cost
2,400 cells (59,291), so commit 4622663 puts the scoreboard back; its counters
were a small part of the read. r25e ran with the RTL of 8bf1a4f, r27 with that
of 4622663. In r25e the check ran to its end, 8,928 s into the run.

It fails. 1,513 of 3,231 register next states and 82 of 3,858 partition inputs
differ, and every difference comes through 15,552 RTL registers and 15,514
netlist registers that the check cannot pair (``points.txt``)::

    only in the RTL     u_ord_q.next_link 5,120, u_rsp_merge.g_input.buffer 4,608,
                        u_ord_q.stage_link 1,536, u_dep_sb.lines 640, list_penult 576,
                        list_head 576, row pools 512, u_line_split.queue 276 ...
    only in the final   _91039_, _91040_, ... (15,514)

These are the arrays that synthesis maps as memories. Their flops leave
synthesis named after the array's first word with a running bit number
(``u_ord_q.next_link[0]_reg[1000]``) or with no name, so no RTL register
matches them. r25's netlist also comes from the RTL before 8bf1a4f. The next
top synthesis must name those flops by word and bit.

IR drop
-------

r25e read 6.35% on VDD and 11.73% on VSS against 1.75%. ``power.sources`` had
left out the VSS bump column at x = 475 um that the plan gives, so the east
edge had no VSS feed within 120 um. With the column added, r25f (``--only
power,ir``, 2 jobs) read::

    fail drop/VDD: 6.3549 % (at most 1.75), 44.5 mV at u_part0 (62.145, 183.4)
    fail drop/VSS: 6.5969 % (at most 1.75), 46.2 mV at u_part2 (310.545, 183.016)

The worst nodes are the partitions' supply nodes, and in the band the worst
is 31.2 mV on VDD beside the west descriptor SRAM. The largest currents, 10 to
12 mA, run in the M9 straps beside each bump. Summed from the check's current
file with M9's 0.401 ohm a square, the drop along the strap at x = 125 um from
the bump's last feed point to halfway to the next bump row is 12.5 mV, 1.8% on
its own. Each bump column has a single 1.6 um M9 strap, and the kit allows M9
2 um wide at most (M9.W.5). The top grid needs a group of M9 straps under each
16 um pad, each fed at the pad, and a denser M8 over the band and over the
partitions' M6 straps. That is a change to ``pdn_top.tcl`` for the next top
run, and it was not tried here.

DRC
---

drc failed on M4.W.3 alone, with the same 1,096 markers as r25d, all over the
partitions. Every marker lies on an M4 supply pin of an SRAM inside a
partition (``make drc-blackbox-markers``, commit 4e9838c)::

    1096 M4.W.3 markers; 1096 on a supply pin of fakeram7_64x256, fakeram7_64x28
    inside 4 rre_part blocks; 0 elsewhere

They are the edges of the partition's via arrays on those 0.096 um rails, and
each edge lies inside the rail's pin rectangle, so at the top no pin shape
joins the vias there. The partition's own runs over the same GDS (r24b, and a
second draw with ``--seed 7``) report none. The check treats the SRAMs inside a
hardened block unlike those of its own level, and the row is now a ``tool:``
row, with the own check standing in.

Scan shift on the routed top
----------------------------

The own scan shift simulation ran on r25's routed top with r24's routed
partition (``scripts/scan_shift_sim.py --timeout 14400``; the make target's
one-hour limit stopped the first try while the machine was loaded)::

    chain 16 clk      6226 stages, 98 bits out as shifted in
    chain 19 apb_pclk   60 stages, 6264 bits out as shifted in
    scan shift: PASS (20 chains, 53048 flops, 6323 shift cycles)

Results
-------

Checks as r25e's log reported them before the machine stopped. A check
marked OPEN is on ``signoff/pending``; ir was not, when it was judged, so
the run's verdict would have been FAIL::

    check       result  figure
    lock        pass
    design      pass
    bench       pass    16 of 16
    structure   pass
    coverage    pass
    crossings   pass
    equiv       pass    6 of 6
    placement   pass
    gatesim     pass    24 of 24
    mutants     pass    one survivor, rre_ord_q.sv:646
    power       pass    239.43 mW
    grid        pass
    parasitics  pass
    corners     pass
    size        OPEN    52,619 cells over the bar
    lvs         OPEN    4 shorts
    electrical  OPEN    200 pins over the slew limit, 2,576 port buffers
    slack       OPEN    as r25d: setup -338.9 ps, hold -84 ps
    macros      OPEN    partition LEF of r22 against views of r24
    rtl         OPEN    4 of 6 (above)
    drc         OPEN    M4.W.3, 1,096 markers (tool row)
    ir          FAIL    VDD 6.35 %, VSS 11.73 %
    timing, routing, clocks, sdc, constrained, exceptions, levels, goals:
                        not reported; the run was cut off

The next whole run of the top waits for a top layout that has r24's views
and the new grid (``signoff/pending``, rre_top rows).
