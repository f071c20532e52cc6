# The blockage over the west stack's lowest channel left out, so the placer can fill it
s/^BLOCKAGES 18 ;/BLOCKAGES 17 ;/
/- PLACEMENT RECT ( 85160 897500 )/d
