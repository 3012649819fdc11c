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
