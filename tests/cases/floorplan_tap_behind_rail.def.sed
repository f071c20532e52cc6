# A piece of VDD on TopMetal2 between the VSS tap at 366.12 um and the north die edge
/^    - VDD ( PIN VDD )/{n;a\
      NEW TopMetal2 3000 + SHAPE STRIPE ( 356120 1449000 ) ( 376120 1449000 )
}
