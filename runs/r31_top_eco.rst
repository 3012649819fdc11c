r31: the top's first ECO round on routed wires, with the clock's delay chains set again
======================================================================================

r31 starts from r30's routed database (``route.odb``, the same as r30b's) and
runs the stages after the route with the flow of commits 73bf5ae to 6ea11ff:
the ECO round (``flow/eco.tcl``) and the threshold swap (``flow/vt_swap.tcl``),
which the top had passed through until now, then fill, final views, GDS and
the picture (``make LEVEL=rre_top BUILD_DIR=build/rre_top_r31 -o
build/rre_top_r31/route.odb gds routed-image``). The partition views are
r29b's, as in r30.

Why
---

r30's tree is balanced on the placement estimate. Its routed clock read
(``make clock-hierarchy``, and a reading of each leaf's arrivals on r30's
``final.odb`` against ``tree.odb``)::

    band leaves, register mean at SS   tree (estimate) 561.8 to 580.2 ps    routed 631.6 to 699.3 ps
    growth from the estimate           tree above the leaves' chains +63 to +116 ps, chains +3 ps, below +2 ps
    delay chains ahead of the leaves   499 buffers, 1 to 4 on every leaf (about 25 ps each, routed)
    partition pins                     clk_partition_3/5/7/9 chains of 11, 6, 3 and 0 buffers, pins 353 to 400 ps

So the upper levels of the tree came out later than estimated, and unevenly,
and every leaf still carried a chain made for the estimate. Each leaf without
its chain would sit between 564 and 648 ps, and ``u_part3``, whose tap has no
chain, sits at 400 + 253 ps (its slow view's mean clock path). A common target
of about 650 ps is therefore in reach of every group by shortening chains, and
the partitions 0 to 2 by lengthening theirs. The worst setup path of r30 had
163 ps of clock skew between two scoreboard registers, and its first stage was
a scan flop's QN driving 28.9 fF at 367 ps of slew, which no stage had
repaired on routed wires.

The round
---------

- Clock (``flow/clock_balance.tcl``, 73bf5ae): on the extracted wires of r30's
  route, every delay chain ahead of a band leaf or a partition tap is built
  again, each group brought to the latest floor (652.7 ps at SS), with the
  chain's own buffer delay as its step::

      195 groups, one delay buffer 24.9 ps (median on the extracted wires), target 652.7 ps
        clk_partition_3   11 -> 13 delay buffers, 605.9 ps, expected 646.0 ps
        clk_partition_5    6 ->  8 delay buffers, 610.7 ps, expected 652.9 ps
        clk_partition_7    3 ->  4 delay buffers, 638.3 ps, expected 661.1 ps
        clk_partition_9    0 ->  0 delay buffers, 652.7 ps, expected 652.7 ps
      arrivals from 605.9 to 699.3 ps before, 637.5 to 665.9 ps expected; -77 delay buffers

- Setup: sizing and threshold only, on the worst endpoint, at most 60 moves
  (b6f7965). Over all failing endpoints and over the worst 5%, the pass was
  stopped after 470 and 1,050 moves with the worst slack held for hundreds of
  moves (the first two tries). Bounded: 584 cells resized (21 up, 563 to a
  faster threshold), -481.3 to -245.4 ps on the first route's wires.
- Slew: nets over 290 ps split or resized (``mend_slew``), among them
  ``lreq_data[241]`` (loads 116 um from the driver) and ``net15564`` (128 um).
- Hold, 5 ps margin: 5,121 hold buffers (+0.3% area); the worst endpoint stayed
  at -64.9 ps on ``u_part3/mem_req_credit``, an unbuffered memory input (the
  memory ports have no top buffer, ``unbuffered_ports``).
- After the detailed placement, on the first route's wires with the new nets
  unwired: setup -212.9 ps, TNS -308.7 ns; hold -64.9 ps. 5,194 cells added,
  6,094 cells new, resized or moved.

Its log was overwritten when the route was taken up again (below); the figures
above were read from it while the route ran, and ``reports/eco_clock.txt``
kept the clock's.

The route, twice
----------------

The first route of the round ran beside r30c's whole sign-off run. At 60% of
its first iteration, at 23 GB, the kernel's OOM killer stopped it (its
``oom_score_adj`` had been set to 1000 so that the sign-off run would live).
The round had saved its repaired placement (``eco_placed.odb``), and commit
423d20f takes a round up from there (``ECO_FROM_PLACED=1``): every signal wire
cleared, a full global route (39 congestion markers in its report), and the
detailed route, on 12 threads with the machine to itself::

    detail route   46229 / 10112 / 8224 / 444 / 15 / 2 / 2 / 0 violations, peak 27.9 GB
    eco stage      3,354 s in all

