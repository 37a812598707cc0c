VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 1000 3780 ) N ;
    - other_flop sg13g2_sdfrbpq_1 + PLACED ( 1000 7560 ) N ;
END COMPONENTS
END DESIGN
