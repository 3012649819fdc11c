Runs

===  ========  ===================  ========  ==========  ====  ============  ===  ==============================
run  level     stage reached        WNS (ps)  TNS (ps)    hold  overflow      DRC  area (um2)
===  ========  ===================  ========  ==========  ====  ============  ===  ==============================
r01  rre_part  synthesis, 64 lines                                                 5,438 cells + 6,312 SRAM
r01  rre_part  synthesis, 48 lines                                                 4,763 cells + 6,312 SRAM
r01  rre_top   synthesis                                                           11,059 cells + 7,629 SRAM
r02  rre_part  detailed placement   -0.5      -0.8                                 12,096 (64 lines, partial RTL)
r02  rre_part  detailed placement   -5.1      -18.7             639 (GR)           12,124
r03  rre_top   global placement     -1,134.1  -2,070,379        248,090 (GR)       detailed placement failed
===  ========  ===================  ========  ==========  ====  ============  ===  ==============================
