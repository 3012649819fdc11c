# Weiser-RRE

Weiser-RRE is the target-side remote request executor of one GPU scale-up link
port. It takes read and write requests as 256-bit flits on a credited link,
keeps them in per-source ordering queues until a dependency scoreboard releases
them, splits them into 128-byte lines hashed over four identical partitions, and
returns line packets as 256-bit flits. Each partition issues 32-byte sector
requests with SEC-DED on a credited 320-bit memory port and gathers the returns
in banked SRAM. An APB block sets credits, hash and ordering mode.

The block is closed in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a hierarchy: the
top `rre_top` with four hardened copies of the partition `rre_part`, 26 SRAMs
(20 `fakeram7_64x256`, 2 `fakeram_256x64`, 4 `fakeram7_64x28`).

![rre_part routed and filled (run r17b)](doc/images/rre_part_routed.png)

![rre_top after detailed placement (run r12)](doc/images/rre_top_placed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

The first full pass (clock trees, routing, GDS and sign-off at both levels) is
under way. The partition is routed with no violation left, repaired once more
on its extracted wires and routed again (the `eco` stage), streamed to GDS
with its views written (r17b). Its full sign-off run fails one check: 6 pins
are over the 320 ps slew limit at SS (worst 330 ps). The other 26 checks pass,
among them setup (+4.4 ps at SS), hold (+9.2 ps at FF), the static drop
(0.56%), DRC, LVS, gatesim and mutants. The top has its placement, a balanced
clock tree and hold repair after it (r12, r14, r16), and its global route
stage now ends (r18, 739 overflows), but its detailed route left 12,165
violations after three rounds and was stopped, so the top is not routed.
Nothing is signed off.

RTL freeze is declared at commit 5eafe85. The first full sign-off run of the
partition called for two RTL changes, both made. The gather unit read its
pending and status tables at line ids 48 to 63 as X (the `rtl` check's random
runs reach them through the memory response tag), and the RTL's immediate
assertions fired from random start states before the first reset. With those
changes and a bench that judges outputs once the reset has acted, the
partition's `gatesim` and `rtl` checks pass (r15a). Later RTL changes need a
reason from a report, a review or a failing test, given in the commit.

Function figures come from the sign-off run of r17b on commit 1cefa94 (RTL of
5eafe85). Layout figures come from the runs named in each row: r04 on commit
975216f, r07 on 1025ae6, r11 on f1ea8fc and 6212843, r12 on 1d56bec, r14 on
b733f0e, r15 and r16 on the flow of 4003b3a, r17b on 1cefa94, r18 on adad3d3.
`runs/signoff.csv` holds the figures of r17b's sign-off run, written by
`signoff run --record`.

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 at each level | `signoff --only bench` |
| gate-level bench, `rre_part` | all pass | 24 of 24 items (synthesized and final netlists) | r17b sign-off |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r17b sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition (r17b sign-off); 30 of 30, 19 of 20 at the top | r17b sign-off, `signoff --only mutants` |
| core clock at SS, `rre_part`, global route | WNS 0, with 40 ps kept for extraction | +14.7 ps, hold +7.4 ps (12 ps kept) | r17b |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +4.4 ps; hold +9.2 ps at FF (-15.5 ps before the ECO round) | r17b sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, after the tree and hold repair | WNS 0 | -156.1 ps, TNS -121.7 ns (setup repair skipped); hold -29.5 ps at the partitions' memory pins | r16c |
| core clock at SS, `rre_top`, global route | WNS 0 | -416.9 ps, TNS -572.6 ns; hold -204.4 ps at FF (neither repaired there) | r18 |
| partition clock latency at SS | 200 ps inside a partition | 240 to 351 ps from the port, routed | r17b |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | 551 to 603 ps (52 ps), insertion 603 ps | r14c |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top -29.9 to +20.0 ps at SS (r14c); partition 31.2 ps (r17b sign-off) | r14c, r17b |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 | r17b sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 56,332 (52,145 without buffers) | r06 |
| utilization, own script | 53% | partition 59% routed (r17b), top 45.1% placed (r12) | r17b, r12 |
| top global route overflow (R9) | 0 | 739 after repair_design at global route (457 before it) | r18 |
| top detailed route | 0 violations | 12,165 after round 2, stopped in round 3 | r18 |
| partition global route overflow | 0 | 0 | r17b |
| `signoff run`, `rre_part` | SIGNOFF PASS | FAIL: 26 passed; electrical failed (slew) | r17b sign-off |
| static IR drop, `rre_part` | 0.75% | 0.56% on VDD, 0.51% on VSS (1.15% at the header SRAM in r15a) | r17b sign-off |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r17b |
| partition DRC and LVS | clean | clean (258 rules) | r17b sign-off |
| slew at SS, `rre_part` | at most 320 ps | 6 pins over, worst 330 ps (`_43188_/B`); 4 at TT and FF | r17b sign-off |
| power, `rre_part` at TT, workload | reported | 44.55 mW (26.3 mW in the SRAMs) | r17b sign-off |
| SLVT share | at most 28% of cells | partition 7.8% routed | r17b own checks |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes, on the routed partition too (8,577 flops) | CI, r17b own checks |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The partition's sign-off fails on slew (`rre_part:electrical`): after the
  ECO round's second route 6 pins read over 320 ps at SS, worst 330 ps on
  `_43188_/B`, and 4 at TT and FF with nearly the same slews, so the wires, not
  the corner, set them. The ECO round mends setup and hold only. r17, with a
  25% slew margin at global route, had 44 such pins; r17b has 35%.
- The partition's routed figures come with an `eco` stage that routes the
  whole partition a second time (45 minutes), since the router kept the old
  wires of the untouched nets beside the new guides when only the changed
  nets were cleared (r15e: 1.1 million violations in its first round).
- The partition's insertion delay is 240 to 351 ps from its pin at SS
  (r17b), over the plan's 200 ps.
- The top is not routed (r18). Its global route stage routes, runs
  `repair_design` (1,317 buffers) and routes everything again, since the
  incremental route after the repair had run 90 minutes without ending
  (r16c); it then has 739 overflows, most on M4 and M6. Its detailed route
  left 60,906, 14,041 and 12,165 violations after rounds 0 to 2, mostly on M2
  to M4, at about 20 minutes a round, and was stopped in round 3. On the
  routed parasitics the top misses setup by 417 ps and hold by 204 ps; it
  repairs neither at global route (setup repair took about four seconds a
  move; `mend_hold` did not end its first round in 35 minutes).
- The top still uses r15a's partition (views, LEF and GDS), whose power grid
  its own was built against. r17b moved the partition's M6 straps, so the top
  takes r17b's partition only from its power grid on.
- The top's tree reaches 603 ps against the 595 ps cap on the placement
  estimate, and the top was balanced against r11's partition view (registers
  259 ps behind the pin), while r15a's view puts them at 233 ps. On the
  global-route parasitics the band's registers read up to 807 ps (r18).
