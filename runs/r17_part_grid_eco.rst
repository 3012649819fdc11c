r17: partition with the header's own grid, margins at global route and an ECO round
===================================================================================

The whole partition flow from synthesis, on the RTL of the freeze (5eafe85),
with the flow of commits beaeeed (through global route) and ffb03a1 (detailed
route onward; the stages before it are the same in both). It follows r15a's
sign-off run, which left the static drop and setup and hold after extraction
open. Changes against r15a:

- M5 straps 0.12 to 0.216 um (de59b68, first tried in r15c, whose route was
  not finished).
- The header SRAM (``fakeram7_64x28``, 3.6 mW on 14.6 by 6 um) has a grid of
  its own, with M5 straps at 1.08 um and M6 straps at 2.88 um over it. The
  core grid had crossed it with three M5 straps, whose vias to M6 carried all
  of its current: r15a's drop peaked there at 8.05 mV.
- The M6 straps start 4.28 um into the core instead of 0.51 um, so that the
  top rows, which sat 8 um past the last strap and had the worst drop outside
  the header (5.8 mV, ``u_rsp.in_data_reg``), are about 4.5 um from one.
- Repair at global route keeps 40 ps of setup and 12 ps of hold
  (``grt_setup_margin``, ``grt_hold_margin``). In r15a the worst gate enable
  went from +5.3 ps at global route to -50.6 ps after extraction, and hold
  from 0 to -3.8 ps.
- A new stage, ``eco`` (``flow/eco.tcl``), after detailed route: it extracts
  the routed wires, mends setup by cell size and threshold and hold by
  buffers, and routes the partition again.

