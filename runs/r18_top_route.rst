r18: the top's first route
==========================

``make grt``, ``route`` and the stages after it at the top, from r16c's tree and
hold repair (``cts.odb``), with the partition of r15a (views, LEF and GDS),
whose LEF the top was placed and powered with.

A probe first routed r16c's tree globally and read timing on the routed
parasitics (one session, SS and FF)::

    global route   Total  6198321  2012684  32.47%  9 / 9 / 457   (11:45)
    worst slack max -381.2   (clock-gate enables, _89796__clone3/ENA)
    worst slack min -155.8   (u_ord_q.list_penult[0]_reg[30]/SI)
    setup skew     806.8 source latency lreq_cmd_reg[49]/CLK
    max slew       1.01 ns on clock-gate SE pins (scan_en) before repair

The band's registers read up to 807 ps of clock latency on the routed
parasitics, against 551 to 603 ps on the placement estimate that the tree was
balanced with. The worst setup path crosses the band with four wire-dominated
stages of 92 to 195 ps each.

Three runs of the global route stage:

- Run 1 routed (457 overflows), ran ``repair_design`` (1,317 buffers in 733
  nets, 115 cells resized) and routed everything again (739 overflows, most on
  M4 and M6), then stopped in ``mend_hold``, whose hold endpoints included a
  memory output port, on which ``get_pins`` fails. ``mend_hold`` now leaves
  output ports.
- Run 2 got as far and then ran ``mend_hold`` for 35 minutes without ending its
  first round, and was stopped. The top now leaves hold to the tree stage,
  where r16c put 4,378 delay cells and 774 buffers.
- Run 3 is the stage as committed: route, ``repair_design``, route again.

Run 3's lines (the stage as committed, on commit adad3d3)::

    global route   Total  6198321  2012684  32.47%  9 / 9 / 457   (first route)
    repair_design  Inserted 1317 buffers in 733 nets; Resized 115 instances
    global route   Total  6197118  2029801  32.75%  12 / 10 / 739 (second route, 10:14)
    global route   worst slack max -416.9  tns max -572559.3
    global route   worst slack min -204.4  tns min -105251.4
    global route   Design area 112738 um^2 82% utilization.
    stage time     2,884 s

The second route has more overflow than the first (739 against 457), most of
it on M4 (422) and M6 (205), the band's horizontal layers, while M7 carries
4.3% of its capacity: the band's east-west buses have two horizontal layers
below the M8 and M9 grid. Setup misses are the band's long paths
(``u_line_split.next_slot_reg``, the staging SRAMs' inputs) and hold misses
are scan hops in the ordering queue, where the capture register's required
time is 884 ps at FF on the routed parasitics against a launch that arrives
at 679 ps.

Detailed route of run 3 (``ROUTE_ITERATIONS=30``, 8 threads)::

    round 0   Number of violations = 60906   (about 35 minutes)
    round 1   Number of violations = 14041   (29 minutes)
    round 2   Number of violations = 12165   (20 minutes, peak memory 23.5 GB)

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0      0    355      0    183      0     16      0     22      0
    EOL             0    649      0    285      0    297      0     46      0      6      0      0
    Metal Spacing  87    243      0   1385      0    329      0     44      0     10      0      0
    Recheck         5    468      0    361      0     44      0      0      0      0      0      0
    Short           0    714     43    486     10    518      6     79      1     66      7     50
    eolKeepOut      0   2752      0    913      0   1385      0    234      0     45      0     21

At about 20 minutes a round and 12,000 violations left after round 2, thirty
rounds would not have ended in the session, and the router writes nothing
until it ends, so the route was stopped in round 3. There is no routed
database, GDS or sign-off run of the top.

Most violations are on M2 to M4 (end-of-line keep-out, spacing and shorts),
where the band's cells and pins are, more than on the layers that overflowed
in the global route. Next: a global route with no overflow before the
detailed route (more horizontal capacity for the band: M8 for signals, or a
taller band), the band's cell density after the hold cells, and a bounded
first route that writes its database.
