VERSION 5.8 ;
DESIGN rre_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_ram sram_case + FIXED ( 1000 1000 ) FN ;
END COMPONENTS
END DESIGN
