r24: the partition rebuilt with the mended tie split, through its detailed route
================================================================================

r22's sign-off failed ``structure`` (``mem_req_data[319]`` doubly driven in the
written netlist) and ``electrical`` (two pins over 320 ps of slew at SS after
the ECO round's route). Commit 124b430 keeps the port that names a tie net on
it, so the partition was placed again from global placement with it. Two
commits for the slew miss came in before the stages that use them:

- 18f416f groups the loads of a net that the ECO round splits. r22's round had
  given a 30-load scan-enable net one buffer, and its far load
  (``wire6397/A``, 64 um from that buffer) read 343 ps after the route. On
  r22's routed database with placement estimates, the grouped split takes that
  net's worst load from 142.6 to 57.7 ps. Nets of four loads or fewer keep
  one buffer, since a buffer at each load left 139 ps on a two-load driver
  where one buffer left 72 ps.
- 9bbd219 gives the threshold step a slew pass on the routed wires: the driver
  of each pin over 310 ps takes the next faster threshold, which keeps its
  outline. Run on r22's ECO database, it moved ``slew_mend_015974`` from R to
  SL, which cleared the clock-gate enable (320.3 ps) and took ``wire6397/A``
  from 343.1 to 329.2 ps, so it backs the grouped split and does not replace
  it.

Global placement to detailed route ran on commit 124b430 (the two later
commits change no stage up to the route), 4 threads and 8 for routing.
Lines from the logs::

    global place   port ties: 9 tie cells added
    global route   Total  2461098  843753  34.28%  0 / 0 / 0
    global route   worst slack max -112.5 before repair, +37.8 after; worst slack min +7.3
    global route   Inserted 2585 hold buffers
    detail route   17015 / 2949 / 2229 / 87 / 23 / 23 / 0 violations, 5,988 s, peak 19.7 GB
    eco            before the round: worst slack max -22.8  worst slack min 2.4
    eco            slew: 8 nets over 290.0 ps, 0 drivers resized, 8 nets split (net5990 into 4 groups)
    eco            Inserted 458 hold buffers; second slew pass: 0 nets over 290.0 ps

Adding ``vt_slew_limit`` to ``flow/settings/rre_part.tcl`` made the Makefile
start the partition again from synthesis, since the settings files are
prerequisites of synthesis. That second build was stopped in its clock tree
stage. Its floorplan to detailed placement logs replaced the first build's,
but nothing of it reached the route, which reads the first build's
``grt.odb``.

The ECO stage did not finish. The kernel's OOM killer stopped it twice in its
route: first while the top's sign-off run (r25) held about 35 GB in three
Yosys processes, and again when that run's own process grew to 29 GB, with the
stage marked to go first. The top's sign-off came first, so r24 has no ECO
database, final views or sign-off run. Its routed database, with no
violations, is where the next partition run starts (``make LEVEL=rre_part -o
build/rre_part/grt.odb gds abstract``). Whether the grouped split clears the
slew miss after the ECO route is therefore not yet known, and r22's sign-off
stays the partition's latest.

==============================  ====================  ====================
figure                          r22                   r24
==============================  ====================  ====================
global route, after repair      +15.2 / -1.6 ps       +37.8 / +7.3 ps
detailed route violations       0 (8 rounds)          0 (7 rounds)
before the ECO round            -19.9 / +3.8 ps       -22.8 / +2.4 ps
ECO slew splits                 9 nets, one buffer    8 nets, grouped
ECO route, sign-off             0, FAIL 25 of 27      not finished
==============================  ====================  ====================
