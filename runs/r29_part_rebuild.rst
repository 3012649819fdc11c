r29: the partition rebuilt from committed files, and its ECO round again (r29b)
==============================================================================

The machine that held r24's databases was replaced, so the partition was
built again from synthesis with ``make LEVEL=rre_part gds abstract`` on commit
d7eedc0 (4 threads, 8 for routing). Its flow for the partition equals the
flow of the commits that follow up to c9a6a4e: they change the top's grid, the
top's synthesis setting and the sign-off's feed points only. Lines from the
logs::

    global route   worst slack max -112.5 before repair, +23.3 after; worst slack min +9.0
    detail route   17195 / 2967 / 2344 / 152 / 24 / 13 / 12 / 12 / 0 violations, 1,766 s
    eco            slew: 9 nets over 290.0 ps, 1 drivers resized, 8 nets split
    eco            slew: 1 nets over 290.0 ps, 1 drivers resized, 0 nets split (second pass)
    eco            Inserted 452 hold buffers; ECO route violations: 0; 1,648 s
    vt_swap        worst slack max +3.6 before, +9.8 after the swap of 3 cells
    final          worst slack max 9.8, worst slack min 8.3

A build on the same commit in an earlier session (r28, not recorded then)
read the same final slacks, +9.8 and +8.3 ps, so at a fixed thread count the
partition rebuilds alike. r24, built from commit 124b430 with c70edea's later
stages, had read +8.4 and +10.5 ps.

The sign-off run on r29 (``signoff run signoff/rre_part.toml -j 4 --record``)
ended in SIGNOFF FAIL, 26 checks passed, on ``electrical`` alone::

    FAIL  electrical   7 of 13 items passed, 431 s
            fail slew/func/SS: 44 pins over; worst _41884_/B 0.3759 ns (at most 0.32)
            fail slew/func/TT: 31 pins over; worst _41884_/B 0.3699 ns (at most 0.32)
            fail slew/func/FF: 35 pins over; worst _41884_/B 0.3794 ns (at most 0.32)

Every pin over the limit is a load of one net, ``net4847``: 78 AND gates
within 36 um of their driver ``place4849``, a BUFx12f (76 fF). The ECO round's
second slew pass had resized that driver to BUFx12f, the largest buffer, and
did not read it again; the route after the round then made it worse, and the
threshold step's move to the R flavour left it at 376 ps. Commit b6bf836 makes
the slew pass read resized drivers again (up to three rounds) and halve a net
of more than four loads whose driver has no larger size until each group spans
half the loads' extent.

r29b ran the ECO round and the stages after it again from r29's routed
database, on commit b6bf836's flow (``make LEVEL=rre_part -o
build/rre_part/route.odb gds abstract`` in a copy of r29's folder)::

    eco            slew: 1 nets over 290.0 ps, 1 drivers resized, 0 nets split (three rounds)
    eco            slew: net net4847 split for 19, 20, 9, 10 and 20 loads
    eco            Inserted 452 hold buffers; 465 cells added; ECO route violations: 0; 1,653 s
    vt_swap        worst slack max +6.8 before, +12.6 after the swap of 1 cell
    final          worst slack max 12.6, worst slack min 9.8

The partition's LEF from r29b is the same file as r29's, byte for byte, so the
top placed with r29's views (r30) holds the LEF of r29b.

The sign-off run on r29b (``signoff run signoff/rre_part.toml -j 4 -D
build=build/rre_part --record``) ends in SIGNOFF PASS, 27 checks passed;
``runs/signoff.csv`` holds its figures. Excerpt::

    PASS  electrical   13 of 13; slew/func/SS: 0 pins over; worst u_issue.u_enc.data_reg[32]/D 0.2921 ns
    PASS  slack        setup +12.6 ps (func, SS), hold +9.8 ps (func, FF)
    PASS  ir           0.64% (limit 0.75%)
    PASS  power        45.02 mW
    SIGNOFF PASS rre_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
                 goals, faults, record

==============================  ====================  ====================
figure                          r29                   r29b
==============================  ====================  ====================
setup at SS (sign-off)          +9.8 ps               +12.6 ps
hold at FF (sign-off)           +8.3 ps               +9.8 ps
pins over 320 ps at SS          44 (worst 376 ps)     0 (worst 292 ps)
power at TT, workload           45.00 mW              45.02 mW
static IR drop                  0.64%                 0.64%
placed cells                    46,710                46,715
verdict                         FAIL (electrical)     PASS, 27 checks
==============================  ====================  ====================

The routed picture in ``doc/images/rre_part_routed.png`` is r29b's, drawn by
``make LEVEL=rre_part routed-image``. The own checks on r29b (``make
LEVEL=rre_part own-checks``) all pass::

    scan shift: PASS (4 chains, 8577 flops, 2241 shift cycles)
    vt share: PASS (SLVT 9.6% of 46715 cells in rre_part, limit 28%)
    four state: PASS (21 ports known after reset where the interface requires it)
    reset tree: PASS (every load of 4 asynchronously reset bits is a flop's D on the same clock)
