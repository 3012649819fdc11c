r30: the top laid out again with the new grid, word-named memories and r29's partition views
=============================================================================================

r30 builds the top from synthesis on commit b6bf836 (its top stages equal
c9a6a4e's, and the routing threads are b6bf836's) with r29's partition views
(``PARTITION_DIR=build/rre_part``), whose LEF is the same file as r29b's. It
carries three changes that earlier runs asked for:

- The grid of commits 420d2a0 and c9a6a4e: M8 in 2 um straps every 3 um, and
  five 2 um M9 straps under each bump pad, with the sign-off's feed points on
  each strap under a pad (``scripts/bump_sources.py``).
- Memory words kept apart in synthesis (``synth_memory_nowiden``), so that
  every memory flop is named by its word and bit (``u_dep_sb.lines[50]_reg[6]``).
  Synthesis gives 57,045 cells in all (56,512 before).
- The top's detailed route on 12 threads.

Stages through global route ran on 4 threads, beside r29's ECO round and
sign-off. Lines from the logs::

    synthesis      57,045 cells in all
    clock tree     top registers at SS 540.6 to 590.5 ps (mean 570.9), u_part0..3/clk 314.8 to 322.8 ps
                   (placement estimate); port registers -20.0 to +8.4 ps of the mean
    hold repair    3,734 delay cells (mend_hold), 644 hold buffers (repair_timing)
    after repair   worst slack max -71.2   worst slack min -31.3   (placement estimate)
    global route   Total  6572677  1957068  29.78%  9 / 7 / 49     (first route)
    repair_design  Inserted 1623 buffers in 846 nets
    refit          u_part0..3/clk 351.3 to 367.2 ps
    global route   Total  6571448  1971176  30.00%  6 / 7 / 60     (last route)
    after route    u_part0..3/clk 363.2 to 389.0 ps
    global route   worst slack max -356.6   worst slack min -85.6
    detail route   42536 / 9652 / 7650 / 326 / 18 / 0 violations, 3,076 s on 12 threads
    final          worst slack max -481.3   worst slack min -99.9

The route is clean in six rounds and 51 minutes, where r25's eight rounds on 8
threads took three hours and left 16 violations at the west descriptor SRAM's
north-west corner. The global route's overflow still sits there (19 of the 26
markers of the last route at x 280 to 300 um, y 40 to 60 um), and the cell-free
pin channels of r26 let the detailed router clear it.

The layout picture in ``doc/images/rre_top_routed.png`` is r30b's (below),
drawn by ``make LEVEL=rre_top routed-image``.

Sign-off checks on r30
----------------------

