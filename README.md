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

![rre_part routed and filled (run r33)](doc/images/rre_part_routed.png)

![rre_top routed and filled (run r31), partitions as their abstracts](doc/images/rre_top_routed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

The ECO revision `rre_top_eco` (fabric budgets tightened to 455 ps and `tx_*`
moved to the east edge, `doc/plan.rst`, ECO revision) is not built yet: there is
no ECO script and no sign-off configuration for it.

The first full pass (clock trees, routing, GDS and sign-off at both levels) has
reached GDS at both levels. The partition is signed off: r33, built from
committed files on a new machine (commit b1e34cf, whose partition flow equals
r32's), ends its sign-off run in SIGNOFF PASS with all 27 checks, at +12.6 ps
of setup at SS, +9.8 ps of hold and 45.2 mW (`runs/r33_resets.rst`). The
partition is placed with a tie cell of its own for each tied output port, so no
port shares a tie net. After the detailed route, an ECO round repairs setup,
hold and slew on the extracted wires (a net with spread loads gets a buffer for
each group of loads, and a resized driver is read again) and routes the
partition again, and a threshold swap on the routed wires then adds setup and
mends slew.

r33 built the top again from synthesis with the reset mends (commit f23df36,
RTL of fedb9dd; `runs/r33_resets.rst`). It was placed on views written from
the new partition's clock-tree database, so that it could start while the
partition routed, and read the routed partition's views from the route onward.
The functional SDC now times hold at the chain heads, so every hold repair
reaches them, and the ECO round's closing incremental global route allows
congestion as the level's full routes do (r32's round stopped there on
GRT-0232; r33's passed it). Setup at SS read -220.7 ps at the end of the global
route stage (r32: -241.5 ps), the route had 0 violations, and the ECO round's
repair on the route's extracted wires reached -156.6 ps of setup and -72.0 ps
of hold, on a memory port into `u_part3` (r32: -173.7 and -53.0 ps), with 4,750
hold buffers. The round's detailed route had not ended when this revision
landed, so r33's top has no final stage, GDS or sign-off run yet; its
databases are rebuilt by `make signoff LEVEL=rre_top`. The top's scan shift
simulation passes on r33's stitched top through all 20 chains (53,050 flops).
The top's last routed database with a GDS is r31's (`runs/r31_top_eco.rst`),
from before the reset mends: r30's
route (`runs/r30_top_grid.rst`, laid out from synthesis with r29's partition
views, whose LEF is r29b's) taken through the top's first ECO round on
extracted wires and a threshold swap, then filled and streamed. The round
first sets every delay chain ahead of a band leaf or a partition tap again
on the extracted arrivals (`flow/clock_balance.tcl`): r30's tree was balanced
on the placement estimate, and on routed wires its upper levels came out 63
to 116 ps later and unevenly. It then sizes the worst paths, mends slew,
repairs hold with 5,121 buffers and routes the whole top again (0
violations). The fill of r30b (commit 9bf627a) is in it. The new grid (five 2
um M9 straps under each bump pad, M8 every 3 um, with the sign-off's feed
points on every strap under a pad, written by `scripts/bump_sources.py`)
took the static drop from 6.35% to 2.66% on VDD and 2.71% on VSS (r30), still
over the top's 1.75%: the check takes each partition's current at one node in
the partition's middle, from where it reaches the grid along one M7 strap.
Top synthesis keeps memory words apart, so every memory flop carries its word
and bit, and the top's `rtl` check now pairs every register and passes
(r30c).

The top's timing is not closed. On r31's layout, after its ECO round, setup
read -283.7 ps at SS, hold -57.5 ps and shift-mode hold -118.2 ps at a chain
head, which no repair stage then reached; the clock across the hierarchy had
126.9 ps of skew and 707.8 ps of insertion, with the partition pins at 377 to
394 ps. r33's repair reaches -156.6 ps before its route (above). What limits
setup is the band's long data wires (`u_rsp_merge`, `u_dep_sb`,
`u_line_split`), which sizing on routed wires cannot shorten, and the hold that
remains is on the partitions' memory ports, which pass through the top with no
buffer. The first whole top sign-off run to reach its end, r30c on r30's
layout, ended in SIGNOFF FAIL with 20 checks passed. The run on r31 was
stopped after 2 hours 11 minutes, with 20 checks ended: `lvs` and `rtl` pass
there, `slack`, `electrical`, `drc`, `size` and `gatesim` stay open, and
`ir`, `macros`, `routing`, `clocks` and the SDC audits had not ended, so r31
has no verdict. On r31 the gate-level bench failed on the top's synthesized
netlist (`rre_top:gatesim:synth/*`) from its second seed, at a partition
assertion 3 ns in, before the real reset had reached the partitions. The bench
now holds the design's assertions off through the first 20 ns of power-on
reset (commit 0b5a8c0), which makes the partition's gate-level runs pass, but
no top gate-level run has used it yet.

RTL freeze is declared at commit 5eafe85. The first full sign-off run of the
partition called for two RTL changes, both made. The gather unit read its
pending and status tables at line ids 48 to 63 as X (the `rtl` check's random
runs reach them through the memory response tag), and the RTL's immediate
assertions fired from random start states before the first reset. With those
changes and a bench that judges outputs once the reset has acted, the
partition's `gatesim` and `rtl` checks pass (r15a). Later RTL changes need a
reason from a report, a review or a failing test, given in the commit. Two have
been made since. The ordering queue's link tables are packed arrays (commit
8bf1a4f), so that the top's `rtl` check can read the RTL within memory
(`runs/r25e_top_signoff.rst`); the same commit packed the scoreboard's counters,
which cost 2,400 cells in synthesis and went back in 4622663. The top's resets
were mended (commit fedb9dd, review rows R18, R35 and R36): the reset
synchronizer releases through a third plain stage, so a pulse of any width
holds the top in reset for three cycles, `apb_pready` and `apb_pslverr` are
gated by the synchronized APB reset, and `STATUS[0]` reads 1 in every served
read. The partition's RTL is unchanged.

Function figures come from the sign-off runs of r19c on commit 310847c, of
r22 on c5662d0, of r24b on ad843bd and of r25 and r25d (the top) on 9bbd219
and 55c7fff, all with the RTL of 5eafe85, of r33 (the partition) on 88c1fd7, of r32 (the partition) on f2d3ed3,
of r29b (the partition) on b6bf836,
of r30 and r30b (the top, runs with `--only`) on b6bf836 and 9bf627a,
of r30c (the top's whole run on r30's layout) on 9fec37f, of r31's sign-off
run on 6ea11ff (stopped before its end, so without a verdict), and of r25e (the top, cut off) on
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
flow equals c9a6a4e's), r29b on b6bf836 (the ECO round onward), r32's
partition on 58efd0b and r32's top on f2d3ed3, r33's partition on b1e34cf and
r33's top on f23df36, r30 on
b6bf836 (its top stages equal c9a6a4e's), r30b on 9bf627a (fill onward) and
r31 on r30's route with the ECO round of b6f7965, taken up from its repaired
placement with 423d20f, and the threshold swap onward of 6ea11ff.
`runs/signoff.csv` holds the figures of r33's sign-off run for `rre_part`
and of r30c's whole run for `rre_top`, written by `signoff run --record`.

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 at each level | `signoff --only bench` |
| gate-level bench, `rre_part` | all pass | 24 of 24 items (synthesized and final netlists) | r33 sign-off |
| gate-level bench, `rre_top` | all pass | 12 of 24 on r31: all 12 on the final netlist pass, all 12 on the synthesized netlist fail from their second seed, before the real reset reaches the partitions (r25d: 24 of 24); not run on r33 | r31 sign-off |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r33 sign-off |
| final netlist against the RTL, `rre_top` | equal | `equiv` 6 of 6 (r31); `rtl` every item, with the memory flops named by word and bit (r30c; r25e: 15,552 unpaired memory flops) | r30c and r31 sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition; 28 of 30, 19 of 20 at the top | r33 sign-off; CI on 7a8215b, `signoff --only mutants` |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +12.6 ps; hold +9.8 ps (r32: +8.4 and +10.5 ps) | r33 sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, global route | WNS 0 | -220.7 ps, TNS -192.0 ns; hold -74.6 ps, on the memory ports into `u_part3` (r32: -241.5 ps; r30: -356.6 ps) | r33 |
| core clock at SS, `rre_top`, routed and extracted | WNS 0 | r33, the ECO round's repair on the route's wires: -156.6 ps, TNS -171.4 ns, hold -72.0 ps on `u_part3/mem_req_credit`; r31 at sign-off: -283.7 ps, 4,077 endpoints, hold -6.0 ps at SS and -54.1 ps at FF on a memory port into `u_part3`, shift-mode hold -118.2 ps | r33 ECO log, r31 sign-off |
| flat timing across the hierarchy | WNS 0 | SS setup -283.7 ps (across the boundary -139.3 ps), hold -6.0 ps; FF setup -17.4 ps, hold -55.8 ps (r30: -481.3, -70.8, -55.6, -112.2 ps) | r31, `make flat-timing` |
| partition clock latency at SS | 200 ps inside a partition | 266.5 ps after the clk pin, flat (r22: 225 to 345 ps from the port) | r31 `make clock-hierarchy` |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | 546 to 603 ps (57 ps), insertion 603 ps, on the placement estimate (r21); routed and flat, insertion 707.8 ps, skew 126.9 ps, partition pins at 377 to 394 ps (r31, after the delay chains were set again on extracted wires; r30: 735.5 ps, 154.3 ps, 351 to 397 ps) | r21, r31 `make clock-hierarchy` |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top `flit_data_reg[5]` +38.1 ps at SS, flat (r30: +66.6 ps); partition 28.5 ps | r31 `make clock-hierarchy`, r29b sign-off |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 (32,726 with buffers and ties aside) | r33 sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 52,743 with buffers and ties aside, 57,045 in all (r30); 57,013 in all on r33's RTL, not yet counted by the sign-off | r30 sign-off, r33 synthesis log |
| utilization, own script | 53% | partition 59% routed (r19c), top 40.7% placed (r21) | r19c, r21 |
| top global route overflow (R9) | 0 | 124 after the global route stage (M6 61, M4 29, M2 21), which the detailed route cleared; r30: 60, r23: 258 | r33, r30, r23 |
| top detailed route | 0 violations | 0 (r33's route, 3,354 s); 0 after r31's ECO round's route, in seven rounds | r33, r31 |
| partition global route overflow | 0 | 0 | r33 |
| `signoff run`, `rre_part` | SIGNOFF PASS | SIGNOFF PASS, 27 of 27 checks (r32 and r29b: PASS) | r33 sign-off |
| `signoff run`, `rre_top` | SIGNOFF PASS | SIGNOFF FAIL on r30's layout, 20 checks passed; failed `rtl` (its pending row only), `lvs` (r30's wells, which r30b's fill mends) and `clocks` | r30c sign-off |
| static IR drop, `rre_part` | 0.75% | 0.64% on VDD, 0.55% on VSS | r33 sign-off |
| static IR drop, `rre_top` | 1.75% | 2.66% on VDD, 2.71% on VSS (r25f: 6.35% and 6.60%) | r30 sign-off, `--only power,ir` |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r33 |
| partition DRC and LVS | clean | LVS clean; DRC clean on the 51 of 252 windows that the check draws | r33 sign-off |
| top DRC and LVS | clean | LVS: every item passes (r31 and r30b; r30: 13 n-wells without a tap); DRC: M4.W.3 markers, every one on an SRAM supply pin inside a partition (`make drc-blackbox-markers`; 976 on r30b), a `tool:` row; no other judged rule fails | r31 and r30b sign-off |
| slew at SS, `rre_part` | at most 320 ps | 0 pins over, worst 292 ps (r32: 296 ps) | r33 sign-off |
| slew at SS, `rre_top` | at most 320 ps | 181 pins over, worst 497 ps (r30: 284, worst 483 ps) | r31 sign-off |
| power, `rre_part` at TT, workload | reported | 45.21 mW | r33 sign-off |
| power, `rre_top` at TT, workload | reported | 239.76 mW, each partition at 45.02 mW | r30 sign-off, `--only power` |
| SLVT share | at most 28% of cells | partition 9.6% routed; flat 10.5% of 262,926 cells | r29b own checks, r31 `make vt-share` |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes on the partition (8,577 flops) and on r33's stitched top (20 chains, 53,050 flops) | CI, r33 `make scan-shift LEVEL=rre_top` |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The top routes clean (r33: 0 violations; r31's ECO round: seven rounds).
  Its global route still leaves overflows (124 in r33, mostly on M6), which
  the detailed router clears.
- The tied partition outputs no longer meet in the top's LVS (r25, with r22's
  partition, which gives each tied port its own tie cell).
- Top timing is not closed. r33's ECO repair reaches -156.6 ps of setup at SS
  and -72.0 ps of hold on the route's wires, before the round's route; r31's
  final stage read -283.7 and -57.5 ps. The worst paths run inside the band
  (`u_rsp_merge`, `u_dep_sb`, `u_line_split`) over long wires. The hold that
  remains is on the partitions' memory ports, which pass through the top with
  no buffer. The chain heads' hold (-118.2 ps in shift mode on r31) is now
  timed in functional mode, where every repair stage reads it, and the final
  stage reports shift-mode hold (`reports/final_shift.txt`); r33 has not
  reached that stage, so the mend is not yet measured at sign-off.
- Slew at the top: see the table (r31); the ECO round splits nets over 290 ps
  on the extracted wires, but the nets that it makes are extracted only after
  the next route.
- The top's clock: r30's tree was balanced on the placement estimate, and
  its routed upper levels came out 63 to 116 ps later. r31's ECO round sets
  the delay chains again on the extracted arrivals, which took the skew
  across the hierarchy from 154.3 to 126.9 ps and the insertion from 735.5 to
  707.8 ps (`make clock-hierarchy`, slow corner), still over the 100 ps and
  595 ps bars; the partition pins sit at 377 to 394 ps against a 300 ps
  budget. The APB registers' clock gate is an ICGx1 driving 20 flops, whose
  clock pins see 125.6 ps of slew at TT against 60 ps (`rre_top:clocks`): the
  top's group sizing covers the core clock only.
- The gate-level bench failed on r31's synthesized top netlist
  (`rre_top:gatesim:synth/*`): every item from its second seed, at
  `rre_part_lreq.sv:239` 3 ns in, before the real reset had reached the
  partitions. The bench now holds the design's assertions off through the
  first 20 ns of power-on reset (commit 0b5a8c0); the partition's gate-level
  runs pass with it, and the top's have not run since.
- The top's IR drop (`rre_top:ir`): 2.66% on VDD and 2.71% on VSS against
  1.75% with the new grid (r30). The check's voltage file holds one node for
  each partition, at its middle (`u_part0` at 62.145, 183.4 um), and its
  current file shows the partition's 64 mA entering the grid along the M7
  strap there. An M7 grid denser over each partition's middle column is the
  next step; it needs the top laid out again from its grid.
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
  delay cells and 644 buffers after the tree (r30), and 5,121 hold buffers in
  r31's ECO round.
- The top's synthesized size is over the sign-off bar (`rre_top:size`). The
  excess is the descriptor pool's flop tables, which the plan calls for.
- Three mutant survivors at the top have no test. `rtl/rre_ord_q.sv:646` (the
  staging link written every cycle) cannot change an output by reading: the
  link it overwrites belongs to a write's last flit, which is never followed,
  or is rewritten by the next flit before the write is released. In
  `rtl/rre_apb_regs.sv`, survivor 1 (`slverr` stuck at 0 in `slverr &&
  !apb_penable`) and survivor 29 (`ready` stuck at 0 as a branch condition, in
  the logic of `apb_prdata`) change an output only for a master that keeps
  `apb_penable` low after a setup cycle or changes `apb_paddr` within an
  access, which APB does not allow, so no test from the interface reaches
  them. The sign-off's proof left all three undecided (CI on 7a8215b).
- The bench cannot see a wrong descriptor bank choice, which only adds stall
  cycles. The choice was checked equal to the old one in every cycle of the
  twelve runs by a probe that is not part of the bench.
- The bench's reset checks were shown to fail on three mutated RTL copies (data
  leaking during reset, a data bit tied to reset, the test-mode reset bypass
  removed), but those copies are not kept as cases in the repository.
