r20: the top's first routed database, from r18's global route
===============================================================

r18's detailed route was stopped in its fourth round, and the router writes
nothing until it ends. r20 routes r18's globally routed database again
(``grt.odb`` of commit adad3d3, with r15a's partition views, LEF and GDS),
bounded to six rounds (``ROUTE_ITERATIONS=6``, 10 threads), with the detailed
route stage of commit df99da5: the marker report is written after every round,
antenna jumpers are left out while violations remain (they would send the
router through its rounds again), and a route with open nets keeps its
database. The stages after it (eco and vt pass through at the top, fill,
final, GDS) ran on commit a00a687.

Lines from the detailed route::

    round 0   Number of violations = 60906   (28 minutes)
    round 1   Number of violations = 14041
    round 2   Number of violations = 12165
    round 3   Number of violations = 1465    (11.5 minutes)
    round 4   Number of violations = 597
    round 5   Number of violations = 424
    end       detailed route violations: 406; antenna violations: 0
    stage     5,388 s, peak 24.2 GB

The first three rounds repeat r18's counts exactly, so at a fixed thread count
the router is repeatable. After round 1 the markers lay mostly at x 210 to
300 um across the band's height (up to 633 in a 10 um square at y 50 to 60),
where the release logic, the line split, the ordering queue and the crossing
buses meet. By the end, 392 of the 406 sat at two places: the mouth of the
channel between partitions 1 and 2 (x 242 to 254, y 75 to 82, 322 markers)
and the one between partitions 0 and 1 (x 119 to 129, 70 markers), shorts and
spacing against the blockages over the partitions' west and east core margins.
Those blockages were made only by the detailed route stage, so the global
route had led wires through them. Commit 068e4db makes them in the global
route stage (r21).

Lines from the final stage::

    final    worst slack max -407.2  tns max -651170.9
    final    worst slack min -135.5  tns min -84858.8
    final    189.4  706.7 latency (SS; the partition pins at 189 ps, band registers up to 707 ps)

r20's sign-off run was stopped after 14 checks. The top's tree buffers had
nets named as the buffers themselves, and a name shared by a net and an
instance broke three readers: Yosys refused the netlist (``rtl``, ``structure``,
``crossings``, ``equiv``, ``power`` and ``ir`` ended in errors), and OpenSTA's
SPEF reader took the nets' nodes for the buffers' pins (Warning 1652), so the
flat timing check found 732 drivers only partly annotated. Commit a8ca44e
renames such nets in the final stage, and the tree script names its nets apart.
LVS found 20 shorts, the router's leftovers at the channel mouths.

r20b is r20's ``fill.odb`` through the final stage of a8ca44e (783 nets
renamed), GDS, and the top's full sign-off run. Its figures are in the README,
and its misses are rows of ``signoff/pending``.
