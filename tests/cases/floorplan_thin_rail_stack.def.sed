# Give the Via2 level of every rail stack two cuts instead of sixteen
/- via2_3_10000_440_1_[0-9]*_410_410 /s/ROWCOL 1 [0-9]*/ROWCOL 1 2/
