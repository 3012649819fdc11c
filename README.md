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

![rre_top routed and filled (run r34), partitions as their abstracts](doc/images/rre_top_routed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

The ECO revision `rre_top_eco` (fabric budgets tightened to 455 ps and `tx_*`
moved to the east edge, `doc/plan.rst`, ECO revision) is not built yet: there is
no ECO script and no sign-off configuration for it.

Both levels are laid out to GDS from the current RTL. The partition is signed
off and the top is not.

The partition (r33, built on commit b1e34cf, whose partition flow is the
current one) ends its sign-off run in SIGNOFF PASS with all 27 checks, at
+12.6 ps of setup at SS, +9.8 ps of hold and 45.2 mW (`runs/r33_resets.rst`).
A second whole run of the partition on 33eb067, which the top's `levels`
check reads, ended in SIGNOFF PASS as well, with the same figures.

The top (r34) is r33's layout routed again on the routed partition's
abstract. r33 was laid out from synthesis (through the route on commit f23df36,
RTL of fedb9dd; the ECO round's repair on 33eb067), placed and given its tree
on partition views written from the partition's clock-tree database so that it
could start while the partition routed. r34 takes r33's repaired placement from
its ECO round, moves it into a database read with the routed partition's LEF
(`flow/abstract_swap.tcl`, commit b84c8db), and routes the whole top again from
it, globally and in detail (0 violations after nine rounds). The threshold
swap, fill, final stage and GDS ran on 754f034, after
`flow/patches/r34_supply_rules.tcl` set again the supply connection rules that
the move of b84c8db had lost (the move now keeps them). The final stage reads
-158.6 ps of setup at SS (TNS -180.3 ns) and -52.4 ps of hold.

The top's whole sign-off run on 754f034 (`runs/r34_top_final_abstract.rst`)
ends in SIGNOFF FAIL, with 23 checks passed:

- pass: `lock`, `design`, `bench`, `structure`, `equiv`, `crossings`,
  `coverage`, `mutants`, `gatesim` (24 of 24 items), `rtl`, `placement`,
  `macros` (15 of 15: the database now holds the routed abstract), `grid`,
  `routing`, `lvs`, `corners`, `parasitics`, `power` (241.73 mW), `sdc`,
  `constrained`, `exceptions`, `levels` and `goals`;
- fail: `clocks`, on one item: at FF, 10 of 549 port registers sit over the
  bar from the top's mean arrival (worst `flit_data_reg[39]`, 51.9 ps against
  45.5 ps);
- open: `slack` (setup -158.6 ps at SS in functional mode, 3,230 endpoints;
  hold -25.3 ps at SS, -32.9 ps at TT and -55.1 ps at FF, on the memory credit
  inputs into `u_part1` and `u_part3`), `electrical` (169 pins over 320 ps at
  SS, worst 488.4 ps; 2,572 memory ports with no buffer), `size` (52,701 cells
  against 51,000), `ir` (2.67% and 2.72% against 1.75%) and `drc` (its `tool:`
  row only).

The own checks on the same layout: flat timing and the clock across the
hierarchy fail on the figures below, the SLVT share passes (11.1%), the scan
shift simulation of the final top passes (20 chains, 53,050 flops), and every
one of the 872 DRC markers lies on an SRAM supply pin inside a partition
(`make drc-blackbox-markers`).

What keeps the top from closing:

- Setup in the band. The worst paths run through the band's control and its
  long wires (r34: `u_rel_arb.split_ready_reg` to a clock gate's enable;
  r33: inside `u_dep_sb`), which sizing and threshold swaps on routed wires
  cannot shorten.
- Hold on the memory ports. These ports pass the top with no buffer, so hold
  there rests on the clock alone, and it is worst into the partition whose
  clock pin is latest. The partition taps are balanced at SS by chains of
  BUFx2 cells (15, 11 and 4 ahead of `u_part0` to `u_part2`), and by wire from
  the trunk's BUFx24 drivers ahead of `u_part3`. Cells speed up at FF and wires
  do not, so the taps come apart at FF in another order (r33: within 23 ps at
  SS, over 70 ps at FF). The ECO round sets these chains on the first route's
  extracted arrivals, and r34's route from the repaired placement did not set
  them again: its pins arrive at 380.1 to 425.6 ps at SS (`u_part1` last) and
  260.6 to 306.3 ps at FF (`u_part3` last). Taps balanced at both corners need
  like delay on each branch: the same cells, or the same wire.
- The clock across the hierarchy (r34): 742.8 ps of insertion and 189.0 ps of
  skew at SS against 595 and 100 ps, the partition pins at 380 to 426 ps
  against 300 ps.

The chain heads' hold (r31: -118.2 ps in shift mode on `scan_in[17]`) is
timed in functional mode, where every hold repair reads it, and is no longer the worst hold in shift mode: at FF, timed with that
corner alone on r33's layout (not probed again on r34), `scan_in[17]`'s head reads +12.5 ps and every other head +7.0 ps
or more, except `scan_in[18]`'s (`u_ord_q.stage_link_reg[133]`, behind a clock
gate) at -4.7 ps. The final stage writes shift-mode hold to
`reports/final_shift.txt`, but OpenSTA leaves the registers behind a clock gate
whose test enable is held at 1 untimed there, so that report does not show
`scan_in[18]`'s head; the sign-off times such registers.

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

