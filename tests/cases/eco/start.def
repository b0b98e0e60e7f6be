# Hand-written test input, not a flow output: three kit cells and their nets on a 30 x 15 um die,
# for the ECO start check and the DEF comparison and their bad cases (make eco-cases).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
VIAS 1 ;
    - via2_case + VIARULE Via2_rule + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 50 0 50 0 ;
END VIAS
COMPONENTS 3 ;
    - u_drive sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - u_load_a sg13g2_inv_1 + PLACED ( 19200 3780 ) N ;
    - u_load_b sg13g2_inv_1 + PLACED ( 19200 11340 ) FS ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 5670 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 30240 5670 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 30240 7560 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( u_drive A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5670 ) ( 5280 * ) via2_case
      NEW Metal2 ( 5280 5670 ) ( * 4200 ) ;
    - mid ( u_drive X ) ( u_load_a A ) ( u_load_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 4200 ) ( * 6090 ) via2_case
      NEW Metal3 ( 5760 6090 ) ( 19680 * ) via2_case
      NEW Metal2 ( 19680 6090 ) ( * 4200 )
      NEW Metal2 ( 19680 6090 ) ( * 10500 ) ;
    - out ( PIN out ) ( u_load_a Y ) + USE SIGNAL
      + ROUTED Metal3 ( 20160 5250 ) ( 30240 * ) ;
END NETS
END DESIGN
