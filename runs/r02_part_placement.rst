r02: partition placed at 0.909 ns
=================================

``make place LEVEL=rre_part`` on the complete RTL with 48 lines: Yosys
synthesis with inferred clock gates, the designed floorplan (114.21 x 201.42 um,
banks as a 2 x 2 block with the west pair MY and the east pair R0, header SRAM
in the south band), scan swap of every flop to SDFHx1, taps, the M5/M6 grid,
timing-driven global placement, repair and detailed placement. Timing is at SS
with 5% derates, 10% on the SRAMs, 27 ps setup uncertainty and ideal clocks.

Lines from the reports::

    worst slack max -5.1
    tns max -18.7
    header_row_reg[0]/D (SDFHx1_ASAP7_75t_L)  857.8  862.8   -5.1 (VIOLATED)
    u_gather.status_reg[10]/D (SDFHx1_ASAP7_75t_L)  859.3  861.2   -1.9 (VIOLATED)
    utilization 53.8%: cells 5702 um2 and macros 6312 um2 over 22327 um2 placeable (target 53%)
    Total          2293327        802306           34.98%             7 /  6 / 639

============================  ==========  =========
figure                        first run   this run
============================  ==========  =========
WNS (ps)                      -0.5        -5.1
TNS (ps)                      -0.8        -18.7
failing endpoints             2           16
cells                         38,973      40,202
utilization (own script)      54%         53.8%
global-route overflow         not run     639
============================  ==========  =========

The first run was on the RTL with 64 lines and an incomplete line queue, so the
two are not a like-for-like comparison. The misses left are all in the
gather unit's status merge and the header row register, a few picoseconds each,
and are within the 45 ps the trial netlist allows.

Global routing at placement still overflows on M3 and M5 (315 and 307 of the
639), between the bank pair and the north band where the memory-port logic sits.
That is for the routing milestone: detailed routing is not started while the
overflow stands. Hold was not checked, because no clock tree exists yet.
