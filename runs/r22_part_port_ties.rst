r22: the partition rebuilt with a tie cell for each tied output port
=====================================================================

r21's top LVS found four shorts, ``lrsp_hdr[26]`` to ``lrsp_hdr[29]``, in
each partition. The partition drove those four ports and ``mem_req_data[319]``
from one TIELO, so the four nets that the top gives them met inside every
partition. Synthesis maps every constant to one tie cell, and once the
placement stage has removed the synthesis buffers several ports can share
its net. Commit 1e2852c gives each tied output port after the first on a net
its own tie cell, right after ``buffer_ports`` (``split_port_ties`` in
``flow/common.tcl``). A net that reaches several output ports from anything
but a tie cell now stops the stage.

The whole partition was built again from synthesis on commits 1e2852c to
c5662d0 (the later commits change the bench, the Makefile's early views and
records only), on 4 threads and 8 for routing, as the Makefile pins them.
Lines from the logs::

    global place   port ties: 9 tie cells added
    global route   Total  2461014  830162  33.73%  0 / 0 / 0
    global route   worst slack max 15.2   worst slack min -1.6   (after repair; r17b: 40.1 and 2.5)
    detail route   18425 / 3757 / 2807 / 206 / 33 / 23 / 23 / 0 violations, 5,457 s, 18.7 GB
    eco            before the round: worst slack max -19.9  worst slack min 3.8
    eco            setup repair: Resized 21 instances, 21 VT
    eco            slew: 11 nets over 290.0 ps, 2 drivers resized, 9 nets split
    eco            setup after the repair +8.6 ps; hold repair: 509 endpoints under the 12 ps margin, 1 buffer
    eco            512 cells added, 535 cells new, resized or moved
    eco route      18522 / 3695 / 2713 / ... / 18 / 18 / 0 violations, 5,300 s
    vt swap        threshold swap: 2 cells; worst slack max 8.7, worst slack min 9.1
    final          224.6  344.7 latency (SS)

The ECO stage ran twice: the kernel's OOM killer stopped the first one in its
third route round, when it shared the machine with r23's detailed route and a
CI run, and the second one, alone, repeated its first two rounds exactly
(18,522 and 3,695 violations).

r22's sign-off run (commit c5662d0's configuration, ``signoff run --record``,
12 jobs) and its own checks, excerpt::

    FAIL  structure    5 of 7   drivers: lrsp_hdr[26] (drivers that can fight); constant_output
                                lrsp_hdr[26] and mem_req_data[319] listed but not found
    FAIL  electrical   7 of 13  slew/func/SS: 2 pins over; worst wire6397/A 0.3431 ns (at most 0.32)
    PASS  slack        36 of 36 setup/func/SS 0.001593 ns, lreq_data[127] to u_lreq.beat_data_reg[127]/D
                                hold/func/FF 0.009115 ns; hold/func/SS 0.028701 ns
    PASS  lvs          7 of 7
    PASS  clocks       10 of 10 port_skew/func/SS/clk 0.031384 ns (at most 0.04545)
    PASS  ir           2 of 2   drop/VDD 0.58743 %, drop/VSS 0.53786 % (at most 0.75)
    PASS  power        3 of 3   44.95 mW
    PASS  gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, bench 15 of 15, mutants 2 of 2,
          drc 3 of 3 (the deck ran on 51 of 252 windows), and the rest
    SIGNOFF FAIL rre_part (not signed off): 25 passed; failed: structure, electrical

    scan shift: PASS (4 chains, 8577 flops, 2241 shift cycles)
    vt share: PASS (SLVT 8.3% of 47488 cells in rre_part, limit 28%)
    four state: PASS (21 ports known after reset where the interface requires it)
    reset tree: PASS (every load of 4 asynchronously reset bits is a flop's D on the same clock)

Two checks fail. ``electrical`` reads two pins over the 320 ps slew limit at
SS, on a repair buffer's input (``wire6397/A``, 343 ps) and a clock gate
clone's test enable (320.3 ps). The ECO round mends slew on the wires it
extracts before its own route, and the route that follows moved these. The
``structure`` check found ``mem_req_data[319]`` with two drivers in the
written netlist. The tie net was named after that port, and the split had
moved the port to a new tie net, so the netlist assigned the port from both
tie cells and read ``lrsp_hdr[26]`` from it. Commit 124b430 keeps the port
that names the net on it. Its netlist at global placement gives each of
``lrsp_hdr[26:30]`` and ``scan_out[0:3]`` a tie cell and leaves
``mem_req_data[319]`` on the original one, but the partition has not been
built again with it, so both misses stand in ``signoff/pending``.

==============================  ====================  ====================
figure                          r19c                  r22
==============================  ====================  ====================
tie cells on output ports       shared                one a port
global route, after repair      +40.1 / +2.5 (r17b)   +15.2 / -1.6 ps
before the ECO round            -15.5 / +5.2 ps       -19.9 / +3.8 ps
final (flow's report)           +8.4 / +7.8 ps        +8.7 / +9.1 ps
sign-off setup / hold            +8.4 / +7.8 ps        +1.6 / +9.1 ps
latency at SS                   241.3 to 352.5 ps     224.6 to 344.7 ps
slew over 320 ps at SS          0 pins                2 pins
SLVT share                      7.8%                  8.3%
sign-off                        PASS, 27 checks       FAIL, 25 of 27
==============================  ====================  ====================

Early views for the top (``make early-views``, commit 544111b) were written
from this run's ``grt.odb`` so that the top could start while the partition
routed. Their clock latency is 213.1 ps, against 246.0 ps in the routed view.
