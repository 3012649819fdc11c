VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 506840 275420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9181 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 64080 FS DO 9181 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_part0 rre_part + FIXED ( 5000 72000 ) N ;
- u_part1 rre_part + FIXED ( 129210 72000 ) N ;
- u_part2 rre_part + FIXED ( 263420 72000 ) N ;
- u_part3 rre_part + FIXED ( 387630 72000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 4008 ) N ;
- mem2_req_valid + NET mem2_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 270000 275420 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- mem2_req_valid ( PIN mem2_req_valid ) ;
END NETS
END DESIGN
