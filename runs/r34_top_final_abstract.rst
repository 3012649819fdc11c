r34: the top moved onto the routed partition's abstract, and routed again
=========================================================================

r33's top was placed and given its tree on views written from the partition's
clock-tree database, so that it could start while the partition routed. Its
database kept that LEF through the route: its obstructions on M1 to M6 and on
the threshold layers span 1.08 to 113.13 um across the partition, where the
routed partition's span 0.037 to 114.179 um, and the sign-off's ``macros`` check
read 12 differences in ``lef/rre_part``. Reading the routed LEF into the
database stops on ODB-0229, since the library is already there.

The mend (commit b84c8db)
-------------------------

``flow/abstract_swap.tcl`` writes the design to DEF from a scratch database of
its session and reads it back on the technology, cell and SRAM LEFs and the
partition's LEF in ``PARTITION_DIR``. DEF carries the placement, nets and
wires, the supply grid, rows, tracks, pins and blockages; it has no LOCKED
placement status (such cells come back FIRM) and no don't-touch marks, so the
script keeps those aside and sets them again. At the top the Makefile runs it
as the stage ``abstract_swap`` (``cts.odb`` to ``cts_views.odb``), and
``global_route`` starts from its output, so the top routes on the abstract that
it is signed off with whichever views gave its placement and tree. The
early-view recipe now stops the top at ``cts`` and routes it after the
partition's views are written.

On r33's ``cts.odb``, through the Makefile's rule: 77,956 cells, 74,159 nets and
3,254 ports before and after; every cell's location, orientation, master and
placement status (9,042 LOCKED, set again) and every net's connections, type,
rule and don't-touch mark (2,576 nets) equal; the partition master's 12
obstructions are the routed LEF's. Timed on the placement estimate at SS, one
session each: ``cts.odb`` -76.6 ps of setup (TNS -10,762.2 ps), hold -48.4 ps;
``cts_views.odb`` -76.9 ps (TNS -10,885.4 ps), hold -48.5 ps. The same move with
the early LEF read back gives the same -76.9 ps and -10,885.4 ps, and the two
LEFs' pins are equal, so the 0.3 ps come from the DEF round trip, not the
abstract: a net's pins come back in another order, and the placement estimate
builds its Steiner trees from them.

r34: r33's repaired placement moved and routed again
----------------------------------------------------

r33's ECO round kept its repaired placement (``eco_placed.odb``, before the
round's route). That database was moved onto the routed abstract by the same
script (``SWAP_FROM=eco_placed.odb``), with the same counts before and after
(85,341 cells, 81,544 nets, 3,254 ports), and the stages after the move ran
again on commit b84c8db: the ECO round's route from that placement
(``ECO_FROM_PLACED=1``, which clears every signal wire and routes the whole top
globally and in detail on the moved database), the threshold swap, fill, final
stage and GDS. The flow's scripts for these stages are r33's.

The first pass of the threshold swap stopped on a slew violator driven by a
partition's output pin (``u_part0/lrsp_hdr[30]``, ``u_part3/lreq_credit``),
whose cell name has no threshold suffix; commit e23480d lists such drivers and
leaves them. Its first sign-off run then failed ``grid``: 1,658,682 supply pins
on no net. DEF carries no global connection rules, so after the move the fill
and final stages' ``global_connect`` tied nothing (the move had kept the DEF's
158,516 supply connections; the ECO round's 12,166 later cells and all fill
were untied). Commit 754f034 makes the move set the old database's rules again
and run ``global_connect`` (on r33's ``cts.odb``: 155,912 supply pins tied and
none free, before and after), and ``flow/patches/r34_supply_rules.tcl`` set
the same two rules on r34's routed database, which had been moved before that
mend (0 supply pins free after it). The threshold swap, fill, final stage and
GDS ran again from there on 754f034; that run was stopped, and the first
pass's files are not used.

Route and final stage::

    ECO round from the placement   3,933 s; global route 186 congestion regions;
                                   detailed route 0 violations after 9 rounds (54:51, peak 29.0 GB)
    threshold swap                 1,551 cells; setup -158.6 ps, TNS -180.3 ns at SS
    final stage                    setup -158.6 ps, TNS -180.3 ns; hold -52.4 ps

The ECO round taken up from its placement routes only: its repair and the
clock's delay chains were set on r33's first route, so the setup, slew and
taps here are r33's repair on r34's wires. The reports folder was copied from
r33, so ``eco_timing.txt`` and ``eco_clock.txt`` there are r33's.

Sign-off
--------

``signoff run signoff/rre_top.toml -j 10 -D build=... -D partition_views=...
--record`` on 754f034, beside the own checks, with the partition's whole run
on 33eb067 (same GDS and RTL) in the checkout. 5,836 s. Excerpt::

    PASS  lock, design (14 of 14), bench (16 of 16), structure (7 of 7), equiv (6 of 6),
          crossings (7 of 7), coverage (4 of 4), grid (7 of 7), gatesim (24 of 24),
          mutants (2 of 2), parasitics (3 of 3), corners (11 of 11), power (4 of 4),
          lvs (7 of 7), macros (15 of 15), placement (4 of 4), rtl (6 of 6),
          exceptions (3 of 3), constrained (19 of 19), sdc (21 of 21), routing (6 of 6),
          levels, goals (3 of 3)
    OPEN  size         1 of 2 items passed (52701 cells, at most 51000)
    OPEN  electrical   6 of 13 items passed (169 pins over at SS, worst place18971/A 0.4884 ns;
                       port_buffers 2572)
    OPEN  slack        35 of 42 items passed (setup -0.15856 ns at SS, u_rel_arb.split_ready_reg/QN
                       to _91141__clone1/ENA, 3230 endpoints; hold -0.025257 ns SS, -0.032882 ns TT
                       on mem1_req_credit, -0.05506 ns FF on mem3_req_credit)
    OPEN  drc          3 of 4 items passed (872 M4.W.3 markers, the tool: row)
    OPEN  ir           0 of 2 items passed (2.6706 % VDD, 2.7247 % VSS)
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/FF/clk: 0.051916 ns (at most 0.04545), flit_data_reg[39]/CLK
                 at 0.4655, mean 0.4136; 10 of 549 port registers over
    SIGNOFF FAIL rre_top (not signed off): 23 passed; failed: clocks; open: size, ir, drc,
          slack, electrical

``macros`` passes with the routed abstract in the database, and the
``rre_top:macros:lef/rre_part`` pending row is gone (e8b6e1f). ``clocks``
passed in r33's lanes; here the partition pins come out at 380.1 to 425.6 ps at
SS (r33: 393.6 to 413.0) and 260.6 to 306.3 ps at FF, since the delay chains
were not set again on this route, and ten port registers at FF sit over the
bar.

Own checks on 754f034::

    make flat-timing       FAIL  SS setup -193.0 ps (top -158.6, crossing -193.0 into u_part3),
                                 hold -9.6 ps; FF setup +162.7 ps, hold -42.5 ps (crossing)
    make clock-hierarchy   FAIL  SS insertion 742.8 ps, skew 189.0 ps, pins 380.1 to 425.6 ps;
                                 FF insertion 547.7 ps, skew 140.4 ps, pins 260.6 to 306.3 ps
    make vt-share          PASS  SLVT 11.1% of 263,159 cells (top 15.0%)
    make scan-shift        PASS  20 chains, 53,050 flops, 6,323 shift cycles (3,278 s)
    make drc-blackbox-markers  PASS  872 M4.W.3 markers, all on SRAM supply pins inside the partitions
