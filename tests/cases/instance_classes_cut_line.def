# expect: unparsed component line: - rebuffer7
VERSION 5.8 ;
DESIGN abakan_fme ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40320 419580 ) N ;
    - rebuffer7 ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 66240 419580 ) N ;
END COMPONENTS
END DESIGN
