# expect: no class for debug_probe_0 (sg13g2_buf_2)
VERSION 5.8 ;
DESIGN abakan_fme ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40320 419580 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 48000 419580 ) N ;
    - debug_probe_0 sg13g2_buf_2 + PLACED ( 60480 419580 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 66240 419580 ) N ;
END COMPONENTS
END DESIGN
