VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NETS 2 ;
- clk ( PIN clk ) ( clk_trunk_entry A )
  + ROUTED M5 ( 1020 0 ) ( 1020 1500 ) ;
- clk_trunk ( clk_trunk_entry Y ) ( clk_trunk_centre A )
  + ROUTED M3 ( 1500 1500 ) ( 60000 1500 )
    NEW M6 ( 60000 1500 ) ( 118000 1500 )
    NEW M7 ( 118000 1500 ) ( 118000 41000 ) ;
END NETS
END DESIGN