- Hold at the top needs a delay cell on most rx inputs and scan hops: 5,152
  cells after the tree (r16c), leaving -29.5 ps at the partitions' memory
  pins, whose nets take no cell. An input's minimum delay of 0 counts from
  the mean clock, and the capture clock is taken late (derate 1.05).
- The top's synthesized size is over the sign-off bar (`rre_top:size`). The
  excess is the descriptor pool's flop tables, which the plan calls for.
- One mutant survivor, `rtl/rre_ord_q.sv:644` (the staging link written every
  cycle), has no test. By reading it cannot change an output: the link it
  overwrites belongs to a write's last flit, which is never followed, or is
  rewritten by the next flit before the write is released. The sign-off's proof
  left it undecided.
- The bench cannot see a wrong descriptor bank choice, which only adds stall
  cycles. The choice was checked equal to the old one in every cycle of the
  twelve runs by a probe that is not part of the bench.
- The bench's reset checks were shown to fail on three mutated RTL copies (data
  leaking during reset, a data bit tied to reset, the test-mode reset bypass
  removed), but those copies are not kept as cases in the repository. In the
  top's gate-level run a scan shift will scramble the APB side, which the
  shift phase of `reset_core` does not reset yet.
- The scan shift simulation of the whole top (20 chains, 52,990 flops) passed
  once and takes about an hour, so CI runs the partition's only. The stitch
  ends no chain on a synchronizer's first stage, but a flop fed straight from
  an input port of another clock would not be seen.
- The flat checks across the hierarchy (`make flat-timing`, `make
  clock-hierarchy`) have run only on their cases and, as a dry run, on placed
  netlists; they need both levels' final netlists and SPEF. Their own weak
  points: port registers are found by a walk through wires and gates, the
  partition's pin arrival includes its port wire, and tie cells are exempt from
  the annotation check because OpenSTA cannot stitch a tie net across the
  hierarchy.
- No routed figure exists for the top: hold, power, IR, DRC or LVS, and no
  sign-off run of the top was made.

## Building and testing

The test command, which CI runs:

    make check

It runs three lanes side by side: the Python model tests, `signoff run --only
lock,design,bench` on both levels, coverage and the mutant check; the
partition's flow through global placement with its own checks, scan stitching,
the scan shift simulation and every check's failing cases; and the reset-tree
check, the four-state reset simulation, the failing cases of the flat timing,
clock-hierarchy and SLVT checks, the top's synthesis and `signoff run --early`
on both levels. CI places the partition only through global placement
and writes no partition views, so the top's early run there judges no path
through a partition. A whole `make check` took about 14 minutes on this machine
(from a clean clone of 12b11f2, 23 of 23 steps passed in 794 s; later commits
change documents only). Other targets:

| target | does |
|---|---|
| `make place LEVEL=rre_part` | synthesis, floorplan, scan swap, taps, power grid, placement, scan stitch, repair, reports, picture |
| `make signoff LEVEL=rre_part` | the partition through clock tree, routing, fill, final views and GDS, then the full `signoff run` and the own checks (`make own-checks`) |
| `make signoff LEVEL=rre_top` | the same for the top, whose own checks add flat timing and the clock across the hierarchy |
| `make abstract LEVEL=rre_part` | LEF and one Liberty view a corner of the routed partition, each in its own session |
| `make place LEVEL=rre_top` | the top, with the partition as a hardened macro (needs the partition's views) |
| `make cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | one back-end stage each, for either level; `eco` repairs on the extracted wires and routes again (partition only; the top passes its routed database on) |
| `make scan-shift LEVEL=...`, `four-state`, `reset-tree` | the own checks; each has a `-cases` target with its failing inputs |
| `make flat-timing`, `clock-hierarchy`, `vt-share` | flat timing and the clock tree across the hierarchy, one STA session a corner, and the SLVT share; each has a `-cases` target |
| `make model` | the Murphi models (needs `rumur`) |
| `make bench`, `make mutants` | the sign-off's bench and mutant checks on the top |

Tools the project needs: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `rumur` for the
models.
Builds go to `build/`, which is not committed.
