r15: partition with a wider bank channel, from the fixed RTL
=============================================================

The whole partition flow from synthesis, on the RTL of commit 4320988 (the
gather unit's padded reads and the checks' reset flag), with three changes to
the partition's settings that r11's sign-off run called for:

- ``bank_channel`` 25 to 28 um, since the router's last 224 violations sat in
  the middle of the channel between the bank SRAM columns.
- The M3 global-route adjustment 0.05 to 0.15, since most of those violations
  were M3 and V3 spacing where the global route had planned M3 almost full.
- ``repair_design -slew_margin 25`` at global route, since extracted slews ran
  up to 36% over the estimate (146 pins over 320 ps in r11).

Run a used the useful-skew step as in r11. Run b, from the same tree, let the
step take every gate whose enable slack is under 60 ps at global route
(``gate_skew_margin_ps``), because the extracted enables came out about 55 ps
worse than the global route in both r11 and run a.

Lines from the logs and reports (run a, extracted at SS and FF)::

    synthesis      35,568 cells (4,906 um2 without SRAMs)
    global route   Total  2527246  818624  32.39%  0 / 0 / 0
    global route   worst slack max 5.3   worst slack min 4.5
    detail route   Number of violations = 15421 (round 0), 2507 (round 1), 0 at the end
    final          worst slack max -50.6   tns max -5592.0   worst slack min -3.8
    final          217.0  315.3 latency (SS)
    final          SLVT cells: 3329 of 43069 (7.7%)
    final          Design area 12928 um^2 58% utilization.

==============================  ==================  ==================
figure                          r11                 r15a
==============================  ==================  ==================
global-route overflow           0                   0
router violations at the end    224 (8 rounds)      0 (35 minutes)
setup at SS, extracted          -50.8 ps            -50.6 ps, 314 endpoints
hold at FF, extracted           +0.8 ps             -3.8 ps, 8 endpoints
clock latency at SS             240 to 368 ps       217 to 315 ps
slew over 320 ps (sign-off)     146 pins            0
==============================  ==================  ==================

The channel and the M3 reserve cleared the router's hotspot: run a routed with
no violation left, and its sign-off run passes routing, DRC and LVS. The setup
misses are again the clock-gate enables (``u_lreq.read_slot_reg[0]`` to
``_59005__clone1/ENA``, -50.6 ps), now with long enable wires to the clones
(a 198 ps slew on one buffer's input, 65 ps of wire) that the global route
underestimated.

In run b the skew step put 1,153 buffers ahead of 459 gates at global route,
which met setup (+5.3 ps) with hold at -0.0 ps, and its detailed route also
ended with no violation. A script file changed under the running router, so
the stage failed after routing and its database was lost. It was routed
again; its figures are in the run table.

The abstract's obstruction of run a starts at x 0.241 um instead of at the core
edge (1.08 um), on every layer, since the abstract writer bloats each layer to
the extent of all its shapes and some shape of this layout lies in the core
margin. The top was placed with r11's abstract, so it keeps its wires out of a
1.08 um strip along both edges of each partition (``partition_edge_strip``, in
the detailed route stage).

Sign-off of run a
-----------------

``signoff run signoff/rre_part.toml -D build=<run a's build folder>`` on commit
4003b3a (RTL of 5eafe85), once the stale pending rows were removed::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.050644 ns (at least 0), u_lreq.read_slot_reg[0]/QN to _59005__clone1/ENA; 314 of 19182 endpoints miss, by 5.592 ns in all
            fail hold/func/FF: -0.003795 ns (at least 0), u_issue.read_sector_reg[20]/QN to u_issue.write_sector_2_reg[20]/D; 8 of 19182 endpoints miss, by 0.009696 ns in all
    PASS  rtl          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.1506 % (at most 0.75), 8.05 mV at u_lout.u_header.u_ram (78.42, 45.072)
            fail drop/VSS: 1.1153 % (at most 0.75), 7.81 mV at u_lout.u_header.u_ram (78.42, 44.688)
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN rre_part (not signed off): 25 passed; open: ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures from the same run: 35,211 cells in synthesis (32,726 logic), 8,577
registers, 57.9% utilization, 476,761 um of wire, no router violation, port
skew 26.2 ps at FF, clock slew 39.1 ps, 44.2 mW at TT on the workload (26.3 mW
in the SRAMs), setup +106.6 ps at TT and +144.8 ps at FF. The DRC deck ran on
51 of the die's 252 windows, as the command draws them. The first run of the
same database, with the old pending rows still in place, passed the same
checks and failed only on those rows.

The own checks (``make own-checks``) pass on run a's final database: the scan
shift through all four chains (8,577 flops, 2,241 shift cycles), the SLVT share
(7.7% of 43,070 cells), the four-state reset simulation and the reset tree.

Run b, routed again, came out at -49.5 ps of setup (TNS -2.0 ns) and -25.3 ps
of hold at FF, with latency 216 to 377 ps: the skew chains delayed the gated
registers, so hold got worse while the worst enables did not move. Run a is the
partition handed to the top, and the partition keeps the step's 5 ps margin.

Run c: wider M5 straps
----------------------

Run a's static drop (1.15% at the header SRAM) called for a stronger grid
below M6. Run c is run a from its taps with the partition's M5 straps at
0.216 um instead of 0.12 um (``m5_strap_width``). OpenROAD's own analysis
(``analyze_power_grid -source_type STRAPS``, vectorless, on the placed
databases) gives a worst drop of 25.0 mV (3.57%) for run a and 19.1 mV (2.72%)
for run c. That method is not the sign-off's and reads about three times
higher, so it only ranks the two grids. Global route still had no overflow,
with 5% fewer M5 resources, and met setup (+6.6 ps) with hold at -0.6 ps.

Run c's detailed route was killed by the out-of-memory killer in its second
round (19 GB, with CI and the top's global route running beside it), so it has
no routed database and no sign-off figure. The wider straps are in the flow
since commit de59b68 on the strength of the ranking above.
