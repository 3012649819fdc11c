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
LVS found 20 shorts. They were first put down to the router's leftovers at
the channel mouths, but the first ones it names join ``lrsp_hdr[26]`` to
``lrsp_hdr[29]``, which r21's run traced to one tie cell inside the partition
(see r21). The rest of the list was not read.

r20b is r20's ``fill.odb`` through the final stage of a8ca44e (783 nets
renamed), GDS, and the top's full sign-off run (``--record``, 4 jobs). Its
``rtl`` check ended in an error when the kernel's OOM killer stopped Yosys
(14 GB) while it read the top's RTL beside r21's detailed route, and about two
hours into the run the OOM killer stopped the sign-off run itself (10 GB; a guard script
had marked every process but r21's route as the first to go), after 23
checks. drc (132 of 280 windows run), ir, clocks, mutants, routing and the
SDC audits were left unfinished, so r20b is no full sign-off run. Excerpt of
what finished::

    OPEN  size         1 of 2 items passed
    PASS  structure, equiv, bench (16 of 16), placement, grid, coverage, power, parasitics, corners
    ERROR rtl          read_slang: yosys exited with -9
    FAIL  crossings    16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part3.scan_in[3] (clk)
    FAIL  lvs          20 shorts: lrsp_hdr[26] to lrsp_hdr[27] to lrsp_hdr[28] to lrsp_hdr[29], ...
    FAIL  gatesim      23 of 24: final/test=reset_core fails from seed1, seed3, ones: rre_part_lreq.sv:239 assertion
    FAIL  macros       lef/rre_part: 12 differences from the LEF that the layout was made with:
                       the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more
    FAIL  electrical   slew/func/SS: 281 pins over; worst _52391_/B 0.6113 ns (at most 0.32)
                       capacitance/func/SS: 1 pins over; worst place19871/Y 96.26 fF (at most 92.16)
    FAIL  slack        setup/func/SS: -0.43666 ns, u_ord_q.pend_row_reg[2]/QN to count_pending_reg[17]/D; 3693 of 43330 endpoints miss
                       hold/func/SS: -0.22974 ns, u_ord_q.next_link[0]_reg[1377]/QN to u_ord_q.next_link[0]_reg[1362]/SI
                       output_hold/func/FF: -0.05575 ns, u_part0/mem_req_data[274] to mem0_req_data[274]

The crossings are the scan inputs into the partitions, which the functional SDC
false-paths; commit c24a2e6 lists them, and ``--only crossings`` on r20b's
layout then passed (7 of 7).

The flat checks ran on r20b's final netlist and SPEF with r15a's partition
(``make flat-timing``, ``make clock-hierarchy``, one STA session a corner,
about 6 minutes each), after two fixes found on the way: the renaming above,
and a rule that lets through the 20 chains' first SI pins, which the
functional SDC leaves untimed (commits bdc120f and 43065f3)::

    flat timing slow: FAIL (setup WNS -436.7 ps, TNS -750991.9 ps; hold WNS -229.7 ps, TNS -60453.3 ps)
      setup  top       -436.7  u_ord_q.pend_row_reg[2]/QN to count_pending_reg[17]/D
      setup  crossing  -424.0  lreq_data_reg[135]/QN to u_part3/u_lreq.beat_data_reg[135]/D
      setup  u_part0    -50.6  u_part0/u_lreq.read_slot_reg[0]/QN to u_part0/_59005__clone1/ENA
      hold   crossing  -104.8  u_part2/lrsp_hdr_reg[11]/QN to u_rsp_merge.g_input[2].in_beat_reg[267]/D
    flat timing fast: FAIL (setup WNS -150.4 ps, TNS -681.2 ps; hold WNS -193.3 ps, TNS -119814.5 ps)
    clock hierarchy slow: FAIL insertion 952.5 ps at u_ord_q.next_link[0]_reg[1396]/CLK (cap 595 ps),
      skew 405.3 ps (bar 100 ps), u_part0/clk at 316.3 ps (budget 300 ps), partition sinks 242.9 ps after the pin (200 ps)
    clock hierarchy fast: FAIL (4 bars missed, first: insertion 703.6 ps)
    vt share (r20's final netlist, whose cells r20b keeps):
      PASS (SLVT 9.1% of 243616 cells in flat (rre_top with 4 x rre_part), limit 28%)

The partitions' own -50.6 ps is r15a's known miss on extracted wires; the
partition signed off in r19c.
