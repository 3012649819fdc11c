r16: top repair after the tree, and its global route
=====================================================

``make grt LEVEL=rre_top`` from the tree of r14c (partition views of r11).
Setup repair is skipped at the top (see r14). Most hold endpoints after the
tree are scan hops and rx and memory inputs. An input's minimum delay of 0
counts from the mean clock arrival, and the capture clock is taken late
(derate 1.05), so these registers need 50 to 70 ps of added delay at FF.
Run c's categories after the tree (estimated wires, FF)::

    SI (scan hops)               3,106 endpoints
    partition mem_rsp_data pins    540
    SRAM inputs                    334
    flit_data (rx port registers)  256
    other D pins                   155

``repair_timing -hold`` mends these one endpoint at a time. A first run
without the step below had taken TNS from -42 ns to -14.9 ns in 40 minutes and
was slowing down, so it was stopped, and the flow
now first puts a delay cell (HB2xp67) ahead of every failing endpoint that has
60 ps of setup slack, in a few rounds (``mend_hold``), and leaves the rest to
``repair_timing``.

==================================  ============  ============  ============
figure                              r16a          r16b          r16c
==================================  ============  ============  ============
hold margin                         5 ps          0 ps          0 ps
memory port nets                    repaired      repaired      dont_touch
delay cells from mend_hold          8,496         5,095         4,378
endpoints left to repair_timing     259           295           841
global-route overflow               112,689       108,009       434
==================================  ============  ============  ============

Runs a and b overflowed on M2 to M4 over the partitions. The memory ports
run straight down into the partitions, with no top cell allowed above a
partition, but hold cells had been put on those nets and legalized into the
band, so their wires crossed the partitions, where the top has no track below
M7. The nets are now dont_touch in every repair (``keep_unbuffered_ports``),
as in placement, and run c overflowed 434 times.

The hold misses at the partitions' memory pins that run c leaves are a budget
question between the levels: the top times its memory inputs from the band's
mean clock, and the partition's view asks for hold against its own pin.

After run c's repair (placement estimate, SS setup and FF hold)::

    hold: 4378 delay cells of HB2xp67_ASAP7_75t_L ahead of endpoints
    [INFO RSZ-0032] Inserted 774 hold buffers.
    worst slack max -156.1   tns max -121659.2   worst slack min -29.5   tns min -7822.6

The global route stage of run c then took the tree's database through global
route (434 overflows, setup -423.0 ps and hold -198.8 ps on the routed
estimate before its own repair) and ``repair_design`` (1,344 buffers for 817
slew and 4 capacitance misses). The incremental route after that repair ran
on one thread for 90 minutes without finishing (the first full global route
took 12) and was stopped, so the stage left no database, and the top was not
routed in this pass. The skew step, the hold rounds and the repair at global
route did not run.