- The scan shift simulation of the whole top takes over an hour, so CI runs
  the partition's only. It passes on r33's stitched top (20 chains, 53,050
  flops). The stitch ends no chain on a synchronizer's first stage, but a flop
  fed straight from an input port of another clock would not be seen.
- The flat checks: flat timing runs on real data (r25d, with r24's
  partition) and fails on the top's timing, as above. It would let through a
  chain's first SI pin fed only by scan inputs if it were untimed, and only
  those; the functional SDC now times their hold. Its own weak points: port registers are found by a walk through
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
through a partition. A whole `make check` took 15 minutes on this machine,
from a clean clone of 7a8215b: 24 of 24 steps passed in 915 s (later commits
change documents, `runs/`, `signoff/pending`, a comment in
`scripts/flat_timing.tcl` and the partition's view rule in the Makefile). Other targets:

| target | does |
|---|---|
| `make place LEVEL=rre_part` | synthesis, floorplan, scan swap, taps, power grid, placement, scan stitch, repair, reports, picture |
| `make signoff LEVEL=rre_part` | the partition through clock tree, routing, fill, final views and GDS, then the full `signoff run` and the own checks (`make own-checks`) |
| `make signoff LEVEL=rre_top` | the same for the top, whose own checks add flat timing and the clock across the hierarchy |
| `make abstract LEVEL=rre_part` | LEF and one Liberty view a corner of the routed partition, each in its own session |
| `make early-views LEVEL=rre_part` | the same views from the globally routed partition, into `build/rre_part_early`, for a top that starts while the partition routes (`make LEVEL=rre_top PARTITION_DIR=build/rre_part_early -o abstract grt`) |
| `make place LEVEL=rre_top` | the top, with the partition as a hardened macro (needs the partition's views) |
| `make cts`, `grt`, `route`, `eco`, `vt`, `fill`, `final`, `gds` | one back-end stage each, for either level; `eco` repairs setup, hold and slew on the extracted wires and routes again (at the top it first sets the clock's delay chains again on the extracted arrivals, `flow/clock_balance.tcl`), and `vt` swaps thresholds on the routed wires; `ECO_FROM_PLACED=1 make eco` takes up a round from its repaired placement |
| `make scan-shift LEVEL=...`, `four-state`, `reset-tree` | the own checks; each has a `-cases` target with its failing inputs |
| `make flat-timing`, `clock-hierarchy`, `vt-share` | flat timing and the clock tree across the hierarchy, one STA session a corner, and the SLVT share; each has a `-cases` target |
| `make model` | the Murphi models (needs `rumur`) |
| `make bench`, `make mutants` | the sign-off's bench and mutant checks on the top |

Tools the project needs: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `rumur` for the
models.
Builds go to `build/`, which is not committed.