Threshold swap
--------------

On the second route's extracted wires, setup read -330.5 ps at SS (4,174
endpoints), 117.6 ps worse than the same repair had read on the first route's
wires. The swap (worst endpoint, at most 60 moves) gave 857 cells a faster threshold
and sized 6 others (5 up, 1 to a larger cell of the same footprint class),
which stopped the stage, since the routed copy cannot take a larger cell. Commit 6ea11ff leaves such changes out, and the top's pass now
skips pin swaps and the last-gasp phase; run again, it swapped 607 cells::

    before the swap    worst slack max -330.5   tns max -379.8 ns   worst slack min -57.5
    after the swap     worst slack max -283.7   tns max -384.6 ns   worst slack min -57.5
    final              worst slack max -283.7   tns max -384.6 ns   worst slack min -57.5
                       mean clock arrival at slow: 591.7 ps

The worst path after the route, on ``eco.odb`` with the swap stage's SPEF,
runs inside ``u_rsp_merge`` (``g_input[0].count_reg[2]`` to
``merge_data_reg[188]``): its clock skew after pessimism removal is 34 ps,
and its 1,160 ps of data path are long wires (a BUFx16f into 38.8 fF, an
AND2x4 at 146 ps, a BUFx6f into 37.2 fF, an AND4x1 at 150 ps). The count
register fans out to merge data bits across the band, which sizing on routed
wires cannot shorten.

Own checks on r31
-----------------

