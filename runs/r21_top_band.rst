r21: the top on a taller band, with the signed-off partition
=============================================================

The top from its floorplan to sign-off, with two changes against r18 and r20:

- The band is 32 rows (8.64 um) taller: die 496.84 x 288.38 um (aspect ratio
  1.72), partitions at y = 84.96 um, the clock trunk and the partition taps
  moved up with them (commit 5855f48, rebased later as 84d9478 with nothing
  else changed in the top's stages). r20's markers and r18's overflows lay in
  the logic cuts at x 210 to 300 um, where the plan's cut table already put
  the band at 68% of its tracks.
- The blockages over the partitions' west and east core margins are made
  before the first global route (commit 068e4db), so that the guides go round
  them. r20 left 392 of its 406 violations against them.

The partition's LEF of r17b, with which the top was floorplanned and placed,
is the same file as r19c's (compared byte for byte), so the top takes r19c's
Liberty views, netlist, SPEF and GDS after its route. Synthesis is r18's
(``synth.v`` copied; the RTL and synthesis settings are unchanged). Stages ran
on 4 threads, the detailed route on 10 (``ROUTE_ITERATIONS=6``).

Lines from the logs and reports::

    placement      floorplan check: utilization 40.7% (cells 11523 um2, macros 7629 um2, 47055 um2 placeable)
    clock tree     top registers 545.9 to 603.0 ps at SS (mean 581.3), port registers -27.4 to +13.5 ps
    clock tree     u_part0..3/clk 315.7 to 328.3 ps at SS
    hold repair    3730 delay cells (mend_hold), 829 hold buffers (repair_timing, RSZ-0066 left some)
    global route   Total  6579492  1955126  29.72%  11 / 7 / 148   (first route)
    repair_design  Inserted 1468 buffers in 815 nets; Resized 97 instances
    global route   Total  6578540  1968265  29.92%  9 / 5 / 155    (second route)
    global route   worst slack max -301.2  tns max -429994.4  worst slack min -79.2
    stage times    gplace 256 s, clock_tree 362 s, clock_repair 508 s, global_route 3,082 s

All 155 overflows lie at x 275 to 300 um, y 20 to 90 um: beside the west
descriptor SRAM, whose pins face the ordering queue's logic (the spot of r09).

==============================  ====================  ====================
figure                          r18 / r20             r21
==============================  ====================  ====================
die                             496.84 x 279.74 um    496.84 x 288.38 um
top utilization, placed         45.1% (r12)           40.7%
overflow, first route           457                   148
overflow after repair_design    739                   155
setup at SS, global route       -416.9 ps             -301.2 ps
hold at FF, global route        -204.4 ps             -79.2 ps
==============================  ====================  ====================

The route, bounded to six rounds on 10 threads as r20's was (commit 5855f48's
detailed route stage, 4,988 s, peak about 24 GB)::

    round 0   Number of violations = 42486   (r20: 60906)
    round 1   Number of violations = 10075   (r20: 14041)
    round 2   Number of violations = 8278    (r20: 12165)
    round 3   Number of violations = 470     (r20: 1465)
    round 4   Number of violations = 103     (r20: 597)
    round 5   Number of violations = 46      (r20: 424)
    end       detailed route violations: 11; antenna violations: 0

The 11 markers lie at three spots beside the west descriptor SRAM: a short and
a spacing marker on M3 and M4 at its pin edge (x 290.0 to 290.2 um, y 43.1 um),
and end-of-line markers on M2 at (291.5, 59.0) and (299.5, 57.9) um, where
the global route's last overflows were. Nothing was left at the channel
mouths. An ECO on the routed top, which would clear these nets' wires and route
them again, is not written yet.

After the route the top took r19c's partition: its LEF is the same file, and
its Liberty views, netlist, SPEF and GDS were copied into the top's partition
folder. The stages after the route ran on commit 84d9478 (eco and vt pass
through at the top; the final stage renamed 630 nets apart from instances)::

    final    worst slack max -335.0  tns max -445336.6
    final    worst slack min -72.6   tns min -47648.2
    final    285.7  737.9 latency (SS; partition pins at 286 ps, band registers up to 738 ps)
    stages   fill 23 s, final 559 s, gds 37 s

Timing on the routed wires is 34 ps worse than at global route for setup and
7 ps better for hold. The band's registers read up to 738 ps against the 603
ps the tree was balanced to on placement estimates, so the tree's balance on
routed clock wires is the next step for the top, with a repair round on its
extracted wires like the partition's.

Layout picture: ``doc/images/rre_top_routed.png`` (cells and fill as drawn
from the DEF, partitions as their abstracts).

The flat checks ran on r21's final netlist and SPEF with r19c's partition
(``make flat-timing``, ``make clock-hierarchy``)::

    flat timing slow: FAIL (setup WNS -456.0 ps, hold WNS -66.2 ps)
      setup  crossing  -456.0  lreq_data into u_part3's line intake
      setup  top       -335.0
      setup  partitions  +8.4
    flat timing fast: FAIL (setup WNS -83.8 ps, hold WNS -85.4 ps)
    clock hierarchy slow: FAIL insertion 737.9 ps (cap 595 ps), skew 176.1 ps (bar 100 ps),
      partition pins at 333.7 to 397 ps (budget 300 ps), partition sinks 261 ps after their pin (200 ps)

r21's sign-off run (4 jobs) was lost with its machine before it had finished.
The checks that had ended by then: ``lock``, ``design``, ``structure``,
``equiv``, ``bench`` (16 of 16), ``coverage``, ``grid``, ``crossings`` (7 of
7), ``placement`` and ``power`` passed, ``size`` was OPEN, ``rtl`` ended in an
error (the OOM killer stopped Yosys again), and ``lvs`` failed on four shorts,
``lrsp_hdr[26]`` to ``lrsp_hdr[29]`` in each partition. The partition drove
those ports and ``mem_req_data[319]`` from one TIELO, so the top's four nets
met inside it (r22 gives each its own tie cell). No other check's result was
kept, so r21 is no full sign-off run either.
