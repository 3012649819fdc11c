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

![rre_part after detailed placement (run r02)](doc/images/rre_part_placed.png)

The specification is `doc/plan.rst` (block plan, floorplan and clocking) and
`doc/interface.rst` (ports and registers, the document to verify from). The
review table is `doc/design_review.rst`, and `runs/` holds the run table and
the records of runs that decided something.

## Status

This is the trial netlist: full RTL, bench, models, constraints and both levels
through placement. Clock trees, routing, GDS and a full sign-off run are the
next milestone. Nothing is signed off yet. Bench and mutant figures come from
commit 4022218. Placement figures come from the runs named in each row, on the
RTL of commit bc2ec93 (unchanged since) with the flow of commit 289c4d6.

| target | limit | measured | run |
|---|---|---|---|
| read line rate, sustained | at most 4.0 cycles a line | 4.00 | bench `+test=workload` |
| relaxed read, rx to memory port | at most 9 cycles | 8 | bench `+test=latency` |
| last sector to first response flit | at most 11 cycles | 9 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 | PASS | `signoff --only mutants` |
| core clock at SS, placed, `rre_part` | WNS no worse than -45 ps | -5.1 ps (TNS -18.7 ps) | r02 |
| core clock at SS, placed, `rre_top` | WNS no worse than -45 ps | -1,134 ps, detailed placement failed | r03 |
| cells, `rre_part` synthesized | 24,000 planned, 72,000 bar | 33,542 | r01 |
| cells, `rre_top` synthesized | 17,000 planned, 51,000 bar | 56,144 (about 51,800 without buffers) | r01 |
| utilization, `rre_part` | 53% | 53.8% (own script) | r02 |
| top global route overflow (R9) | 0 | 248,090 on an illegal placement | r03 |

Open items, each also in `signoff/pending` where the sign-off checks it:

- The top is not closed at placement: -1,134 ps after repair, with the band's
  logic spread over the whole die, and detailed placement failed (r03). The
  next run fences the request path and the merge and blocks the partition
  footprints.
- The top's synthesized size is just over the sign-off bar (`rre_top:size`).
  The excess is the descriptor pool's flop tables, which the plan calls for.
- The partition's global route overflows 639 times at placement (r02). Its setup
  is within the trial netlist's 45 ps.
- The top's global route overflows 248,090 times on that placement (R9), most
  on M2 to M4 in the band.
- Two mutant survivors (rtl/rre_dep_sb.sv:151 and rtl/rre_ord_q.sv:585) have no
  test. Reading the netlist, neither can change an output: the first guards a
  counter write that another unit always takes, the second rewrites a staging
  link that is rewritten before use. The sign-off's proof left both undecided.
- No clock tree, routing, GDS, hold, power or IR figure exists yet. The
  four-state reset simulation and the scan shift simulation are not written.

## Building and testing

The test command, which CI runs:

    make check

It runs the Python model tests, `signoff run --only lock,design,bench` on both
levels, the mutant check, the partition's flow through global placement with
its own checks (and their failing cases), the floorplan check, and
`signoff run --early` on both levels. CI places the partition only through
global placement and writes no partition views, so the top's early run there
judges no path through a partition. A whole `make check` took about 30 minutes
on this machine. Other targets:

| target | does |
|---|---|
| `make place LEVEL=rre_part` | synthesis, floorplan, scan swap, taps, power grid, placement, reports, picture |
| `make abstract LEVEL=rre_part` | LEF and one Liberty view a corner of the placed partition |
| `make place LEVEL=rre_top` | the top, with the partition as a hardened macro |
| `make model` | both Murphi models (needs `rumur`; about five minutes) |
| `make bench`, `make mutants` | the sign-off's bench and mutant checks on the top |

Tools the project needs: `signoff` (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `rumur` for the models.
Builds go to `build/`, which is not committed.
