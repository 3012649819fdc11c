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

![rre_part routed and filled (run r29b)](doc/images/rre_part_routed.png)

![rre_top routed and filled (run r25), partitions as their abstracts](doc/images/rre_top_routed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

The first full pass (clock trees, routing, GDS and sign-off at both levels) has
reached GDS at both levels. The partition is signed off: r29b's sign-off run
ends in SIGNOFF PASS with all 27 checks, at +12.6 ps of setup at SS, +9.8 ps
of hold at FF and a worst slew of 292 ps (`runs/r29_part_rebuild.rst`). r29
rebuilt the partition from committed files on a new machine; the same build
in an earlier session read the same final slacks. Its sign-off failed
`electrical` on one net of 78 loads at 376 ps, whose driver the ECO round had
resized to the largest buffer without reading it again. Commit b6bf836 reads
resized drivers again and splits such a net, and r29b ran the ECO round again
from r29's route. The partition is placed with a tie cell of its own for each
tied output port, so no port shares a tie net. After the detailed route, an
ECO round repairs setup, hold and slew on the extracted wires (a net with
spread loads gets a buffer for each group of loads) and routes the partition
again, and a threshold swap on the routed wires then adds setup and mends
slew.

The top's last routed database is r25's: r23's global route on r22's early
partition views, routed in eight rounds. The route left 16 violations at the
north-west corner of the west descriptor SRAM, where r21's 11 were, and no ECO
mends them yet. Its timing is far from closed: setup misses by 339 ps and hold
by 84 ps on its extracted wires. r25e, the top's first whole sign-off run in which every check before the
timing audits ran to its end (r25's layout with r24's partition views), has no
verdict: the machine was shut down four hours in, during the timing audits.
Before that it had failed `ir` and left `size`, `lvs`, `electrical`, `slack`,
`macros`, `rtl` and `drc` open, with 14 checks passed
(`runs/r25e_top_signoff.rst`).
Earlier whole runs were stopped for memory by the `rtl` check, whose plain read
of the RTL took three link and counter tables for memories with a port for
every row (10.3 million gates, over 31 GB). As packed arrays (commit 8bf1a4f)
the read gives 483,000 cells. The check then ran to its end and fails on
15,552 registers that it cannot pair: the flops of the arrays that synthesis
maps as memories leave synthesis without word and bit in their names. The
top's IR drop is 6.4% on VDD and 6.6% on VSS against 1.75% (r25f), since each
bump column has a single 1.6 um M9 strap. The DRC markers over the partitions
lie on the partitions' SRAM supply pins, which the top's check treats unlike
its own SRAMs (a `tool:` row, with an own check standing in). The scan shift
simulation passed on the routed top through all 20 chains.

r26 placed the top again with cell-free channels at the descriptor SRAMs' pin
edges, which cut the global route's overflow from 258 to 58. Commit caf2faa
then adds a bounded setup pass after the tree, a design-wide slew limit that
reaches the partitions' input pins, and a refit of the partition taps' delay
chains at global route. r26b ran those from r26's placement through global
route and read 37 ps worse setup there than r26 (-329.1 against -292.3 ps),
with the band's registers 94 ps later and the partition pins spread over 77
ps again after the last route. Neither is routed in detail. r27 raised the
clock layers' floor to M5, which held the trunk on M6 and kept the partition
pins within 12 ps after the last route, but M6's overflow rose from 30 to 327
and setup read -393.6 ps at global route, so the floor went back to M4.

RTL freeze is declared at commit 5eafe85. The first full sign-off run of the
partition called for two RTL changes, both made. The gather unit read its
pending and status tables at line ids 48 to 63 as X (the `rtl` check's random
runs reach them through the memory response tag), and the RTL's immediate
assertions fired from random start states before the first reset. With those
changes and a bench that judges outputs once the reset has acted, the
partition's `gatesim` and `rtl` checks pass (r15a). Later RTL changes need a
reason from a report, a review or a failing test, given in the commit. One has
been made since: the ordering queue's link tables are packed arrays (commit
8bf1a4f), so that the top's `rtl` check can read the RTL within memory
(`runs/r25e_top_signoff.rst`). The same commit packed the scoreboard's counters,
which cost 2,400 cells in synthesis and went back in 4622663.

