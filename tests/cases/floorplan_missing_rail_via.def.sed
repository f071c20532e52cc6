# The first rail crossing of the grid without its Via1 array
0,/NEW Metal1 0 + SHAPE STRIPE .* via1_2_/{/NEW Metal1 0 + SHAPE STRIPE .* via1_2_/d}