Figures name their run; `runs/runs.rst` lists every run and the records in
`runs/` give more. The current ones: r33's partition, built on b1e34cf, with
whole sign-off runs on 88c1fd7 and 33eb067; r34's top (r33's repaired
placement, moved on b84c8db and routed again, the threshold swap onward on
754f034), with its whole sign-off run and the own checks (`make flat-timing`,
`clock-hierarchy`, `vt-share`, `scan-shift`, `drc-blackbox-markers`) on
754f034; the bench, coverage and mutant figures from CI on 7a8215b and r34's
sign-off. Older figures come from r12 on 1d56bec, r15a on the flow of 4003b3a,
r19c on 310847c, r21 on 5855f48 (through global route) and 84d9478 (route
onward), r23 on 1e2852c to c5662d0, r29b on b6bf836, r30 on b6bf836, r30c on
9fec37f, r31 (r30's route with the ECO round of b6f7965, taken up from its
repaired placement with 423d20f, and the threshold swap onward and its
sign-off on 6ea11ff), r32 (the partition on 58efd0b, the top on f2d3ed3) and
r33's top (f23df36 through the route, 33eb067 from the ECO round on, sign-off
lanes on 33eb067). `runs/signoff.csv` holds the figures of r33's sign-off run
for `rre_part` and of r34's whole run for `rre_top`, written by `signoff run
--record`.

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 at each level | `signoff --only bench` |
| gate-level bench, `rre_part` | all pass | 24 of 24 items (synthesized and final netlists) | r33 sign-off |
| gate-level bench, `rre_top` | all pass | 24 of 24 items (synthesized and final netlists) | r34 sign-off |
| final netlist against the RTL, `rre_part` | equal | 7 of 7 items (`rtl`), 6 of 6 (`equiv`) | r33 sign-off |
| final netlist against the RTL, `rre_top` | equal | 6 of 6 items (`rtl`), 6 of 6 (`equiv`) | r34 sign-off |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at the partition; 28 of 30, 19 of 20 at the top | r33 sign-off; CI on 7a8215b, `signoff --only mutants` |
| core clock at SS, `rre_part`, routed and extracted | WNS 0 | +12.6 ps; hold +9.8 ps (r32: +8.4 and +10.5 ps) | r33 sign-off |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -0.1 ps, TNS -0.1 ps | r12 |
| core clock at SS, `rre_top`, global route | WNS 0 | -220.7 ps, TNS -192.0 ns; hold -74.6 ps, on the memory ports into `u_part3` (r32: -241.5 ps; r30: -356.6 ps) | r33 |
| core clock at SS, `rre_top`, routed and extracted | WNS 0 | -158.6 ps, 3,230 of 43,201 endpoints, TNS -180.3 ns; met at TT and FF and in shift mode; hold -25.3 ps at SS and -32.9 ps at TT on `mem1_req_credit` into `u_part1`, -55.1 ps at FF on `mem3_req_credit` into `u_part3`, alike in both modes (r33: -172.0 ps, hold -48.8 ps at FF) | r34 sign-off |
| flat timing across the hierarchy | WNS 0 | SS setup -193.0 ps (top -158.6 ps, across the boundary -193.0 ps into `u_part3`), hold -9.6 ps; FF setup +162.7 ps, hold -42.5 ps across the boundary and -36.2 ps in the top (r33: -172.0, -3.2, -47.6 ps) | r34 `make flat-timing` |
| partition clock latency at SS | 200 ps inside a partition | 266.6 ps after the clk pin, flat (205.2 ps at FF) | r34 `make clock-hierarchy` |
| top clock, band registers at SS | within 100 ps, insertion at most 595 ps | routed and flat: insertion 742.8 ps, skew 189.0 ps, partition pins at 380.1 to 425.6 ps (at FF 260.6 to 306.3 ps); r33: 729.4 ps, 157.9 ps, 393.6 to 413.0 ps | r34 `make clock-hierarchy` |
| port registers against their level's mean (R11) | 30 ps (sign-off's bar 45.5 ps) | top `tx_flit_reg[229]` -36.9 ps at SS and `u_rx_dec.credits_out_reg[6]` +52.3 ps at FF, flat; sign-off's `clocks`: `flit_data_reg[39]` 51.9 ps at FF, 10 of 549 over; partition 28.5 ps | r34 `make clock-hierarchy` and sign-off, r29b sign-off |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 35,211 (32,726 with buffers and ties aside) | r33 sign-off |
| cells, `rre_top` synthesized | 34,000 planned, 51,000 bar | 52,701 with buffers and ties aside, 57,003 in all | r34 sign-off |
| utilization, own script | 53% | partition 59% routed (r19c), top 40.7% placed (r21) | r19c, r21 |
| top global route overflow (R9) | 0 | 186 congestion regions in r34's global route from the repaired placement, which its detailed route cleared; r33: 124 after the global route stage and 183 in its ECO round | r34, r33 |
| top detailed route | 0 violations | 0 after r34's route of the whole top from the repaired placement (nine rounds, 54:51) | r34 |
| partition global route overflow | 0 | 0 | r33 |
| `signoff run`, `rre_part` | SIGNOFF PASS | SIGNOFF PASS, 27 of 27 checks (r32 and r29b: PASS) | r33 sign-off |
| `signoff run`, `rre_top` | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed: `clocks` fails (one item), `slack`, `electrical`, `size`, `ir` and `drc` (its `tool:` row) are open (r30c: FAIL, 20 passed) | r34 sign-off |
| static IR drop, `rre_part` | 0.75% | 0.64% on VDD, 0.55% on VSS | r33 sign-off |
| static IR drop, `rre_top` | 1.75% | 2.67% on VDD, 2.72% on VSS, at 241.73 mW (r33: the same) | r34 sign-off |
| partition detailed route | 0 violations | 0, and 0 after the ECO round | r33 |
| partition DRC and LVS | clean | LVS clean; DRC clean on the 51 of 252 windows that the check draws | r33 sign-off |
| top DRC and LVS | clean | LVS: 7 of 7 items; DRC: M4.W.3 markers only, all 872 in the 290 of 1,450 windows that the check draws on an SRAM supply pin inside a partition (`make drc-blackbox-markers`), a `tool:` row; the other judged rules pass | r34 sign-off |
| slew at SS, `rre_part` | at most 320 ps | 0 pins over, worst 292 ps (r32: 296 ps) | r33 sign-off |
| slew at SS, `rre_top` | at most 320 ps | 169 pins over, worst 488.4 ps (74 at TT, 56 at FF), on nets that the ECO round made or split, extracted only after its route (r33: 151, worst 504.5 ps) | r34 sign-off |
| power, `rre_part` at TT, workload | reported | 45.21 mW | r33 sign-off |
| power, `rre_top` at TT, workload | reported | 241.73 mW, each partition at its own run's 45.21 mW | r34 sign-off |
| SLVT share | at most 28% of cells | partition 9.6% routed; top 15.0%; flat 11.1% of 263,159 cells | r34 `make vt-share` |
| scan chains | 20, by location | 4 in the partition, 4 in the top; shift simulation passes on the partition (8,577 flops) and on r34's final top (20 chains, 53,050 flops) | CI, r34 `make scan-shift LEVEL=rre_top` |
| reset outputs known (four-state) | all control outputs | all, `tx_flit` and `tx_hdr` unknown while `tx_valid` is 0 | CI |

Open items, each also in `signoff/pending` where the sign-off checks it:

- Top timing is not closed (`rre_top:slack`, `flat_timing`): setup -158.6 ps
  at SS in the band, hold -55.1 ps at FF on the memory ports into `u_part3`
  and -25.3 ps at SS into `u_part1` (r34). See Status for the causes.
- The clock across the hierarchy (`clock_hierarchy`, `top_clock_tree`,
  `part_clock_insertion`): insertion, skew and the partition pins are over
  their budgets, and the partition taps, balanced at SS by delay chains, come
  out in another order at FF; r34's route from the repaired placement did not
  set them again. The sign-off's `clocks` check fails on r34
  (`rre_top:clocks`): at FF 10 of 549 port registers sit over its 45.5 ps bar
  from the top's mean (worst `flit_data_reg[39]`, 51.9 ps); it passed on r33.
  The flat check's own 30 ps bar (R11) is missed by `tx_flit_reg[229]` at SS
  and `u_rx_dec.credits_out_reg[6]` at FF.
- Slew at the top (`rre_top:electrical`): the ECO round splits nets over
  290 ps on the extracted wires, but the nets that it makes or splits are
  extracted only after its route, and 169 pins end over 320 ps (r34). The memory
  ports have no port buffer (2,572 ports): they run 2 um straight down to the
  partitions' own port buffers, with no top row between.
- The top's synthesized size is over the sign-off bar (`rre_top:size`). The
  excess is the descriptor pool's flop tables, which the plan calls for.
- The top's IR drop (`rre_top:ir`): 2.67% on VDD and 2.72% on VSS against
  1.75% (r34, as r33). The worst nodes are the partitions' supply nodes, where the
  check brings each partition's current into the grid along one M7 strap at
  its middle; an M7 grid denser over each partition's middle is the next step,
  and needs the top laid out again from its grid. A run that finds no
  sign-off run of the partition counts it at its Liberty's power alone and
  reads 1.25% and 1.56%, which is not a pass.
- The top's DRC markers over the partitions are a `tool:` row
  (`rre_top:drc:rule/M4.W.3`). The check takes the partitions' via arrays on
  their SRAMs' M4 rails for lone shapes, which the partition's own runs over
  the same GDS do not. `make drc-blackbox-markers` stands in: it holds every
  M4.W.3 marker of the top's run to an M4 supply pin of an SRAM inside a
  partition, and fails on any other. It covers only the windows that the
  check draws. Tried again on r34 (signoff 1.6d): 872 markers in 290 windows,
  all on such pins.
- Global route at the top leaves overflows (`top_route_overflow`: 186
  congestion regions in r34's route from the repaired placement; r33: 124
  after the global route stage), which the detailed routes clear.
- Hold at the top needs delay cells on most rx inputs and scan hops: 4,750
  hold buffers in r33's ECO round, on top of the repair after the tree.
- The top's whole sign-off run takes 97 minutes at `-j 10` (r34), most of it
  in `clocks` and the timing audits, so CI does not run it.
- r34's route of the repaired placement ran without the ECO round's repair,
  which reads the first route's wires: its setup (-158.6 ps) and slew come
  from r33's repair on r33's wires, and its clock taps were not set again.
- The flow's shift-mode hold report (`reports/final_shift.txt`) leaves the
  registers behind a clock gate whose test enable is held at 1 untimed, as
  OpenSTA does; `scan_in[18]`'s chain head is one (-4.7 ps at FF with the
  functional SDC). The sign-off times them.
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
- The scan shift simulation of the whole top takes about an hour, so CI runs
  the partition's only. The stitch ends no chain on a synchronizer's first
  stage, but a flop fed straight from an input port of another clock would not
  be seen.
- The flat checks' own weak points: port registers are found by a walk
  through wires and gates, the partition's pin arrival includes its port wire,
  and tie cells are exempt from the annotation check because OpenSTA cannot
  stitch a tie net across the hierarchy.
- Early partition views (`make early-views`) let the top start while the
  partition routes, but their clock latency comes from estimated wires, so a
  tree balanced on them is balanced to the unrouted partition.
- The move onto the partition's final LEF goes through DEF, whose nets come
  back with their pins in another order: on r33's tree the placement estimate
  read -76.9 ps of setup at SS after the move against -76.6 ps before it, with
  the early LEF read back as with the routed one
  (`runs/r34_top_final_abstract.rst`).
- The slew repair in the partition's ECO round reads the nets it resized again,
  but the nets it makes are extracted only after the next route. The threshold
  step then gives the drivers of pins over 310 ps on the routed wires a faster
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
through a partition. A whole `make check` took 15 minutes on this machine,
from a clean clone of 708e653: 24 of 24 steps passed in about 890 s. Other targets:

| target | does |
|---|---|
| `make place LEVEL=rre_part` | synthesis, floorplan, scan swap, taps, power grid, placement, scan stitch, repair, reports, picture |
| `make signoff LEVEL=rre_part` | the partition through clock tree, routing, fill, final views and GDS, then the full `signoff run` and the own checks (`make own-checks`) |
| `make signoff LEVEL=rre_top` | the same for the top, whose own checks add flat timing and the clock across the hierarchy |
| `make abstract LEVEL=rre_part` | LEF and one Liberty view a corner of the routed partition, each in its own session |
| `make early-views LEVEL=rre_part` | the same views from the globally routed partition, into `build/rre_part_early`, for a top that starts while the partition routes: `make LEVEL=rre_top PARTITION_DIR=build/rre_part_early -o abstract cts`, then, once the partition's views are written, `make LEVEL=rre_top -o build/rre_top/cts.odb gds` |
| `make place LEVEL=rre_top` | the top, with the partition as a hardened macro (needs the partition's views) |
| `make cts`, `grt`, `route`, `eco`, `vt`, `fill`, `final`, `gds` | one back-end stage each, for either level; at the top, `grt` first moves the design into a database read with the partition's LEF in `PARTITION_DIR` (`flow/abstract_swap.tcl`, `cts_views.odb`), since a database keeps the LEF that it was floorplanned with; `eco` repairs setup, hold and slew on the extracted wires and routes again (at the top it first sets the clock's delay chains again on the extracted arrivals, `flow/clock_balance.tcl`), and `vt` swaps thresholds on the routed wires; `ECO_FROM_PLACED=1 make eco` takes up a round from its repaired placement |
| `make scan-shift LEVEL=...`, `four-state`, `reset-tree` | the own checks; each has a `-cases` target with its failing inputs |
| `make flat-timing`, `clock-hierarchy`, `vt-share` | flat timing and the clock tree across the hierarchy, one STA session a corner, and the SLVT share; each has a `-cases` target |
| `make model` | the Murphi models (needs `rumur`) |
| `make bench`, `make mutants` | the sign-off's bench and mutant checks on the top |

Tools the project needs: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `rumur` for the
models.
Builds go to `build/`, which is not committed.
