# ==============================================================================
# spare_use.def    Spares with one mux on logic nets
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_use_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30240 ) ;
COMPONENTS 8 ;
    - spare_output_tielo_0 sg13g2_tielo + PLACED ( 1440 3780 ) FS ;
    - spare_output_tiehi_0 sg13g2_tiehi + PLACED ( 2400 3780 ) FS ;
    - spare_output_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) FN ;
    - spare_output_mux2_1_0 sg13g2_mux2_1 + PLACED ( 14400 3780 ) N ;
    - spare_output_mux2_1_1 sg13g2_mux2_1 + PLACED ( 17280 3780 ) N ;
    - spare_chroma_inv_2_0 sg13g2_inv_2 + PLACED ( 24000 7560 ) N ;
    - spare_chroma_tielo_0 sg13g2_tielo + PLACED ( 25440 7560 ) FS ;
    - u_output.level\[2\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
END COMPONENTS
NETS 9 ;
    - clknet_leaf_12_core_clk ( clkbuf_leaf_12_core_clk X ) ( spare_output_sdfrbpq_1_0 CLK ) ( u_output.level\[2\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - net5007 ( rebuffer5006 Y ) ( spare_output_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - u_luma_filter.first\[10\] ( _31296_ B1 ) ( u_luma_filter.first\[10\]$_SDFF_PP0_ Q ) ( spare_output_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_output_sdfrbpq_1_0_q ( spare_output_sdfrbpq_1_0 Q ) ( u_output.level\[2\]$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - spare_output_tiehi_0_y ( spare_output_tiehi_0 L_HI ) ( spare_output_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_output_tielo_0_y ( spare_output_tielo_0 L_LO ) ( spare_output_sdfrbpq_1_0 D ) ( spare_output_mux2_1_0 A1 )
      ( spare_output_mux2_1_0 S ) ( spare_output_mux2_1_1 A0 ) ( spare_output_mux2_1_1 A1 ) ( spare_output_mux2_1_1 S ) + USE SIGNAL
      + ROUTED Metal1 ( 1640 4200 ) ( 17500 * ) ;
    - spare_chroma_tielo_0_y ( spare_chroma_tielo_0 L_LO ) ( spare_chroma_inv_2_0 A ) + USE SIGNAL ;
    - u_output.order ( u_output.order$_SDFF_PP0_ Q ) ( spare_output_mux2_1_0 A0 ) + USE SIGNAL ;
    - eco1_chroma_low\[0\] ( spare_output_mux2_1_0 X ) ( output40 A ) + USE SIGNAL ;
END NETS
END DESIGN
