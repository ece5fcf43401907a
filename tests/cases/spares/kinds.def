VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfbe_deflate ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 11 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - q_reg sg13g2_dfrbp_1 + PLACED ( 6720 0 ) N ;
    - q_reg_tie sg13g2_tiehi + PLACED ( 20640 0 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 22560 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 24000 0 ) N ;
    - decap_1 sg13g2_decap_4 + PLACED ( 24960 0 ) N ;
    - spare_tie_0 sg13g2_tielo + PLACED ( 26880 0 ) N ;
    - spare_g000_nand2 sg13g2_nand2_1 + PLACED ( 28800 0 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 30720 0 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 31680 0 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 32640 0 ) N ;
END COMPONENTS
END DESIGN
