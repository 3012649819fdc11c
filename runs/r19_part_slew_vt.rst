r19: partition ECO round with slew repair, and a threshold swap on the routed wires
===================================================================================

r17b's sign-off failed only on slew: 6 pins over 320 ps at SS on three nets of
96 to 175 um, one of them behind a BUFx16f. r19 reruns the ECO round from
r17b's routed database (``route.odb``, copied) with a slew repair added
(commit 9b0a46c; 11d993e writes the same steps out in order). ``mend_slew``
(``flow/common.tcl``) reads slew on the round's extracted wires against a
290 ps limit; it splits a net whose loads lie more than 60 um from the driver
with a BUFx12f halfway, placed beside any macro under that point, and
otherwise moves the driver up one size in its family and threshold. It runs
before and after the hold repair.

On r17b's final wires the procedure was tried first: the three long nets were
split and three drivers resized, after which no pin read over 320 ps (the new
nets not yet extracted).

Lines from r19's ECO stage (5 threads)::

    before the round   worst slack max -15.5  tns max -93.8  worst slack min 5.2
    setup repair       Resized 26 instances: 5 up, 0 up match, 0 down, 21 VT
    slew               net net11404 split at (105.4, 102.2), loads up to 175.3 um away
    slew               net net4982 split at (49.8, 102.9), loads up to 121.6 um away
    slew               net net5805 split at (70.1, 127.4), loads up to 96.1 um away
    slew               8 nets over 290.0 ps, 5 drivers resized, 3 nets split
    hold repair        Found 435 endpoints with hold violations (RSZ-0064 left some within the margin)
    slew               1 nets over 290.0 ps, 1 drivers resized, 0 nets split
    legalizing         max displacement 3.5 u
    ECO                433 cells added, 461 cells new, resized or moved
    ECO route          Number of violations = 16072 (round 0), 3188 (round 1), 0 at the end
    stage time         3,576 s
    final              worst slack max -0.8  tns max -1.0  worst slack min 7.8

r19's sign-off run (commit 9b0a46c, ``--record``) was stopped once the slack
check had failed, after 17 checks: ``electrical`` passed (13 of 13), and so
did ``lvs``, ``rtl``, ``equiv``, ``routing``, ``power``, ``corners`` and the
rest that had run; ``slack`` failed with setup at -0.78 ps at SS on two
clock-gate enables (``u_lreq.read_slot_reg[0]/QN`` to ``_59031__clone1/ENA``,
1.04 ps in all). The second route had moved these paths by about 6 ps from the
wires that the round repaired on.

A new stage, ``vt`` (``flow/vt_swap.tcl``, between ``eco`` and ``fill``),
extracts the routed wires, lets ``repair_timing -sequence vt_swap`` choose
faster thresholds with an 8 ps setup margin, checks that each swapped cell
keeps its outline and that no cell came or went, and saves the result. The
threshold flavours of every cell in the library have the same pin shapes in
their LEF (424 pairs compared, none differ), so the wires stay valid.

- r19b (commit a00a687): 11 cells swapped, setup +8.4 ps on the stage's
  extraction. Its sign-off run failed ``lvs``: 27 nets open and 12 wires
  missing from the GDS. The swap ran inside an incremental global route
  (``repair_timing`` crashes in ``addDirtyNet`` outside one), and that router
  dropped the detailed wires of every net on a swapped cell: the saved
  database had 78 nets without wires against 51 before. The run was stopped
  after 13 checks (``slack`` passed, ``parasitics`` failed on the open nets).
- r19c (commit 310847c): the stage applies the swaps that ``repair_timing``
  chose to a fresh copy of ``eco.odb``, which no router watches, and fails if
  any net loses its wires. Its log line::

      threshold swap: 11 cells; nets without wires: 51 in the routed database
        before and after, 78 in the session's own copy after the incremental route

  The second count is the bad case that the check stops on.

Lines from r19c's flow::

    vt swap            before the swap: worst slack max -0.8  worst slack min 7.8
    vt swap            after the swap of 11 cells: worst slack max 8.4  worst slack min 7.8
    final              worst slack max 8.4  tns max 0.0  worst slack min 7.8
    final              241.3  352.5 latency (SS)
    final              SLVT cells: 3624 of 46502 (7.8%)
    final              Design area 13241 um^2 59% utilization.

====================================  ==============  ==============  ==============
figure                                r17b            r19             r19c
====================================  ==============  ==============  ==============
slew over 320 ps at SS (sign-off)     6 pins          0               see below
setup at SS, sign-off                 +4.4 ps         -0.78 ps        see below
setup at SS, flow's final             +1.0 ps         -0.8 ps         +8.4 ps
hold at FF, flow's final              +9.2 ps         +7.8 ps         +7.8 ps
ECO round                             4 + 160 cells   3 + 430 cells   same as r19
SLVT share                            7.8%            7.8%            7.8%
====================================  ==============  ==============  ==============

r19c's sign-off run (commit 310847c, ``signoff run --record``, 5 jobs, 1,392 s),
excerpt::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed   slew/func/SS: 0 pins over; worst u_issue.u_enc.data_reg[57]/D 0.2914 ns (at most 0.32)
    PASS  slack        36 of 36 items passed   setup/func/SS: 0.008426 ns, u_lreq.read_slot_reg[0]/QN to _59032__clone1/ENA
                                               hold/func/SS: 0.027035 ns; hold/func/TT: 0.017755 ns
    PASS  ir           2 of 2 items passed     drop/VDD 0.55743 % (at most 0.75); drop/VSS 0.506 %
    PASS  clocks       10 of 10 items passed   port_skew/func/SS/clk 0.03156 ns (at most 0.04545)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed     the deck ran on 51 of the die's 252 windows
    PASS  mutants      2 of 2 items passed     30 of 30 caught; control 20 of 20 caught
    SIGNOFF PASS rre_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its own checks (``make own-checks`` on r19c's final layout)::

    scan shift: PASS (4 chains, 8577 flops, 2241 shift cycles)
    vt share: PASS (SLVT 7.8% of 46503 cells in rre_part, limit 28%)
    four state: PASS (21 ports known after reset where the interface requires it)
    reset tree: PASS (every load of 4 asynchronously reset bits is a flop's D on the same clock)

The DRC check samples 51 of 252 windows (the tool's default draw), so DRC is
clean on those windows; the other windows were not run.

Weak points: the slew repair works in one pass, since the nets it makes have
no extracted wires until the next route, so a split net is judged only by the
sign-off run after it. The threshold swap assumes that the flavours' GDS cells
match their LEF pins, which the sign-off's LVS checks on the GDS.
