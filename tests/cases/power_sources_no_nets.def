# ------------------------------------------------------------------
# power_sources_no_nets.def   grid case without its supply nets
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN czt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3685000 250000 ) ;
END DESIGN
