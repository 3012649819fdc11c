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

![rre_top routed and filled (run r30b), partitions as their abstracts](doc/images/rre_top_routed.png)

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

The top's last routed database is r30's (`runs/r30_top_grid.rst`), laid
out again from synthesis with r29's partition views, whose LEF is r29b's. Its
detailed route is clean in six rounds and 51 minutes on 12 threads; r25's had
left 16 violations at the west descriptor SRAM's north-west corner, which the
cell-free pin channels of r26 now keep clear. r30b fills the rows under those
channels too (commit 9bf627a), and the top's `lvs`, `routing` and `macros`
checks then pass their items. The new grid (five 2 um M9 straps under each
bump pad, M8 every 3 um, with the sign-off's feed points on every strap under
a pad, written by `scripts/bump_sources.py`) takes the static drop from 6.35% to 2.66% on VDD and
2.71% on VSS, still over the top's 1.75%: each partition's current enters the
grid at the partition's middle, along one M7 strap. Top synthesis now keeps
memory words apart, so every memory flop carries its word and bit, which the
`rtl` check needs to pair registers; `rtl` has not run on r30.

The top's timing is far from closed, and worse than r25's in setup: -481.3
ps at SS on 4,359 endpoints, hold -99.9 ps at FF, and 284 pins over the slew
limit (r30's sign-off checks). The tree is balanced on the placement estimate
(band registers 540 to 590 ps), but on routed wires the band reaches 735 ps
while the partition pins read 351 to 397 ps; the worst setup path has 163 ps
of clock skew between two registers of the scoreboard. The top has no repair
on routed wires yet. Flat timing across the boundary improved from -512.4 to
-106.6 ps of setup. No whole top sign-off run has ended: r30's checks ran as
runs with `--only`, which give no verdict. The top's scan shift simulation
passes on r30b through all 20 chains (53,048 flops). The gate-level bench
fails on r30's synthesized netlist (`rre_top:gatesim`): every item fails from
its second seed with a partition assertion right after reset, while every
item on the final netlist passes, and the synthesis without `memory -nowiden`
passes all 24 on the same final netlist. The word-named memories of 420d2a0
are the cause, and the failure is not read further yet.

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
of r30 and r30b (the top, runs with `--only`) on b6bf836 and 9bf627a,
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
flow equals c9a6a4e's), r29b on b6bf836 (the ECO round onward), r30 on
b6bf836 (its top stages equal c9a6a4e's) and r30b on 9bf627a (fill onward).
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
| gate-level bench, `rre_top` | all pass | 12 of 24: all 12 on the final netlist pass, all 12 on the synthesized netlist fail from their second seed (r25d: 24 of 24) | r30b `--only gatesim` |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r29b sign-off |
| final netlist against the RTL, `rre_top` | equal | `equiv` 6 of 6 (r30b); `rtl` 4 of 6: 1,513 of 3,231 register next states differ through 15,552 unpaired memory flops (r25's netlist; not run on r30, whose memory flops carry word and bit) | r25e sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition; 30 of 30, 19 of 20 at the top | r29b sign-off, `signoff --only mutants` |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +12.6 ps; hold +9.8 ps at FF (-14.1 ps before the ECO round; r29 +9.8 ps, r24 +8.4 ps) | r29b sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, global route | WNS 0 | -356.6 ps, TNS -403.5 ns; hold -85.6 ps (neither repaired there; r26: -292.3 and -153.4 ps) | r30 |
| core clock at SS, `rre_top`, routed and extracted | WNS 0 | -481.3 ps, 4,359 endpoints; hold -99.9 ps at FF, output hold -7.6 ps (r25d: -338.9 and -83.7 ps) | r30 sign-off, `--only slack` |
| flat timing across the hierarchy | WNS 0 | SS setup -481.3 ps (across the boundary -106.6 ps), hold -70.8 ps; FF setup -55.6 ps, hold -112.2 ps (r25d: -512.4, -53.2, -159.4, -97.8 ps) | r30, `make flat-timing` |
| partition clock latency at SS | 200 ps inside a partition | 266.5 ps after the clk pin, flat (r22: 225 to 345 ps from the port) | r30 `make clock-hierarchy` |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | 546 to 603 ps (57 ps), insertion 603 ps, on the placement estimate (r21); routed and flat, insertion 735.5 ps, skew 154.3 ps, partition pins at 351 to 397 ps (r30; r25d: 814 ps, 216 ps, 363 to 495 ps) | r21, r30 `make clock-hierarchy` |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top -27.4 to +13.5 ps at SS (placement estimate); partition 28.5 ps | r21, r29b sign-off |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 | r29b sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 52,743 with buffers and ties aside, 57,045 in all (r25d: 52,619) | r30 sign-off |
| utilization, own script | 53% | partition 59% routed (r19c), top 40.7% placed (r21) | r19c, r21 |
| top global route overflow (R9) | 0 | 60 after the last route (49 at the first), most beside the west descriptor SRAM; r26: 58, r23: 258 | r30, r26, r23 |
| top detailed route | 0 violations | 0 after six rounds (r25: 16 after eight) | r30 |
| partition global route overflow | 0 | 0 | r29 |
| `signoff run`, `rre_part` | SIGNOFF PASS | SIGNOFF PASS, 27 of 27 checks (r29: FAIL on `electrical`, 26 of 27) | r29b sign-off |
| `signoff run`, `rre_top` | SIGNOFF PASS | no verdict: no whole run has ended (r25e cut off in the timing audits; r30 run as `--only` runs) | r25e, r30 |
| static IR drop, `rre_part` | 0.75% | 0.64% on VDD, 0.55% on VSS | r29b sign-off |
| static IR drop, `rre_top` | 1.75% | 2.66% on VDD, 2.71% on VSS (r25f: 6.35% and 6.60%) | r30 sign-off, `--only power,ir` |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r29, r29b |
| partition DRC and LVS | clean | LVS clean; DRC clean on the 51 of 252 windows that the check draws | r29b sign-off |
| top DRC and LVS | clean | LVS: every item passes (r30: 13 n-wells without a tap, mended by the fill of r30b); DRC: M4.W.3 on 976 markers, on 290 of 1,450 windows, every one on an SRAM supply pin inside a partition (`make drc-blackbox-markers`), a `tool:` row; no other judged rule fails | r30b `--only lvs,routing` and `--only drc` |
| slew at SS, `rre_part` | at most 320 ps | 0 pins over, worst 292 ps (r29: 44 over, worst 376 ps) | r29b sign-off |
| slew at SS, `rre_top` | at most 320 ps | 284 pins over, worst 483 ps (r25d: 200, worst 1,041 ps) | r30 sign-off, `--only electrical` |
| power, `rre_part` at TT, workload | reported | 45.02 mW | r29b sign-off |
| power, `rre_top` at TT, workload | reported | 239.76 mW, each partition at 45.02 mW | r30 sign-off, `--only power` |
| SLVT share | at most 28% of cells | partition 9.6% routed; flat 10.3% of 257,732 cells | r29b own checks, r30 `make vt-share` |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes on the routed partition (8,577 flops) and on the routed top (20 chains, 53,048 flops) | CI, r29b and r30b own checks |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The top routes clean (r30: six rounds, no violation) now that cell-free
  channels keep the west descriptor SRAM's pin edge and north-west corner
  clear (commit 55c7fff). Its global route still leaves 60 overflows, most at
  that corner, which the detailed router clears.
- The tied partition outputs no longer meet in the top's LVS (r25, with r22's
  partition, which gives each tied port its own tie cell).
- Top timing is far from closed. r30's sign-off checks read setup -481.3 ps at
  SS on 4,359 endpoints, hold -99.9 ps at FF on the partitions' response
  headers into `u_rsp_merge`, output hold -7.6 ps at FF on memory ports that
  pass straight from a partition, and -129.8 ps of shift-mode hold on
  `scan_in[17]`. The worst setup path, inside the scoreboard, has 163 ps of
  clock skew between its two registers and a scan flop's output at 367 ps of
  slew. The top has no setup repair on global-route or routed wires and no ECO
  round; its bounded setup pass after the tree reached -71.2 ps on the
  placement estimate, and global route read -356.6 ps.
- Slew at the top: 284 pins over 320 ps at SS, worst 483 ps (r30), with the
  design-wide limit before `repair_design` (caf2faa) in place (r25d: 200
  pins, worst 1,041 ps).
- The top's clock: the tree is balanced on the placement estimate (band
  registers 540.6 to 590.5 ps at SS, partition pins 315 to 323 ps), but routed
  and flat the band reaches 735.5 ps and the partition pins 351 to 397 ps
  (r30; skew 154.3 ps against 100, insertion against the 595 ps cap). The
  band's routed clock wires come out far slower than the estimate that the
  tree was built on, and the taps' refit at global route does not follow the
  band's registers. The next top run must balance the tree on routed or
  global-route clock wires.
- The gate-level bench fails on the top's synthesized netlist since 420d2a0
  (`rre_top:gatesim`, r30b): all 12 items fail from their second seed at
  `rre_part_lreq.sv:239` (a beat that is not a line's first reaches `u_part0`
  with no line open) 3 ns in, right after reset. The final netlist, made from
  the same synthesis, passes all 12, and the synthesis without `memory
  -nowiden` passes all 24. Not read further yet.
- The top's `rtl` check failed on r25's netlist, whose memory flops it could
  not pair (`rre_top:rtl`). From commit 420d2a0 the top's synthesis keeps
  memory words apart, so each memory flop is named by its word and bit, for
  533 more cells; r30 is built on it, but `rtl` has not run on r30 (about 2.5
  hours, and it could not share the machine's memory with the route).
- The top's IR drop (`rre_top:ir`): 2.66% on VDD and 2.71% on VSS against
  1.75% with the new grid (r30). In the check's current file each
  partition's current enters its M6 straps at the partition's middle and
  reaches the grid along one M7 strap; an M7 grid denser over each partition's
  middle is the next step, and how the check spreads a hardened block's
  current is to be read first.
- The top's DRC markers over the partitions are a `tool:` row. The check
  takes the partitions' via arrays on their SRAMs' M4 rails for lone shapes,
  which the partition's own runs over the same GDS do not. `make
  drc-blackbox-markers` stands in: it holds every M4.W.3 marker of the top's
  run to an M4 supply pin of an SRAM inside a partition, and fails on any
  other. It covers only the 290 windows that the check draws. Tried again on
  r30b: 976 markers, all on such pins.
- r20b's `crossings` check found the 16 scan inputs into the partitions
  unlisted; they are now listed as a functional-mode crossing (commit
  c24a2e6), whose run passes.
- The partition's insertion delay is 266.5 ps from its pin at SS, flat (r30
  with r29b), over the plan's 200 ps.
- Hold at the top needs a delay cell on most rx inputs and scan hops: 3,734
  delay cells and 644 buffers after the tree (r30).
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
- The slew repair in the partition's ECO round reads the nets it resized again
  (commit b6bf836), but the nets it makes are extracted only after the next
  route. The threshold step then gives the drivers of pins over 310 ps on the
  routed wires a faster threshold, but it cannot split a net. The threshold
  swap assumes that the flavours' GDS cells match their LEF pins, which the
  sign-off's LVS checks.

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
through a partition. A whole `make check` took 11 minutes on this machine,
niced beside a sign-off run (from a clean clone of 9bf627a, 24 of 24 steps
passed in 655 s; later commits change documents and `signoff/pending` only). Other targets:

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
