# ==============================================================================
# eco_change_base.def    Small layout before a metal-only change
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_change_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30240 ) ;
COMPONENTS 5 ;
    - spare_output_mux2_1_0 sg13g2_mux2_1 + PLACED ( 10080 3780 ) N ;
    - spare_output_tielo_5 sg13g2_tielo + PLACED ( 14400 3780 ) FS ;
    - u_output.order\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2400 7560 ) N ;
    - _24877_ sg13g2_inv_1 + PLACED ( 20160 7560 ) FS ;
    - output40 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 30240 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 15120 ) N ;
    - m_chroma_tdata[0] + NET m_chroma_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 40000 11340 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_output.order\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 0 15120 ) ( 2640 * )
      NEW Metal2 ( 2640 15120 ) ( * 7980 ) ;
    - spare_output_tielo_5_y ( spare_output_tielo_5 L_LO ) ( spare_output_mux2_1_0 A0 ) ( spare_output_mux2_1_0 A1 )
      ( spare_output_mux2_1_0 S ) + USE SIGNAL
      + ROUTED Metal1 ( 14600 4200 ) ( 10500 * ) ;
    - u_output.order\[0\] ( u_output.order\[0\]$_SDFF_PP0_ Q ) ( _24877_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 4800 7980 ) ( 20400 * ) ;
    - m_chroma_tdata[0] ( PIN m_chroma_tdata[0] ) ( output40 X ) + USE SIGNAL
      + ROUTED Metal3 ( 31000 11340 ) ( 40000 * ) ;
END NETS
END DESIGN
