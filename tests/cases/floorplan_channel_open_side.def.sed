# The west stack's middle channel blocked next to the upper bank's pin edge instead of the lower bank
/- PLACEMENT RECT ( 85160 1076280 ) ( 879640 1106280 )/s/( 85160 1076280 ) ( 879640 1106280 )/( 85160 1101280 ) ( 879640 1131280 )/
