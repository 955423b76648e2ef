# Failure case of scripts/bump_sources.py: VSS has no M9 strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
  - VDD
    + ROUTED M9 1600 + SHAPE STRIPE ( 7252 2000 ) ( 7252 98000 )
    NEW M9 1600 + SHAPE STRIPE ( 20052 2000 ) ( 20052 98000 )
    NEW M9 1600 + SHAPE STRIPE ( 32852 2000 ) ( 32852 98000 )
    + USE POWER ;
  - VSS
    + ROUTED M8 1600 + SHAPE STRIPE ( 2000 4052 ) ( 98000 4052 )
    + USE GROUND ;
END SPECIALNETS
END DESIGN
