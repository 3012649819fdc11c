r27: the top with its clock layers from M5, through global route
================================================================

On r25's routed top the trunk's two eastern segments ran as M4 and M5
staircases through the line request bus corridor, 1.6 to 1.9 times their
span, and ``u_part3``'s pin came 139 ps after ``u_part0``'s. In r26b the refit
of the taps' delay chains brought the pins within 16 ps, but the full route
that follows moved the trunk again and spread them over 77 ps. The clock layer
range binds only the non-leaf clock nets (the trunk, the taps' chains and the
tree's inner nets), so r27 raised its floor from M4 to M5, where a horizontal
run has only M6 (commit 80ce95a).

r27 was built from synthesis with r24's final partition views
(``PARTITION_DIR=build/rre_part``), so that ``macros`` would pass, and with the
RTL of 4622663: the ordering queue's link tables as packed registers, the
scoreboard as before (see r25e). It ran on 4 threads beside r25e's sign-off.
Lines from the logs::

    synthesis      56,512 cells in all (r26: 56,890)
    clock tree     u_part0..3/clk 314.4 to 327.0 ps at SS (placement estimate)
    hold repair    3,614 delay cells (mend_hold), 524 hold buffers (repair_timing)
    after repair   worst slack max -87.1   worst slack min -31.5   (placement estimate)
    global route   Total  6573374  1940572  29.52%  9 / 6 / 397    (first route; M6 341)
    repair_design  Inserted 1648 buffers in 857 nets
    refit          u_part0..3/clk 381.0 to 395.6 ps, u_part3 behind 0 delay buffers
    global route   Total  6572441  1959841  29.82%  10 / 6 / 400   (last route; M6 327)
    after route    u_part0..3/clk 385.7 to 398.1 ps
    global route   worst slack max -393.6   worst slack min -72.8

The trunk's global-route guides, summed by layer (um)::

    net               r26b (M4 up)             r27 (M5 up)
    clk_trunk_3_net   M4 93  M5 19  M6 31      M5 46   M6 124
    clk_trunk_5_net   M4 126 M5 126 M6 2       M5 106  M6 125
    clk_trunk_7_net   M4 1   M5 46  M6 123     M5 46   M6 124

==============================  ====================  ====================
figure (global route)           r26b                  r27
==============================  ====================  ====================
overflow, first route           67 (M6 30)            397 (M6 341)
overflow, last route            66                    400 (M6 327)
partition pins after the route  358.5 to 435.4 ps     385.7 to 398.1 ps
setup at SS                     -329.1 ps             -393.6 ps
hold at FF                      -139.1 ps             -72.8 ps
==============================  ====================  ====================

The trunk held M6, and the pins kept their refit through the last route (a
spread of 12 ps against 77). But every horizontal run of every non-leaf clock
net went to M6 too, and M6's overflow rose elevenfold. Setup read 64 ps worse
at global route. The pins all sit near 390 ps, over the plan's 300 ps, since
``u_part3``'s own path is 389 ps on the global-route estimate and the other
taps are delayed to it. The floor went back to M4 (the following commit). The
trunk alone needs its own route on M6, for example as fixed wires made before
the global route. r27 was not routed in detail.
