Runs

====  ========  ===================  ========  ==========  =====  ============  ===  ================================================
run   level     stage reached        WNS (ps)  TNS (ps)    hold   overflow      DRC  area (um2)
====  ========  ===================  ========  ==========  =====  ============  ===  ================================================
r01   rre_part  synthesis, 64 lines                                                  5,438 cells + 6,312 SRAM
r01   rre_part  synthesis, 48 lines                                                  4,763 cells + 6,312 SRAM
r01   rre_top   synthesis                                                            11,059 cells + 7,629 SRAM
r02   rre_part  detailed placement   -0.5      -0.8                                  12,096 (64 lines, partial RTL)
r02   rre_part  detailed placement   -5.1      -18.7              639 (GR)           12,124
r03   rre_top   global placement     -1,134.1  -2,070,379         248,090 (GR)       detailed placement failed
r04   rre_part  detailed placement   +37.3     0                  738 (GR)           12,134
r04b  rre_part  detailed placement   +6.7      0                  989 (GR)           views for r06 and r07
r05a  rre_top   detailed placement   -67.8     -85,962            15,992 (GR)        area not kept
r05b  rre_top   detailed placement   -169.0    -762,242                              report not run
r05c  rre_top   detailed placement   -87.4     -141,450           4,888 (GR)         12,011 cells + 99,646 macros
r05d  rre_top   resize               -206.5    -1,368,278                            detailed placement failed
r06   rre_top   detailed placement   -55.1     -443               7,763 (GR)         11,908 cells + 99,646 macros
r07   rre_top   detailed placement   -26.9     -75.7              1,008 (GR)         11,815 cells + 99,646 macros
r08   rre_part  detailed route       -142.5    -5,795      +1.9   0 (GR)        45   stopped at iteration 16
r09   rre_top   detailed placement   +2.2      0                  10,874 (GR)        band 2.16 um taller, not kept
r10   rre_part  detailed route       -51.2     -6,327      +5.0   0 (GR)        9    stopped in iteration 43, no database
r11   rre_part  detailed route       -50.8     -7,315      +0.8   0 (GR)        224  SLVT clock cells, gate skew; 8 rounds
r12   rre_top   detailed placement   -0.1      -0.1               117 (GR)           corridor keep-outs over banks 2 and 3
r13   rre_top   clock tree           -188.1    -155,116    -74.7                     band registers 523 to 647 ps; repair stopped
r14   rre_top   clock tree           -343.8    -193,165    -94.1                     leaf chains: band 551 to 603 ps; before repair
r15a  rre_part  detailed route       -50.6     -5,592      -3.8   0 (GR)        0    channel 28 um, M3 0.15; sign-off OPEN, 25 passed
r15b  rre_part  detailed route       -49.5     -1,972      -25.3  0 (GR)        0    gate skew to 60 ps at global route; not kept
r16a  rre_top   global route         -849.0    -707,293    -153   112,689 (GR)       hold cells on the memory port nets
r16c  rre_top   global route         -423.0    -757,235    -199   434 (GR)           memory port nets dont_touch; before repair
r17   rre_part  detailed route       +2.6      0           +5.0   0 (GR)        0    own header grid, GR margins, ECO round; sign-off FAIL (header cut off)
r17b  rre_part  detailed route       +1.0      0           +9.2   0 (GR)        0    header on a core M6 pair; sign-off in the README
r18   rre_top   detailed route       -416.9    -572,559    -204   739 (GR)      12k  figures at GR; route stopped in round 3
r19   rre_part  detailed route       -0.8      -1.0        +7.8   0 (GR)        0    slew repair in the ECO round; sign-off stopped, setup -0.78 ps
r19b  rre_part  threshold swap       +8.4      0           +7.8                  0    swap in an incremental route opened 27 nets; LVS failed
r19c  rre_part  threshold swap       +8.4      0           +7.8   0 (GR)        0    swap on a fresh copy; SIGNOFF PASS, 27 checks
r20   rre_top   detailed route       -407.2    -651,171    -136   739 (GR)      406  r18's global route, six rounds; r15a's partition
r20b  rre_top   final                -407.2    -651,171    -136   739 (GR)      406  nets renamed apart from instances; sign-off FAIL
r21   rre_top   detailed route       -335.0    -445,337    -73    155 (GR)      11   band 8.64 um taller; r19c's partition
r22   rre_part  threshold swap       +1.6      0           +9.1   0 (GR)        0    a tie cell a tied port; sign-off FAIL, slew and a doubled port driver
r23   rre_top   global route         -363.8    -326,060    -116   258 (GR)           r22's early views; route stopped in round 0
r24   rre_part  threshold swap       +8.4      0           +10.5  0 (GR)        0    mended tie split, grouped slew split; SIGNOFF PASS, 27 checks (r24b)
r25   rre_top   final                -338.9    -353,178    -86    258 (GR)      16   r23's global route, eight rounds; r22's partition
r25d  rre_top   sign-off, grouped    -338.9    -353,178    -84    258 (GR)      16   r25 with r24's partition views; --only runs, no verdict
r26   rre_top   global route         -292.3    -315,436    -153   58 (GR)            pin channels at the descriptor SRAMs; r22's partition
r26b  rre_top   global route         -329.1    -325,680    -139   66 (GR)            setup pass after the tree, slew limit, tap refit
r25e  rre_top   sign-off, whole      -338.9    -353,178    -84    258 (GR)      16   r25 with r24's views; ir FAIL; cut off in the timing audits
r25f  rre_top   sign-off, power, ir                                                  VSS bump column at x = 475 um; ir 6.35 % VDD, 6.60 % VSS
r27   rre_top   global route         -393.6                -73    400 (GR)           clock layers from M5; M6 overflow 327; not kept
r29   rre_part  threshold swap       +9.8      0           +8.3   0 (GR)        0    rebuilt from d7eedc0 (as r28); sign-off FAIL, electrical: one net at 376 ps
r29b  rre_part  threshold swap       +12.6     0           +9.8   0 (GR)        0    r29's ECO round again, slew split at the largest size; SIGNOFF PASS, 27 checks
r30   rre_top   final                -481.3    -508,415    -100   60 (GR)       0    new grid, word-named memories, r29's views; ir 2.66 %, LVS wells; --only runs
r30b  rre_top   final                -481.3    -508,415    -100   60 (GR)       0    r30 filled under the pin channels; LVS items pass
r30c  rre_top   sign-off, whole      -481.3    -508,415    -100   60 (GR)       0    r30's layout; SIGNOFF FAIL: rtl (pending row only), lvs wells, clocks; 20 passed
r31   rre_top   final                -283.7    -384,634    -58    39 regions    0    r30's route through the ECO round (clock chains set again, 5,121 hold buffers) and the threshold swap
r31   rre_top   sign-off, stopped    -283.7    -384,634    -54    39 regions    0    20 checks ended (lvs, rtl pass); stopped to land, no verdict
r32   rre_part  threshold swap       +8.4      0           +10.5  0 (GR)        0    rebuilt on a new machine from 58efd0b; SIGNOFF PASS, 27 checks
r32   rre_top   global route         -241.5    -186,300    -57    71 (GR)            resistance-aware layer assignment, APB gates sized; views from the partition's tree
r32   rre_top   ECO repair           -173.7    -203,398    -53    71 (GR)       0    first route -353.9 ps; round stopped at its incremental route (GRT-0232), no GDS
r33   rre_part  threshold swap       +12.6     0           +9.8   0 (GR)        0    rebuilt on a new machine from b1e34cf; SIGNOFF PASS, 27 checks
r33   rre_top   global route         -220.7    -191,953    -75    124 (GR)           reset mends, chain-head hold in functional mode; views from the partition's tree
r33   rre_top   ECO repair           -156.6    -171,366    -72    124 (GR)      0    route 0 violations; ECO route passed GRT-0232, its detailed route not ended at landing
r33   rre_top   final                -172.0    -135,672    -46    124 (GR)      0    ECO round taken up from its placement, route 0 violations; threshold swap of 1,201 cells
r33   rre_top   sign-off, lanes      -172.0    -135,672    -49    124 (GR)      0    seven --only lanes: slack, electrical, size, macros, ir, drc (tool: row) open; the rest pass
r34   rre_top   final                -158.6    -180,347    -52    186 regions   0    r33's repaired placement moved onto the routed abstract, routed again; 1,551 cells swapped
r34   rre_top   sign-off, whole      -158.6    -180,347    -55    186 regions   0    SIGNOFF FAIL: clocks (port_skew FF); open slack, electrical, size, ir, drc; 23 passed
====  ========  ===================  ========  ==========  =====  ============  ===  ================================================