Function figures come from the sign-off runs of r19c on commit 310847c, of
r22 on c5662d0, of r24b on ad843bd and of r25 and r25d (the top) on 9bbd219
and 55c7fff, all with the RTL of 5eafe85, of r29b (the partition) on b6bf836,
and of r25e (the top, cut off) on
80ce95a with the RTL of 8bf1a4f and the pending rows of 4e9838c; r25f's IR
figures come from 4e9838c. Layout figures come from the
runs named in each row: r04 on commit 975216f, r07 on 1025ae6, r11 on f1ea8fc
and 6212843, r12 on 1d56bec, r14 on b733f0e, r15 and r16 on the flow of
4003b3a, r17b on 1cefa94, r18 on adad3d3, r19c on 310847c, r20 on df99da5
(route) and a8ca44e (final stage, as r20b), r21 on 5855f48 (through global
route) and 84d9478 (the same flow with the later commits of main; route
onward), r22 and r23 on 1e2852c to c5662d0, whose later commits change no
stage that they ran, r24 on 124b430 (through the route) and c70edea (the ECO
round onward, whose stages equal 9bbd219's), r25 on 07bf5f8 (route) and
9bbd219 (the stages after it, which pass through at the top), r26 on
55c7fff and r26b on caf2faa (its earlier stages on the same flow, with two
comments worded differently), r27 on 80ce95a with the RTL of 4622663 (the
same RTL as f23cf08), through global route, r29 on d7eedc0 (its partition
flow equals c9a6a4e's) and r29b on b6bf836 (the ECO round onward).
`runs/signoff.csv` holds the figures of r29b's sign-off run for `rre_part`,
written by `signoff run --record`. No top run has reached its end to write
figures there (r25e, run with `--record`, was cut off).

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 at each level | `signoff --only bench` |
| gate-level bench, `rre_part` | all pass | 24 of 24 items (synthesized and final netlists) | r29b sign-off |
| gate-level bench, `rre_top` | all pass | 24 of 24 items (synthesized and final netlists; r20b: 23 of 24) | r25d sign-off |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r29b sign-off |
| final netlist against the RTL, `rre_top` | equal | `equiv` 6 of 6; `rtl` 4 of 6: 1,513 of 3,231 register next states differ through 15,552 unpaired memory flops | r25e sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition; 30 of 30, 19 of 20 at the top | r29b sign-off, `signoff --only mutants` |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +12.6 ps; hold +9.8 ps at FF (-14.1 ps before the ECO round; r29 +9.8 ps, r24 +8.4 ps) | r29b sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, global route | WNS 0 | -292.3 ps, TNS -315.4 ns; hold -153.4 ps at FF (neither repaired there; r23: -363.8 and -115.7 ps) | r26 |
| core clock at SS, `rre_top`, routed and extracted | WNS 0 | -338.9 ps, TNS -353.2 ns; hold -83.7 ps at FF, output hold -36.4 ps (r24's partition views) | r25d sign-off |
| flat timing across the hierarchy | WNS 0 | SS setup -512.4 ps, hold -53.2 ps; FF setup -159.4 ps, hold -97.8 ps (r24's partitions; r22's: -441.7, -56.2, -102.3, -102.8 ps) | r25d, `make flat-timing` |
| partition clock latency at SS | 200 ps inside a partition | 225 to 345 ps from the port, routed (r19c: 241 to 353 ps) | r22 |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | 546 to 603 ps (57 ps), insertion 603 ps, on the placement estimate (r21); routed and flat with r24's partition, insertion 814 ps, skew 216 ps, partition pins at 363 to 495 ps (r25d) | r21, r25d `make clock-hierarchy` |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top -27.4 to +13.5 ps at SS (placement estimate); partition 28.5 ps | r21, r29b sign-off |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 | r29b sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 52,619 with buffers and ties aside (r06: 56,332 in all) | r25d sign-off |
| utilization, own script | 53% | partition 59% routed (r19c), top 40.7% placed (r21) | r19c, r21 |
| top global route overflow (R9) | 0 | 58 after repair_design (71 before it) with cell-free channels at the descriptor SRAMs; r23: 258, r21: 155, all beside the west descriptor SRAM | r26, r23, r21 |
| top detailed route | 0 violations | 16 after eight rounds, at one SRAM corner (r21: 11, r20: 406) | r25 |
| partition global route overflow | 0 | 0 | r29 |
| `signoff run`, `rre_part` | SIGNOFF PASS | SIGNOFF PASS, 27 of 27 checks (r29: FAIL on `electrical`, 26 of 27) | r29b sign-off |
| `signoff run`, `rre_top` | SIGNOFF PASS | no verdict: cut off in the timing audits; ir failed, 7 checks open, 14 passed | r25e sign-off |
| static IR drop, `rre_part` | 0.75% | 0.64% on VDD, 0.55% on VSS | r29b sign-off |
| static IR drop, `rre_top` | 1.75% | 6.35% on VDD, 6.60% on VSS (r25e without the VSS column at x = 475 um: 11.73%) | r25f sign-off |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r29, r29b |
| partition DRC and LVS | clean | LVS clean; DRC clean on the 51 of 252 windows that the check draws | r29b sign-off |
| top DRC and LVS | clean | LVS: 4 shorts at the west descriptor SRAM's corner; DRC: M4.W.3 on 1,096 markers, on 290 of 1,450 windows, every one on an SRAM supply pin inside a partition (`make drc-blackbox-markers`) | r25e sign-off |
| slew at SS, `rre_part` | at most 320 ps | 0 pins over, worst 292 ps (r29: 44 over, worst 376 ps) | r29b sign-off |
| slew at SS, `rre_top` | at most 320 ps | 200 pins over, worst 1,041 ps (r20b: 281, worst 611 ps) | r25d sign-off |
| power, `rre_part` at TT, workload | reported | 45.02 mW | r29b sign-off |
| SLVT share | at most 28% of cells | partition 9.6% routed; flat 9.1% of 260,273 cells | r29b own checks, r25 `make vt-share` |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes on the routed partition (8,577 flops) and on the routed top (20 chains, 53,048 flops) | CI, r29b and r25e own checks |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The top is routed, but not clean: r25's eight-round route left 16
  violations at the north-west corner of the west descriptor SRAM (x 290 to
  291 um, y 40 to 54 um), shorts on M2, M4 and M6 and spacing on M2 to M4,
  where r21's 11 were. Its LVS reads four of those shorts as shorts between
  top nets (r25 and r25d). The SRAM's address, enable and clock pins sit at
  the top of that edge, and the ordering queue's cells were placed against
  them. r26 keeps cells out of a 5 um channel along each descriptor SRAM's
  pin edge and over its north edge (commit 55c7fff), which took the global
  route's overflow from 258 to 58; 29 of its 41 markers are still at that
  edge. r26 was not routed in detail.
- The tied partition outputs no longer meet in the top's LVS (r25, with r22's
  partition, which gives each tied port its own tie cell).
- Top timing is far from closed. r25d's sign-off (r25's layout with r24's
  partition views) reads setup -338.9 ps at SS on 3,495 endpoints, hold
  -83.7 ps at FF on the partitions' response data into `u_rsp_merge` and the
  memory credits, output hold -36.4 ps at FF on memory ports that pass
  straight from a partition, and -115.7 ps of shift-mode hold on `scan_in[17]`.
  Over the failing setup paths, wire and repeaters take 368 ps of an average
  path and clock skew 57 ps; the long nets dip into the band, where the SRAMs
  and partitions leave few tracks, and the worst path crosses the band four
  times between the line split and a staging bank. The top had no setup repair
  after its tree and no ECO round on routed wires. Commit caf2faa adds a
  bounded setup pass after the tree, which took the placement estimate from
  -100.2 ps (r26) to -65.5 ps (r26b), but r26b's global route read -329.1
  ps against r26's -292.3 ps. The top still has no ECO round.
- Slew at the top: 200 pins over 320 ps at SS, worst 1,041 ps (r25d). The
  partition's timing view has no `max_transition`, so repair never saw the
  partitions' input pins (336 over 320 ps on r25's wires, up to 2.5 ns on the
  broadcast bus). Commit caf2faa sets a design-wide limit of 320 ps before
  `repair_design`, from the next top run on.
