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

![rre_part routed and filled (run r22)](doc/images/rre_part_routed.png)

![rre_top routed and filled (run r25), partitions as their abstracts](doc/images/rre_top_routed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

The first full pass (clock trees, routing, GDS and sign-off at both levels) has
reached GDS at both levels. The partition was built again from synthesis in
r22, with a tie cell of its own for each tied output port. Its sign-off run
fails on two checks: slew on two pins after the ECO round's route (343 ps
against 320 ps) and a doubly driven port in the netlist that the tie split
wrote, fixed since for the next build. Setup (+1.6 ps), hold, LVS and the
other 22 checks pass.
The last partition signed off is r19c's (27 checks), which lacks the tie
split. r24 placed and routed the partition again with the mended split (0
violations), but its ECO stage was stopped twice by the kernel's OOM killer
while the top's sign-off ran, so it has no final views or sign-off run yet.
After the detailed route, an ECO round repairs setup, hold and slew on the
extracted wires and routes the partition again, and a threshold swap on the
routed wires then adds setup.

The top's last routed database is r25's: r23's global route on r22's early
partition views, routed in eight rounds, with r22's final partition views
after the route. The route left 16 violations at the north-west corner of the
west descriptor SRAM, where r21's 11 were, and no ECO mends them yet. Its
timing is far from closed: setup misses by 339 ps and hold by 86 ps on its
extracted wires. r25's sign-off run reached the timing, LVS and electrical
checks, but the kernel's OOM killer stopped it at 44 GB after 98 minutes,
when its DRC check had drawn 78 of its 290 windows, so the run has no
verdict. Of the checks that ended, structure,
equivalence, bench, coverage, crossings, grid, placement and power pass, and
slack, electrical, LVS (four shorts at that SRAM corner) and size are open,
each on its pending row. Every gate-level simulation item passes, and the
`gatesim` check failed only on its own pending row, which is now removed.

RTL freeze is declared at commit 5eafe85. The first full sign-off run of the
partition called for two RTL changes, both made. The gather unit read its
pending and status tables at line ids 48 to 63 as X (the `rtl` check's random
runs reach them through the memory response tag), and the RTL's immediate
assertions fired from random start states before the first reset. With those
changes and a bench that judges outputs once the reset has acted, the
partition's `gatesim` and `rtl` checks pass (r15a). Later RTL changes need a
reason from a report, a review or a failing test, given in the commit.

Function figures come from the sign-off runs of r19c on commit 310847c, of
r22 on c5662d0 and of r25 (the top) on 9bbd219, all with the RTL of 5eafe85. Layout figures come from the
runs named in each row: r04 on commit 975216f, r07 on 1025ae6, r11 on f1ea8fc
and 6212843, r12 on 1d56bec, r14 on b733f0e, r15 and r16 on the flow of
4003b3a, r17b on 1cefa94, r18 on adad3d3, r19c on 310847c, r20 on df99da5
(route) and a8ca44e (final stage, as r20b), r21 on 5855f48 (through global
route) and 84d9478 (the same flow with the later commits of main; route
onward), r22 and r23 on 1e2852c to c5662d0, whose later commits change no
stage that they ran, r24 on 124b430 (through the route), and r25 on 07bf5f8
(route) and 9bbd219 (the stages after it, which pass through at the top).
`runs/signoff.csv` holds the figures of r22's sign-off run for `rre_part`,
written by `signoff run --record`. No top run has reached its end to write
figures there.

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 at each level | `signoff --only bench` |
| gate-level bench, `rre_part` | all pass | 24 of 24 items (synthesized and final netlists) | r22 sign-off |
| gate-level bench, `rre_top` | all pass | 24 of 24 items (synthesized and final netlists; r20b: 23 of 24) | r25 sign-off |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r22 sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition; 30 of 30, 19 of 20 at the top | r22 sign-off, `signoff --only mutants` |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +1.6 ps; hold +9.1 ps at FF (-19.9 ps before the ECO round; r19c +8.4 ps) | r22 sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, global route | WNS 0 | -301.2 ps, TNS -430.0 ns; hold -79.2 ps (neither repaired there) | r21 |
| core clock at SS, `rre_top`, routed and extracted | WNS 0 | -338.9 ps, TNS -353.2 ns; hold -85.8 ps (flow's report; r21: -335.0 and -72.6 ps) | r25 |
| flat timing across the hierarchy | WNS 0 | SS setup -441.7 ps, hold -56.2 ps; FF setup -102.3 ps, hold -102.8 ps (r22's partitions) | r25, `make flat-timing` |
| partition clock latency at SS | 200 ps inside a partition | 225 to 345 ps from the port, routed (r19c: 241 to 353 ps) | r22 |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | 546 to 603 ps (57 ps), insertion 603 ps, on the placement estimate (r21); routed and flat, insertion 812 ps, skew 241 ps, partition pins at 367 to 499 ps (r25) | r21, r25 `make clock-hierarchy` |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top -27.4 to +13.5 ps at SS (placement estimate); partition 31.4 ps | r21, r22 sign-off |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 | r22 sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 52,619 with buffers and ties aside (r06: 56,332 in all) | r25 sign-off |
| utilization, own script | 53% | partition 59% routed (r19c), top 40.7% placed (r21) | r19c, r21 |
| top global route overflow (R9) | 0 | 155 after repair_design (148 before it), all beside the west descriptor SRAM; r23: 258 at the same spot; r18: 739 | r21, r23 |
| top detailed route | 0 violations | 16 after eight rounds, at one SRAM corner (r21: 11, r20: 406) | r25 |
| partition global route overflow | 0 | 0 | r22 |
| `signoff run`, `rre_part` | SIGNOFF PASS | FAIL, 25 of 27 checks (`structure`, `electrical`); r19c, without the tie split: SIGNOFF PASS, 27 of 27 | r22 sign-off, r19c sign-off |
| `signoff run`, `rre_top` | SIGNOFF PASS | FAIL (see the open items); neither run finished every check | r20b sign-off, r21 partial |
| static IR drop, `rre_part` | 0.75% | 0.59% on VDD, 0.54% on VSS | r22 sign-off |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r22 |
| partition DRC and LVS | clean | LVS clean; DRC clean on the 51 of 252 windows that the check draws | r22 sign-off |
| slew at SS, `rre_part` | at most 320 ps | 2 pins over, worst 343 ps (r19c: 0 over, worst 291 ps) | r22 sign-off |
| slew at SS, `rre_top` | at most 320 ps | 281 pins over, worst 611 ps | r20b sign-off |
| power, `rre_part` at TT, workload | reported | 44.95 mW | r22 sign-off |
| SLVT share | at most 28% of cells | partition 8.3% routed; flat 9.1% of 243,616 cells (top 12.5%) | r22 own checks, r20b `make vt-share` |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes on the routed partition (8,577 flops) | CI, r22 own checks |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The top is routed, but not clean: r25's eight-round route left 16
  violations at the north-west corner of the west descriptor SRAM (x 290 to
  291 um, y 40 to 54 um), shorts on M2, M4 and M6 and spacing on M2 to M4,
  where r21's 11 were. r25's LVS reads four of those shorts as shorts between
  top nets. No ECO on the routed top clears them yet. Every top global route
  since r18 has put its overflow against that SRAM's pin edge (r23: 143 of
  145 markers), so the next top run should give the pin edge and its corner
  room before routing again.
- The tied partition outputs no longer meet in the top's LVS (r25, with r22's
  partition, which gives each tied port its own tie cell).
