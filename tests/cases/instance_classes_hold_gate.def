# expect: no class for hold2 (sg13g2_nand2_1)
VERSION 5.8 ;
DESIGN abakan_fme ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40320 419580 ) N ;
    - hold2 sg13g2_nand2_1 + PLACED ( 48000 419580 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 60480 419580 ) N ;
END COMPONENTS
END DESIGN
