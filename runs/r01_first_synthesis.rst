r01: first synthesis and the line count
=======================================

We synthesized both levels with the flow's own script (``make synth``, SS
Liberty, LVT/RVT/SLVT, no adder map, clock gates inferred) as soon as the RTL
was complete, and once more for the partition with each accepted line count.
Cell counts are Yosys's after mapping, with ABC's buffers included and before
the scan swap.

=========================  ==========  ========  ====================
run                        cells       um2       note
=========================  ==========  ========  ====================
rre_part, first pass       34,561      4,855     RTL still partial
rre_part, PART_LINES 64    39,202      5,438     complete RTL
rre_part, PART_LINES 48    33,542      4,763     8,576 flops, 57 ICGs
rre_top, first pass        64,828      11,059    partitions as boxes
=========================  ==========  ========  ====================

Both levels came in over their estimates (24,000 and 17,000 cells). In the
partition most of the excess is the issue unit's queue of waiting lines and the
per-line state, both of which scale with the line count. We therefore set
``PART_LINES`` to 48, the end of the accepted range nearest the estimate. That
keeps full read rate up to about 750 cycles of memory latency.

At the top, 22,514 of the cells are flops: the 512-entry next-pointer table and
the staging link table of the descriptor pool, the per-source contexts and the
response merge's input buffers. The merge buffers were cut from eight beats to
one packet (four beats) per partition, because in steady state every partition
is backlogged and waits 12 cycles for its turn, which covers the credit loop.
The remaining excess is function that the plan calls for, so we corrected the
planned size in the specification instead of cutting it.

Not run here: timing-driven comparison of the two line counts (both were only
synthesized).
