# A met5 strap of VSS that stops at the core edge in the east. The check of
# the feed points must fail on it.
VERSION 5.8 ;
DESIGN dwelltrack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2742060 1836000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 38080 ) ( 2742060 38080 )
      NEW met5 1600 + SHAPE STRIPE ( 0 65280 ) ( 2742060 65280 ) ;
    - VSS ( * VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 24480 ) ( 2742060 24480 )
      NEW met5 1600 + SHAPE STRIPE ( 0 51680 ) ( 2731940 51680 ) ;
END SPECIALNETS
END DESIGN
