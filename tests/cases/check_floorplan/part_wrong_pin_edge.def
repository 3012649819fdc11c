VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114210 201420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2075 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 200070 FS DO 2075 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_bank_west fakeram7_64x256 + FIXED ( 12000 52000 ) FN ;
- u_bank_east fakeram7_64x256 + FIXED ( 69600 52000 ) N ;
- u_header fakeram7_64x28 + FIXED ( 69600 40000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 57108 0 ) N ;
- lrsp_valid + NET lrsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 70404 0 ) N ;
- mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2004 0 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ;
- lrsp_valid ( PIN lrsp_valid ) ;
- mem_req_valid ( PIN mem_req_valid ) ;
END NETS
END DESIGN
