VERSION 5.8 ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 2 ;
    - u_block rre_part + FIXED ( 10000 10000 ) N ;
    - u_logic BUFx2_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
END COMPONENTS
END DESIGN
