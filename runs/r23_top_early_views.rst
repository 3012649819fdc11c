r23: the top on r22's early partition views, through global route
=================================================================

The top was built again from synthesis with r22's partition, so that its LVS
would show whether r22's tie cells remove r21's shorts. To start before the
partition had routed, it took the views that ``make early-views`` writes from
r22's global route (commit 544111b). Their LEF is the routed view's, and their
clock latency, 213.1 ps, comes from estimated wires. Floorplan, scan, placement,
tree and global route ran on commits 1e2852c to c5662d0, whose top stages are
r21's, on 4 threads.

Lines from the logs::

    synthesis      56,890 cells (r06: 56,332)
    placement      worst slack max +1.4 (placement estimate)
    clock tree     partition latency from its view: 213.1 ps, sink target 574.1 ps
    clock tree     top registers 533.6 to 592.0 ps at SS (mean 572.7), port registers -28.2 to +13.9 ps
    clock tree     u_part0..3/clk 351.9 to 364.0 ps at SS
    hold repair    4,046 delay cells (mend_hold), 771 hold buffers (repair_timing)
    after repair   worst slack max -86.4   worst slack min -36.0   (placement estimate)
    global route   Total  6617768  1928935  29.15%  11 / 8 / 209   (first route)
    repair_design  Inserted 1319 buffers in 723 nets; Resized 75 instances
    global route   Total  6616844  1944344  29.38%  12 / 7 / 258   (second route)
    global route   worst slack max -363.8   worst slack min -115.7
    stage times    gplace 412 s, clock_tree 922 s, clock_repair 952 s, global_route 3,877 s

==============================  ====================  ====================
figure                          r21                   r23
==============================  ====================  ====================
partition views                 r19c, routed          r22, global route
partition pins at SS            315.7 to 328.3 ps     351.9 to 364.0 ps
hold cells after the tree       3,730 + 829           4,046 + 771
overflow, first route           148                   209
overflow after repair_design    155                   258
setup at SS, global route       -301.2 ps             -363.8 ps
hold at FF, global route        -79.2 ps              -115.7 ps
==============================  ====================  ====================

The overflows lie where r21's did: 143 of the 145 congestion markers of the
second route sit at x 275 to 300 um, y 0 to 100 um, against the pin edge of
the west descriptor SRAM (x 290 um). Every top route since r18 has
concentrated there, so the next top run should give that pin edge room, not
route again as it stands.

The early view's latency, 213.1 ps, is 32.9 ps below r22's routed view
(246.0 ps, the mean of its clock tree paths at SS), so the tree put the
partitions' pins about 33 ps later than the final views need, and further
over the 300 ps budget than r21's (316 to 328 ps).

The detailed route (8 threads, ``ROUTE_ITERATIONS=8``) was stopped in its
first round, after the kernel's OOM killer had stopped r22's ECO stage, which
ran beside it with a CI run (about 20 GB each for the two routes). The partition's sign-off came
first, so r23 has no routed database, GDS or sign-off run, and the top's
routed figures stay r21's.