- Top timing is far from closed. On r25's extracted wires setup misses by
  339 ps at SS and hold by 86 ps; flat timing reads -441.7 ps of setup at
  SS, on the line data into `u_part3`. In r20b's sign-off run, setup missed by
  437 ps (3,693 endpoints), hold by 230 ps on the ordering queue's scan hops,
  and output hold by up to 56 ps at FF on memory ports that pass straight
  from a partition to the top's pins. The band's long paths and the staging
  SRAM inputs set the setup miss. The top repairs neither setup nor hold after
  its tree on routed wires: setup repair took about four seconds a move, and
  there is no ECO round at the top yet.
- Slew at the top: 281 pins over 320 ps at SS, worst 611 ps, and one pin over
  its capacitance limit (r20b). The top has no slew repair after global route.
- The band's clock: its registers read 546 to 603 ps at SS on the placement
  estimate and up to 738 ps routed (r21), against the 595 ps cap, so the
  tree needs balancing on routed clock wires.
- r20b's `macros` check found the r15a partition's LEF different from its
  layout in the threshold-implant obstructions (12 differences). r21's run,
  with r19c's partition, was lost before that check, so no run has judged a
  later partition's LEF.
- The top's `rtl` check has never finished. Yosys needs about 14 GB to read
  the top's RTL, and the kernel's OOM killer stopped it in r20b and r21 while
  routes ran beside it, so it must run alone.
- r20b's `crossings` check found the 16 scan inputs into the partitions
  unlisted; they are now listed as a functional-mode crossing (commit
  c24a2e6), whose run passes.
- The partition's insertion delay is 225 to 345 ps from its pin at SS
  (r22), over the plan's 200 ps.
- r22's partition misses two sign-off checks. Two pins read over 320 ps of
  slew at SS after the ECO round's route (worst 343 ps), since the round
  mends slew on the wires before that route. And the tie split left
  `mem_req_data[319]` with two drivers in the written netlist, because the
  tie net was named after that port. Commit 124b430 mends the split, but
  the partition has not been built again with it. r24 placed and routed it
  with that mend, a grouped slew split (commit 18f416f) and a threshold pass
  for slew on the routed wires (9bbd219), but its ECO stage was stopped by
  the OOM killer, so no sign-off has judged the three.
- Hold at the top needs a delay cell on most rx inputs and scan hops: 3,730
  delay cells and 829 buffers after the tree (r21).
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
  removed), but those copies are not kept as cases in the repository.
- The scan shift simulation of the whole top (20 chains, 52,990 flops) passed
  once on the stitched netlist and takes about an hour, so CI runs the
  partition's only, and it has not run on a routed top. The stitch ends no
  chain on a synchronizer's first stage, but a flop fed straight from an input
  port of another clock would not be seen.
- The flat checks: flat timing runs on real data (r21, with r19c's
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
through a partition. A whole `make check` took 26 minutes on this machine while a
subset of the top's sign-off ran beside it (from a clean clone of 9bbd219, 23
of 23 steps passed in 1,554 s; later commits change documents only). Other targets:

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
