VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flat_drivers_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 4320 ) ;
COMPONENTS 4 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_part0 flat_drivers_part + FIXED ( 1620 1080 ) N ;
    - u_part1 flat_drivers_part + FIXED ( 8640 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 3240 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 1620 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 540 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 16200 1620 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_part0 clk ) ( u_part1 clk ) + USE CLOCK
      + ROUTED M5 ( 0 3240 ) ( 8640 * )
      NEW M4 ( 1620 3240 ) ( * 2160 )
      NEW M4 ( 8640 3240 ) ( * 2160 )
      NEW M4 ( 1620 3240 ) VIA45
      NEW M4 ( 8640 3240 ) VIA45 ;
    - d ( PIN d ) ( in_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 0 1620 ) ( 702 * )
      NEW M4 ( 702 1620 ) ( * 1215 )
      NEW M4 ( 702 1620 ) VIA45 ;
    - a ( in_buffer Y ) ( u_part0 d ) + USE SIGNAL
      + ROUTED M4 ( 918 1215 ) ( * 1620 )
      NEW M5 ( 918 1620 ) ( 1620 * )
      NEW M4 ( 918 1620 ) VIA45 ;
    - middle ( u_part0 q ) ( u_part1 d ) + USE SIGNAL
      + ROUTED M5 ( 7020 1620 ) ( 8640 * ) ;
    - b ( u_part1 q ) ( out_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 14040 1620 ) ( 15282 * )
      NEW M4 ( 15282 1620 ) ( * 1215 )
      NEW M4 ( 15282 1620 ) VIA45 ;
    - q ( PIN q ) ( out_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 15498 1215 ) ( * 1620 )
      NEW M5 ( 15498 1620 ) ( 16200 * )
      NEW M4 ( 15498 1620 ) VIA45 ;
    - spare_in ( PIN spare_in ) + USE SIGNAL ;
END NETS
END DESIGN