``make flat-timing`` and ``make clock-hierarchy`` with
``FLAT_TOP_NETLIST=build/rre_top_r31/final.v
FLAT_TOP_SPEF=build/rre_top_r31/final.spef`` (r29b's partition), excerpt::

    setup  top       -283.7   u_dep_sb.lines[11]_reg[0]/QN to u_dep_sb.lines[35]_reg[7]/D   (slow)
    setup  crossing  -139.3   lreq_data_reg[36]/QN to u_part3/u_lreq.beat_data_reg[36]/D
    hold   top         -6.0   u_rsp_merge.g_input[0].buffer[1]_reg[250]/QN to ...in_beat_reg[242]/SI
    hold   crossing   +13.6
    flat timing fast: FAIL (setup WNS -17.4 ps; hold WNS -55.8 ps, mem3_req_credit to
                      u_part3/u_issue.credit_pin_reg/D, 726 crossing endpoints)

    insertion 707.8 ps (late) at u_part3/u_issue.queue_reg[16]/CLK, cap 595 ps
    skew 126.9 ps across the hierarchy, bar 100 ps
    u_part0..3/clk arrive at 377.1 to 394.2 ps (budget 300 ps); sinks 266.5 ps after the pin
    port register flit_data_reg[5] is +38.1 ps from the top mean (bar 30 ps)
    clock hierarchy fast: skew 152.8 ps; flit_data_reg[5] +57.9 ps

``make vt-share``: SLVT 10.5% of 262,926 cells, flat (PASS). The scan shift
simulation did not run on r31 (about an hour at the top); the round adds no
scan flop and changes no chain's order, but its hold buffers lie on scan hops.

Sign-off run on r31
-------------------

``signoff run signoff/rre_top.toml -j 8 -D build=build/rre_top_r31 --record``
on commit 6ea11ff (the RTL of 9fec37f; ``synth.v`` copied from r30's folder,
the same synthesis). The first start failed ``design`` on the five
```ifdef SYNTHESIS`` switches of c3fec59 (see the r30 record) and was stopped;
the second ran beside the own checks and one CI run. Excerpt of the checks that
had ended::

    PASS  lock, design (14 of 14), bench (16 of 16), structure (7 of 7), coverage (4 of 4),
          equiv (6 of 6), mutants (2 of 2), crossings (7 of 7), grid (7 of 7),
          placement (4 of 4), power (4 of 4), parasitics (3 of 3), corners (11 of 11)
    PASS  lvs          7 of 7 items passed, 1126 s
    PASS  rtl          6 of 6 items passed, 5436 s
    OPEN  size         1 of 2 items passed (52743 cells, at most 51000)
    OPEN  gatesim      12 of 24 items passed, 648 s
    OPEN  electrical   6 of 13 items passed, 2404 s
            fail slew/func/SS: 181 pins over; worst _69126_/B 0.4973 ns (at most 0.32)
            fail slew/func/TT: 72 pins over; fail slew/func/FF: 47 pins over
            fail port_buffers: 2576 ports meet logic with no buffer or pad between
    OPEN  slack        33 of 42 items passed, 2408 s
            fail setup/func/SS: -0.2837 ns, u_dep_sb.lines[11]_reg[0]/QN to
                 u_dep_sb.lines[35]_reg[7]/D; 4077 of 43189 endpoints miss, by 384.6 ns in all
            fail hold/func/SS: -0.006035 ns, 15 of 43185 endpoints (inside u_rsp_merge)
            fail setup/func/TT: -0.11272 ns; setup/func/FF: -0.017387 ns
            fail hold/func/FF: -0.054145 ns, mem3_req_credit to u_part3/mem_req_credit;
                 965 of 43185 endpoints miss
            fail hold/shift/SS: -0.11817 ns, scan_in[17] to u_apb_regs.read_data_reg[16]/SI
    OPEN  drc          3 of 4 items passed, 2813 s
            fail rule/M4.W.3: 872 of 'M4 vertical width may not be an even integer multiple
                 of its minimum width' (the tool: row)

The output hold items now pass (r30: -7.6 ps on 79 memory ports). ``make
drc-blackbox-markers`` on its markers, with r31's DEF::

    872 M4.W.3 markers; 872 on a supply pin of fakeram7_64x256, fakeram7_64x28 inside 4
    rre_part blocks; 0 elsewhere
    drc black-box markers: PASS

The run was stopped at 04:54, 2 hours 11 minutes in, so that the session
could land; r31 therefore has no verdict, and ``runs/signoff.csv`` keeps
r30c's figures. Not ended: ``ir`` (its log reads 2.66% on VDD; the VSS
analysis had run for 89 minutes on one thread), ``macros``, ``routing``,
``clocks``, ``sdc``, ``constrained`` and ``exceptions``. r30c's run passed
``macros``, ``routing``, ``sdc``, ``constrained`` and ``exceptions`` on r30's
layout, which r31 changes by its ECO round; they are not judged on r31.

==============================  ====================  ====================
figure                          r30                   r31
==============================  ====================  ====================
setup at SS, final stage        -481.3 ps             -283.7 ps
TNS at SS, final stage          -508.4 ns             -384.6 ns
hold, final stage               -99.9 ps              -57.5 ps
flat setup at SS                -481.3 ps             -283.7 ps
flat crossing setup at SS       -106.6 ps             -139.3 ps
flat hold at SS / FF            -70.8 / -112.2 ps     -6.0 / -55.8 ps
clock insertion at SS, flat     735.5 ps              707.8 ps
skew across the hierarchy, SS   154.3 ps              126.9 ps
partition pins at SS, flat      351 to 397 ps         377 to 394 ps
flit_data_reg[5] from the mean  +66.6 ps              +38.1 ps
detailed route violations       0                     0 (after the round's route)
==============================  ====================  ====================

What is left is the data path: setup after the round is limited by long
band wires (``u_rsp_merge``, ``u_dep_sb``), which the top must shorten at
placement or repair at global route, where it repairs neither setup nor hold.
The hold that remains is at the partitions' memory ports, which pass through
the top unbuffered.
