# A piece of VSS bar 6 um wide and 300 um long, 3 um north of the VDD bar
/^    - VSS ( PIN VSS )/{n;a\
      NEW TopMetal2 6000 + SHAPE STRIPE ( 200000 1442840 ) ( 500000 1442840 )
}
