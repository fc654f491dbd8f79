VERSION 5.8 ;
DESIGN ir_feed_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 50000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M7 816 + SHAPE STRIPE ( 5000 500 ) ( 5000 49500 )
    NEW M6 288 + SHAPE STRIPE ( 500 2000 ) ( 19500 2000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M6 288 + SHAPE STRIPE ( 500 4000 ) ( 19500 4000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