Two runs with ``--only`` on r30's layout, with r29b's partition views
(``partition_views`` at its default, ``build/rre_part``), so they give no
verdict: ``--only power,ir -j 2`` and ``--only
size,lvs,macros,routing,electrical,slack -j 4``. Excerpt::

    PASS  power        239.76 mW (each rre_part with the 45.02 mW of its own run)
    OPEN  ir           fail drop/VDD: 2.6603 % (at most 1.75), 18.6 mV at u_part0 (62.145, 183.4)
                       fail drop/VSS: 2.7126 % (at most 1.75), 19 mV at u_part2 (310.545, 183.016)
    PASS  routing      6 of 6
    FAIL  macros       15 of 16; fail pending/*: nothing fails under the pending row
                       rre_top:macros: remove the row
    OPEN  size         52743 cells (at most 51000), buffers and ties aside
    OPEN  lvs          6 of 7; fail wells: 13 n-wells reach no tap (fill every row):
                       328.185,44.55 um, 289.251,45.63 um, 289.251,46.17 um, ...
    OPEN  electrical   6 of 13; slew/func/SS: 284 pins over; worst wire23214/A 0.4828 ns;
                       port_buffers: 2576 ports meet logic with no buffer or pad between
    OPEN  slack        31 of 42; setup/func/SS: -0.48134 ns, u_dep_sb.unit_select[2]_reg[46]/QN to
                       u_dep_sb.lines[50]_reg[6]/D; 4359 of 43189 endpoints miss
                       hold/func/FF: -0.099882 ns, u_part0/lrsp_hdr[10] to
                       u_rsp_merge.g_input[0].in_beat_reg[266]/D; 2021 endpoints miss
                       output_hold/func/FF: -0.007598 ns, u_part0/mem_req_data[287] to mem0_req_data[287]
                       hold/shift/SS: -0.12977 ns, scan_in[17] to u_apb_regs.read_data_reg[16]/SI

The 4 LVS shorts of r25 are gone with the route's markers, and the partition
views now match the layout (``macros`` passes its items). The wells item is
new: the pin channels' hard blockages kept the filler out of their rows, so
row pieces beside the descriptor SRAMs stayed empty and cut the n-wells of
the cells past them from their taps.

IR drop
-------

The grid took the drop from 6.35% to 2.66% on VDD and from 6.60% to 2.71% on
VSS, still over 1.75%. The check's current file shows where the rest is. Each
partition's current enters the grid at one x position, the middle of the
partition: along the partition's M6 straps the current is zero except in the
segment next to x = 434.77 um for ``u_part3`` (2.49 mA on the strap at y =
185.74 um, 0.76 mA one segment west, 0.20 mA one east, about zero beyond), and
the M6 to M7 vias that carry most of it are those of the M7 strap at x =
436.17 um, 2.0 to 2.3 mA each. So a partition's 64 mA reaches the grid along
one M7 strap and the M6 straps that it crosses, which is where the drop
gathers. Two ways on are open: an M7 grid denser over each partition's middle
column, or a reading of how the check spreads a hardened block's current, if
it is taken as a point load on each supply strap rather than spread over the
partition. Neither is done. Each M6 to M7 crossing has one via array of 3 x 2
cuts (``via6_7_544_288_3_2_340_80``, from the cut pitch of 0.34 x 0.08 um that
the via spacing rules asked for), so at 2.0 to 2.3 mA a crossing and the
platform's 8.2 ohm a V6 cut the vias alone take about 3 mV of the drop.

Own checks on r30
-----------------

``make flat-timing`` (r30's netlist and SPEF with r29b's partition), excerpt::

    setup  top       -481.3   u_dep_sb.unit_select[2]_reg[46]/QN to u_dep_sb.lines[50]_reg[6]/D
    setup  crossing  -106.6   lreq_data_reg[236]/QN to u_part3/u_lreq.beat_data_reg[236]/D
    setup  u_part0..3  +12.6
    hold   top        -70.8   rx_flit[5] to flit_data_reg[5]/D
    hold   crossing   -64.0   u_part0/lrsp_hdr_reg[10]/QN to u_rsp_merge.g_input[0].in_beat_reg[266]/D
    flat timing fast: FAIL (setup WNS -55.6 ps, TNS -116.7 ps; hold WNS -112.2 ps, TNS -58516.1 ps)

The worst setup path launches at 721.2 ps of clock and captures at 558.1 ps
inside the same unit, so 163 ps of it is the band's clock skew; its first
stage is a scan flop's QN at 367 ps of slew into 28.9 fF. ``make
clock-hierarchy``, excerpt::

    insertion 735.5 ps (late) at flit_data_reg[5]/CLK, cap 595 ps
    skew 154.3 ps from u_part0/u_lout.u_out_gate.u_icg_clone50/CLK to flit_data_reg[5]/CLK, bar 100 ps
    FAIL u_part0..3/clk arrive at 351.2 to 397.2 ps, above the 300 ps budget
    FAIL u_part0..3 sinks reach 266.5 ps after their clk pin, above the 200 ps budget
    FAIL port register flit_data_reg[5] (from rx_flit[5]) is +66.6 ps from the top mean
    clock hierarchy slow: FAIL (11 bars missed)
    clock hierarchy fast: FAIL (7 bars missed, first: skew 170.7 ps across the hierarchy)

``make vt-share`` passes: SLVT 10.3% of 257,732 cells, flat.

r30b: fill in the pin channels
------------------------------

Commit 9bf627a removes the pin channels' hard blockages before the filler
placement. r30b ran fill, final, GDS and the picture again on a copy of r30's
folder (``make LEVEL=rre_top BUILD_DIR=build/rre_top_b -o
build/rre_top_b/vt.odb gds routed-image``); the final slacks are r30's
(-481.3 and -99.9 ps); the fill stage removed 6 hard blockages. Runs on r30b with
``--only``, ``-D build=build/rre_top_b``::

    FAIL  lvs          7 of 8 items passed, 574 s
            fail pending/*: nothing fails under the pending row rre_top:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
                  and no device was extracted

Every LVS item passes, the wells among them, so the ``rre_top:lvs`` row is
removed. ``routing`` passes in the same run (6 of 6, 971 s). ``drc`` on r30b
(``--only drc -j 8``, the ``tool:`` row tried again, 2,195 s)::

    OPEN  drc          3 of 4 items passed, 2195 s
            fail rule/M4.W.3: 976 of 'M4 vertical width may not be an even integer multiple of
                 its minimum width' at (396.43, 187.73) in rre_top, ... and 973 more
            note: the deck ran on 290 of the die's 1450 windows; --seed draws others
            note: 316539 markers lie in 17 rules that stock blocks break too, and are not judged

``make drc-blackbox-markers`` on its markers::

    976 M4.W.3 markers; 976 on a supply pin of fakeram7_64x256, fakeram7_64x28 inside 4
    rre_part blocks; 0 elsewhere
    drc black-box markers: PASS

A further run on r30b, ``--only
structure,equiv,placement,crossings,grid,parasitics,corners,gatesim -j 6``::

    PASS  structure 7 of 7, equiv 6 of 6, placement 4 of 4, crossings 7 of 7, grid 7 of 7,
          parasitics 3 of 3, corners 11 of 11
    FAIL  gatesim      12 of 24 items passed, 548 s
            fail synth/test=workload: fails from seed2: %Error: rre_part_lreq.sv:239: Assertion
                 failed in rre_tb.dut.u_u_part0.u_lreq (and the same for the other 11 synth items)

The assertion (a beat that is not a line's first, with no line open) fires
3.0 ns in, right after reset, in every item on the synthesized netlist, while
the 12 items on the final netlist pass. To find the cause, the same check ran
on the same final netlist with the synthesis of the same RTL without
``memory -nowiden`` (this session's first top synthesis, before 420d2a0)::

    PASS  gatesim      24 of 24 items passed, 402 s

So the word-named memories of 420d2a0 are the cause. The failure is listed
(``rre_top:gatesim``) and not read further yet. The top's scan shift
simulation passes on r30b::

    scan shift: PASS (20 chains, 53048 flops, 6323 shift cycles)

So the drc row stays a ``tool:`` row: the check reads the partitions' SRAM supply
rails as it did on r25's layout (1,096 markers), and no other judged rule
fails, the new M8 and M9 grid included.

==============================  ====================  ====================
figure                          r25 / r25d            r30
==============================  ====================  ====================
synthesis, all cells            56,512 (r27)          57,045
global route overflow (last)    258                   60
detailed route violations       16 (8 rounds, 3 h)    0 (6 rounds, 51 min)
setup at SS (sign-off)          -338.9 ps             -481.3 ps
hold at FF (sign-off)           -83.7 ps              -99.9 ps
slew over 320 ps at SS          200 pins              284 pins
LVS                             4 shorts              13 wells without a tap
static IR drop VDD / VSS        6.35% / 6.60% (r25f)  2.66% / 2.71%
clock insertion at SS, flat     813.6 ps              735.5 ps
skew across the hierarchy       216.3 ps              154.3 ps
partition pins at SS, flat      363 to 495 ps         351 to 397 ps
flat crossing setup at SS       -512.4 ps             -106.6 ps
==============================  ====================  ====================

The ``--only`` runs above left out ``rtl``, the timing audits and the whole
run that gives a verdict; r30c below ran them.

r30c: the whole sign-off run on r30
-----------------------------------

``signoff run signoff/rre_top.toml -j 8 -D build=build/rre_top --record`` on
commit 9fec37f, beside short runs of the same session and, from its 27th
minute, beside r31's ECO round (whose first route the kernel's OOM killer
stopped, see r31). Its
build folder holds r30's layout, not r30b's (r30b's fill is in
``build/rre_top_b``), so its ``lvs`` reads r30's 13 n-wells without a tap,
which r30b's fill mended. It ended in 5,548 s, the first whole top run to
reach its end (r25e and r21 were cut off). ``runs/signoff.csv`` holds its 16
figures for ``rre_top``. Excerpt::

    PASS  lock, design (14 of 14), bench (16 of 16), structure (7 of 7), equiv (6 of 6),
          crossings (7 of 7), coverage (4 of 4), mutants (2 of 2), placement (4 of 4),
          grid (7 of 7), power (4 of 4), parasitics (3 of 3), corners (11 of 11),
          macros (15 of 15), exceptions (3 of 3), constrained (19 of 19), sdc (21 of 21),
          routing (6 of 6), levels, goals
    OPEN  size         1 of 2 items passed, 40 s (52743 cells, at most 51000)
    OPEN  gatesim      12 of 24 items passed, 733 s (synth items from seed2: rre_part_lreq.sv:239)
    FAIL  lvs          6 of 7 items passed, 1012 s
            fail wells: 13 n-wells reach no tap (fill every row): 328.185,44.55 um, ...
    OPEN  electrical   6 of 13 items passed, 1210 s (284 pins over 320 ps at SS; port_buffers)
    OPEN  slack        31 of 42 items passed, 1212 s (setup -481.3 ps at SS, hold -99.9 ps at FF)
    OPEN  drc          3 of 4 items passed, 3246 s (976 M4.W.3 markers, the tool: row)
    OPEN  ir           0 of 2 items passed, 4590 s (2.6603 % VDD, 2.7126 % VSS)
    FAIL  clocks       11 of 16 items passed, 5062 s
            fail port_skew/func/SS/clk: 0.066562 ns (at most 0.04545), flit_data_reg[5]/CLK
                 at 0.6888, mean 0.6222; 1 of 549 port registers over (TT +71.4, FF +73.9 ps)
            fail slew/func/TT: 125.62 ps (at most 60), u_apb_regs.hold_wdata_reg[6]/CLK;
                 20 of 18744 pins over (shift mode the same)
    FAIL  rtl          6 of 7 items passed, 5191 s
            fail pending/*: nothing fails under the pending row rre_top:rtl: remove the row
            note: compared only with scan_en = 0, test_mode = 0
    SIGNOFF FAIL rre_top (not signed off): 20 passed; failed: rtl, lvs, clocks; open: gatesim,
          size, ir, drc, slack, electrical

``rtl`` now pairs every register: with the memory words kept apart (420d2a0)
the netlist's memory flops carry their word and bit, and each item of the
check passes, so the ``rre_top:rtl`` row goes. ``clocks`` had not run on the
top since r25e was cut off: the port register ``flit_data_reg[5]`` sits 66.6
ps after the mean at SS (the bar is 45.45 ps), and 20 clock pins of the APB
registers see up to 125.6 ps of slew at TT against 60 ps, both listed as
``rre_top:clocks``.

The gate-level failure read
---------------------------

``rre_top:gatesim`` is not the synthesis. The two bench binaries that the
sign-off had built, on r30's synthesized netlist and on the one synthesized
without ``memory -nowiden``, ran the ``apb`` test at seeds 1 to 48
(``+verilator+rand+reset+2``). The new netlist failed at seed 2 and the old one
at seeds 33, 42 and 46, each time at ``rre_part_lreq.sv:239`` 2 to 3 ns in.
With random start states, the reset synchronizer's two stages without reset
and the partition reset registers (the top's ``part_rst_n`` and the
partition's own ``rst`` register) pass random values for the first few edges
after ``rst_n`` falls, so a partition's ``rst`` can rise for an edge and fall
again before the real reset arrives. That set the checks' ``reset_seen`` flag,
and the assertion then judged a random state. The synthesis only moved the
random states between flops. Commit c3fec59 made the flag wait, in simulation,
for a reset held for eight edges in a row, and ``--only gatesim`` on r30's
netlists with that RTL passed all 24 bench items. But the RTL change also
changes what synthesis reads: written plainly, the partition's synthesized
netlist moved from 35,216 to 35,142 cells (the same flops), so the hardened
r29b would no longer rebuild from the commit; kept out of synthesis by
```ifdef SYNTHESIS``, both levels' netlists were byte-identical to the built
ones (``cmp``), but the sign-off's ``design`` check then fails
``rtl/tool_switches`` on the five switches. Commit 4d2720f therefore goes
back to the RTL of 9fec37f, and ``rre_top:gatesim`` is listed again with its
cause; the guard waits for the partition's next build.