- The top's clock: routed and flat, r25's insertion is 812 ps against the 595
  ps cap and its partition pins 367 to 499 ps against 300 ps. The trunk's two
  eastern segments were routed 231 and 204 um long for 124 um spans, on M4 and
  M5 through the bus corridor, while the tree had balanced the taps on the
  placement estimate. Global route now fits the taps' delay chains again on its
  own estimate (caf2faa), but in r26b the full route that follows moved the
  trunk again and the pins spread from 16 to 77 ps, so the trunk must be held
  straight first. A straight trunk on M6 would take about 140 ps off
  `u_part3`'s pin and is not tried yet.
- r25d's `macros` check finds r24's partition LEF different in 12
  threshold-implant obstructions from r22's, with which r25's top was placed.
  The top must be placed again with the views of the partition that it is
  signed off with.
- The top's `rtl` check fails on the memory flops' names (`rre_top:rtl`). Its
  memory is solved (8bf1a4f), and r25e's run of it ended after about 2.5
  hours. The next top synthesis must name the flops of the arrays that it maps
  as memories by word and bit.
- The top's IR drop (`rre_top:ir`): a group of M9 straps under each bump pad
  and a denser M8 are needed, in the next top run.
- The top's DRC markers over the partitions are a `tool:` row. The check
  takes the partitions' via arrays on their SRAMs' M4 rails for lone shapes,
  which the partition's own runs over the same GDS do not. `make
  drc-blackbox-markers` stands in: it holds every M4.W.3 marker of the top's
  run to an M4 supply pin of an SRAM inside a partition, and fails on any
  other. It covers only the 290 windows that the check draws.
- r20b's `crossings` check found the 16 scan inputs into the partitions
  unlisted; they are now listed as a functional-mode crossing (commit
  c24a2e6), whose run passes.
- The partition's insertion delay is 225 to 345 ps from its pin at SS
  (r22), over the plan's 200 ps.
- Hold at the top needs a delay cell on most rx inputs and scan hops: 3,730
  delay cells and 829 buffers after the tree (r21).
- The top's synthesized size is over the sign-off bar (`rre_top:size`). The
  excess is the descriptor pool's flop tables, which the plan calls for.
- One mutant survivor, `rtl/rre_ord_q.sv:646` (the staging link written every
  cycle), has no test. By reading it cannot change an output: the link it
  overwrites belongs to a write's last flit, which is never followed, or is
  rewritten by the next flit before the write is released. The sign-off's proof
  left it undecided.
- The bench cannot see a wrong descriptor bank choice, which only adds stall
  cycles. The choice was checked equal to the old one in every cycle of the
  twelve runs by a probe that is not part of the bench.
- The bench's reset checks were shown to fail on three mutated RTL copies (data
  leaking during reset, a data bit tied to reset, the test-mode reset bypass
  removed), but those copies are not kept as cases in the repository.
- The scan shift simulation of the whole top takes over an hour, so CI runs
  the partition's only. It passed on r25's routed top (20 chains, 53,048
  flops). The stitch ends no chain on a synchronizer's first stage, but a flop
  fed straight from an input port of another clock would not be seen.
- The flat checks: flat timing runs on real data (r25d, with r24's
  partition) and fails on the top's timing, as above. It lets through the 20
  chains' first SI pins, which the functional SDC leaves untimed, and only
  those. Its own weak points: port registers are found by a walk through
  wires and gates, the partition's pin arrival includes its port wire, and tie
  cells are exempt from the annotation check because OpenSTA cannot stitch a
  tie net across the hierarchy.
- Early partition views (`make early-views`) let the top start while the
  partition routes, but their clock latency comes from estimated wires. r22's
  read 213 ps against 246 ps in its routed view, so a top tree built on them
  puts the partition pins about 33 ps later than the final views need.
- The slew repair in the partition's ECO round works in one pass, since the
  nets it makes are extracted only after the next route. The threshold step
  then gives the drivers of pins over 310 ps on the routed wires a faster
  threshold, but it cannot split a net. The threshold swap assumes that the
  flavours' GDS cells match their LEF pins, which the sign-off's LVS checks.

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
through a partition. A whole `make check` took 26 minutes on this machine while
the top's sign-off ran beside it (from a clean clone of caf2faa, 23 of 23 steps
passed in 1,549 s; later commits change documents only). Other targets:

| target | does |
|---|---|
| `make place LEVEL=rre_part` | synthesis, floorplan, scan swap, taps, power grid, placement, scan stitch, repair, reports, picture |
| `make signoff LEVEL=rre_part` | the partition through clock tree, routing, fill, final views and GDS, then the full `signoff run` and the own checks (`make own-checks`) |
| `make signoff LEVEL=rre_top` | the same for the top, whose own checks add flat timing and the clock across the hierarchy |
| `make abstract LEVEL=rre_part` | LEF and one Liberty view a corner of the routed partition, each in its own session |
| `make early-views LEVEL=rre_part` | the same views from the globally routed partition, into `build/rre_part_early`, for a top that starts while the partition routes (`make LEVEL=rre_top PARTITION_DIR=build/rre_part_early -o abstract grt`) |
| `make place LEVEL=rre_top` | the top, with the partition as a hardened macro (needs the partition's views) |
| `make cts`, `grt`, `route`, `eco`, `vt`, `fill`, `final`, `gds` | one back-end stage each, for either level; `eco` repairs setup, hold and slew on the extracted wires and routes again, and `vt` swaps thresholds on the routed wires (partition only; the top passes its routed database on) |
| `make scan-shift LEVEL=...`, `four-state`, `reset-tree` | the own checks; each has a `-cases` target with its failing inputs |
| `make flat-timing`, `clock-hierarchy`, `vt-share` | flat timing and the clock tree across the hierarchy, one STA session a corner, and the SLVT share; each has a `-cases` target |
| `make model` | the Murphi models (needs `rumur`) |
| `make bench`, `make mutants` | the sign-off's bench and mutant checks on the top |

Tools the project needs: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `rumur` for the
models.
Builds go to `build/`, which is not committed.