OpenROAD's own drop estimate (``analyze_power_grid`` with the tool's default
activity, on r15c's placement, grid rebuilt in place) gave these, before and
after the two grid changes::

    header SRAM      4.5 mV -> 2.0 mV
    rows above y 193 2.3 mV -> 1.1 mV
    worst anywhere   18.1 mV -> 16.6 mV (a row at (42, 180), whose power the
                     default activity sets; sign-off's activity puts no peak there)

The ECO stage was tried first on r15a's routed database (r15e). Its repair
took setup from -50.6 to -21.0 ps (9 endpoints left; 215 cells resized, 173 of
them to a faster threshold) and hold from -3.8 to +5.0 ps (160 buffers). The
router was then given only the changed nets without wires: it kept the other
nets' wires beside the new guides and counted 1.1 million violations in its
first round (a plain route counts about 16,000), so it was stopped, and the
stage now routes every signal net again.

Lines from the logs and reports of r17::

    synthesis      35,216 cells (4,861 um2 without SRAMs)
    global route   Total  2462793  820226  33.30%  0 / 0 / 0
    global route   worst slack max 40.1   worst slack min 2.5   (after repair)
    detail route   Number of violations = 16187 (round 0), 3090 (round 1), 0 at the end
    eco            before the round: worst slack max -0.4  worst slack min -0.8
    eco            ECO: 6 cells added, 12 cells new, resized or moved
    eco route      Number of violations = 15956 (round 0), 0 at the end
    final          worst slack max 2.6   tns max 0.0   worst slack min 5.0
    final          233.7  341.3 latency (SS)
    final          SLVT cells: 3885 of 45301 (8.6%)
    final          Design area 13126 um^2 59% utilization.

==============================  ==================  ==================
figure                          r15a                r17
==============================  ==================  ==================
setup at SS, global route       +5.3 ps             +40.1 ps
setup at SS, extracted          -50.6 ps            -0.4 ps, then +2.6 ps after the ECO round
hold at FF, extracted           -3.8 ps             -0.8 ps, then +5.0 ps after the ECO round
router violations at the end    0                   0, and 0 after the ECO round
global route stage              414 s               1,932 s
detailed route                  2,111 s             2,454 s, and 2,457 s for the ECO round
clock latency at SS             217 to 315 ps       234 to 341 ps
SLVT share                      7.7%                8.6%
==============================  ==================  ==================

The margin at global route moved the extracted misses from -50.6 ps to
-0.4 ps, and the ECO round mended the last six endpoints. Repair at global
route now takes 32 minutes, most of it hold repair to the 12 ps margin
(3,148 endpoints). The tree's insertion grew by about 20 ps with the larger
netlist.

The flow's figures above come from its own session with both corners; the
sign-off run's figures are below.

r17's sign-off run (commit ffb03a1, ``signoff run --record``) failed: the header
SRAM was cut off from the grid (``grid``, ``lvs`` and ``macros``). Its own grid
had M5 and M6 straps, and the core grid stopped at the header's halo on both
layers, so nothing joined them. ``ir`` could not run on a grid in two pieces.
``electrical`` read 44 pins over 320 ps at SS (worst ``place6328/A``, 392 ps),
and ``slack`` hold -1.8 ps at FF on 3 input-port paths (``lreq_data[185]`` to
``u_lreq.beat_data_reg[185]/D``), where the flow's session had read +5.0 ps.
Setup passed (+2.6 ps). 21 checks passed.

r17b: the same partition from its power grid on, with the flow of commit
1cefa94:

- The header grid has only its M5 straps, and the core grid runs one more M6
  pair across the header (y 44.4 to 45.1 um). The pdn stage now runs
  ``check_power_grid`` on both supplies, which fails on r17's grid (PSM-0069,
  the header's pins unconnected) and passes on r17b's.
- Slew margin at global route 25 to 35%.
- Hold margin of the ECO round 5 to 12 ps.

Lines from r17b's logs and reports::

    global route   Inserted 530 buffers in 317 nets (repair_design)
    global route   worst slack max 14.7   worst slack min 7.4
    detail route   Number of violations = 15660 (round 0), 3240 (round 1), 0 at the end
    eco            before the round: worst slack max -15.5  tns max -93.8  worst slack min 5.2
    eco            setup repair: Resized 26 instances, WNS +5.0 ps; hold repair to +12.0 ps
    eco            ECO: 430 cells added, 453 cells new, resized or moved
    eco route      Number of violations = 16067 (round 0), 0 at the end
    final          worst slack max 1.0   tns max 0.0   worst slack min 9.2
    final          239.5  351.3 latency (SS)
    final          SLVT cells: 3613 of 46499 (7.8%)
    final          Design area 13240 um^2 59% utilization.
    stage times    global_route 1549 s, detail_route 2309 s, eco 2699 s
    own checks     scan shift: PASS (4 chains, 8577 flops, 2241 shift cycles)
    own checks     vt share: PASS (SLVT 7.8% of 46500 cells in rre_part, limit 28%)

r17b's sign-off run (``signoff run signoff/rre_part.toml -j 6 --record``),
excerpt::

    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst _43188_/B 0.3301 ns (at most 0.32), _37752_/B 0.33 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst _43188_/B 0.3253 ns (at most 0.32), _37752_/B 0.3252 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst _43188_/B 0.3254 ns (at most 0.32), _37752_/B 0.3252 ns (at most 0.32)
    PASS  slack        setup/func/SS 0.004364 ns, u_lreq.read_slot_reg[1]/QN to u_banks.g_bank[1].u_ram.wdata_reg[228]/D
                       hold/func/FF 0.009183 ns, u_banks.g_bank[1].u_ram.wdata_reg[42]/QN to u_banks.g_bank[1].u_ram.u_ram/wd_in[42]
    PASS  macros       supply/fakeram7_64x28: 0 faults
    PASS  ir           drop/VDD 0.557 % (at most 0.75), 3.9 mV at clkbuf_1_1_0_clk (46.062, 123.93)
                       drop/VSS 0.50557 % (at most 0.75), 3.54 mV at clkbuf_1_0_0_clk (46.062, 79.38)
    PASS  routing      6 of 6 items passed (0 of 48198 signal nets open, 0 violations)
    PASS  drc          3 of 3 items passed (258 rules)
    PASS  clocks       port_skew/func/SS/clk 0.031209 ns (at most 0.04545)
    PASS  power        total 44.55 mW on the run test=workload, mode func, corner TT
    PASS  gatesim, rtl, equiv, bench, coverage, mutants
    SIGNOFF FAIL rre_part (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The header grid and the core M6 pair took the drop from 1.15% to 0.56%; its
peak is now at a clock buffer in the middle of the partition, not at the
header. Setup and hold pass at every corner. The six slew misses read nearly
the same at SS, TT and FF, so long wires set them; the ECO round mends no
slew, and a wider margin at global route (35%) left six where r17 (25%) left
44.
