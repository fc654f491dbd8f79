VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flat_drivers_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 7 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - out_driver INVx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - spare_gate NAND2xp5_ASAP7_75t_R + PLACED ( 3672 270 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 1080 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 540 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 5400 540 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 0 1080 ) ( 702 * )
      NEW M3 ( 702 1080 ) ( * 405 )
      NEW M3 ( 702 1080 ) VIA34
      NEW M2 ( 702 405 ) VIA23 ;
    - d ( PIN d ) ( in_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 540 ) ( 702 * )
      NEW M3 ( 702 540 ) ( * 135 )
      NEW M3 ( 702 540 ) VIA34
      NEW M2 ( 702 135 ) VIA23 ;
    - n1 ( in_buffer Y ) ( flop D ) + USE SIGNAL
      + ROUTED M2 ( 918 135 ) ( 1350 * )
      NEW M1 ( 918 135 ) VIA12
      NEW M1 ( 1350 135 ) VIA12 ;
    - clk_local ( clock_buffer Y ) ( flop CLK ) + USE CLOCK
      + ROUTED M2 ( 918 405 ) ( 1188 * )
      NEW M3 ( 1188 405 ) ( * 135 )
      NEW M2 ( 1188 405 ) VIA23
      NEW M2 ( 1188 135 ) VIA23 ;
    - n2 ( flop QN ) ( out_driver A ) ( spare_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 2970 135 ) ( 3348 * )
      NEW M3 ( 3348 135 ) ( * 405 )
      NEW M2 ( 3348 135 ) VIA23
      NEW M2 ( 3348 405 ) VIA23 ;
    - q ( PIN q ) ( out_driver Y ) + USE SIGNAL
      + ROUTED M2 ( 3456 135 ) ( 3780 * )
      NEW M4 ( 3780 540 ) ( 5400 * )
      NEW M3 ( 3780 135 ) ( * 540 )
      NEW M2 ( 3780 135 ) VIA23
      NEW M3 ( 3780 540 ) VIA34 ;
    - tied ( tie_high H ) ( spare_gate B ) + USE SIGNAL
      + ROUTED M2 ( 1188 405 ) ( 3888 * )
      NEW M1 ( 1188 405 ) VIA12
      NEW M1 ( 3888 405 ) VIA12 ;
    - abutted ( spare_buffer Y ) ( spare_gate A ) + USE SIGNAL ;
    - spare ( spare_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
