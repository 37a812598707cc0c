# ==============================================================================
# lef_antenna_block.def    Nets behind the pins of lef_antenna_block.lef
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 6 ;
    - u_in_a sg13g2_buf_2 + PLACED ( 5000 3780 ) N ;
    - u_in_b sg13g2_buf_1 + PLACED ( 5000 7560 ) N ;
    - u_in_c sg13g2_buf_2 + PLACED ( 5000 11340 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 9000 11340 ) N ;
    - u_out_y sg13g2_buf_1 + PLACED ( 30000 3780 ) N ;
    - u_out_z sg13g2_buf_2 + PLACED ( 30000 7560 ) N ;
END COMPONENTS
PINS 7 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
NETS 5 ;
    - in_a ( PIN in_a ) ( u_in_a A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5150 ) ( 5200 * )
      NEW Metal2 ( 5200 5150 ) ( * 4500 ) ;
    - in_b ( PIN in_b ) ( u_in_b A ) + USE SIGNAL ;
    - in_c ( PIN in_c )
      ( u_in_c A ) ( u_diode A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_out_y X ) + USE SIGNAL ;
    - out_z ( PIN out_z ) ( u_out_z X ) + USE SIGNAL ;
END NETS
END DESIGN
