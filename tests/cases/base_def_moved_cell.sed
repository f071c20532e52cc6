# Move the first spare cell 500 um along its row, as a changed base would
0,/- spare_grid_0_inv_1 sg13g2_inv_1 + PLACED ( \([0-9]*\) /s//- spare_grid_0_inv_1 sg13g2_inv_1 + PLACED ( 1\1 /
