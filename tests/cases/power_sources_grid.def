# ------------------------------------------------------------------
# power_sources_grid.def   east end of a power grid, three straps a net
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN czt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3685000 250000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 3614680 11120 ) ( 3614680 238660 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 3539080 11120 ) ( 3539080 238660 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 3463480 11120 ) ( 3463480 238250 )
      NEW Metal5 1800 + SHAPE STRIPE ( 3440000 98840 ) ( 3620000 98840 )
      NEW Metal5 0 + SHAPE STRIPE ( 3539080 98840 ) via5_6_2200_1800_1_2_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3440000 15120 ) ( 3664920 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 3539080 15120 ) via1_2_2200_440_1_5_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 3652480 11120 ) ( 3652480 238660 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 3576880 11120 ) ( 3576880 238660 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 3501280 11120 ) ( 3501280 238250 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3440000 11340 ) ( 3664920 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 3576880 11340 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
