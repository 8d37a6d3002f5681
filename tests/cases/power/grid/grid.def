VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 46000 0 ) ( 46000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 86000 0 ) ( 86000 100000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 100000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 54000 0 ) ( 54000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 94000 0 ) ( 94000 100000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 28000 ) ( 100000 * ) ;
    - VDDA ( * VDDA ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 90000 0 ) ( 90000 100000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 24000 ) ( 100000 * ) ;
END SPECIALNETS

END DESIGN
