# Give the Via2 level of every rail stack two cuts instead of ten
/- via2_3_10000_440_1_10_410_410 /s/ROWCOL 1 10/ROWCOL 1 2/
