r14: top clock tree with balanced leaves
=======================================

``make cts LEVEL=rre_top`` from the placement of r12, with the partition views
of r11 (routed and extracted, one session a corner). The view puts the
partition's registers 259.4 ps behind its clk pin at SS.

Two changes to the tree of r13, which r13's query of the group drivers called
for:

- SLVT cells for the tree builder's buffers, the register tap, the clock-gate
  clones and the group buffers, as at the partition.
- After the tree is built, each of its leaf buffers that reaches its registers
  earlier than the latest leaf gets a chain of BUFx2 cells ahead of it
  (``clock_leaf_quantile`` 1.0, up to five rounds). The SRAMs are hung on the
  leaves after that, on the leaf's output (``sram_clock_on_leaf``), since deep
  logic feeds the top's SRAM inputs and a clock one stage early cost them
  setup.

Three trees were built in turn. Run a took the leaves to the 90th percentile of
their arrivals, and run b to the latest. Run c added the SRAM change; in run b
the SRAMs had hung on the net ahead of the chains and were clocked up to 190 ps
before the registers that feed them.

Lines from ``reports/clock_tree.txt`` and the log of run c (SS unless marked)::

    202 leaves from 465.3 to 557.3 ps, target 557.3 ps
    leaves after balancing from 548.0 to 566.4 ps, 753 delay buffers
    slow corner (max), top registers: 18682, mean 583.3 ps, from 551.2 to 603.3 ps
      port registers: 552, from -29.9 to +20.0 ps of the mean
    fast corner (min), top registers: 18682, mean 356.1 ps, from 338.0 to 375.9 ps
      port registers: 552, from -14.7 to +8.2 ps of the mean

=====================================  ==============  =========  =========  =========  =========
figure                                 budget          r13        r14a       r14b       r14c
=====================================  ==============  =========  =========  =========  =========
leaf target                                                       p90        max        max
leaves at SS                                           465-557    496-556    548-566    548-566
band registers at SS                   within 100 ps   523-647    546-630    553-606    551-603
spread of band registers                               124 ps     84 ps      52 ps      52 ps
insertion, all sinks                   595 ps          647 ps     630 ps     606 ps     603 ps
port registers (R11), SS               30 ps           -44.7 to   -30.6 to   -30.7 to   -29.9 to
                                                       +18.8      +14.9      +19.3      +20.0
delay buffers at the leaves                            0          310        753        753
=====================================  ==============  =========  =========  =========  =========

The trunk is unchanged: 280 ps to its farthest repeater and 312 to 325 ps to
the partition pins, so the partitions' registers sit at 572 to 584 ps at SS by
their view, inside the band's range. The insertion cap is still missed by
about 8 ps and the port registers sit at the edge of their 30 ps.

Timing against the tree, before repair (estimated wires, SS setup and FF
hold): setup -343.8 ps and hold -94.1 ps. After ``repair_design`` setup was
-159.0 ps on 2,053 endpoints, in two groups:

- Clock-gate enables. A gate is clocked at its leaf, about 115 ps ahead of
  the registers that launch its enable, and its enable logic is up to 810 ps
  deep (``_89796__clone3/ENA``, -159.0 ps). The useful-skew step at global
  route delays such gates by up to 80 ps.
- The staging SRAMs' address and enable inputs (``u_ord_q.g_stage_bank[3]``
  ``addr_in[3]``, -158.2 ps in run b), which run c's SRAM clock moved later.

A trial of ``repair_timing -setup`` on this database took about four seconds
a move and did not improve the worst endpoint in 80 moves, so the top still
skips setup repair. Most of the 7,218 hold endpoints are port registers: an
input port's minimum delay of 0 counts from the mean clock arrival, and the
capture clock is taken late (derate 1.05), so an rx or memory input register
needs about 50 to 70 ps of added delay at FF.
