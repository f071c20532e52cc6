# A piece of VDD rail that no via joins to the grid
/^    - VDD ( PIN VDD )/{n;a\
      NEW Metal1 440 + SHAPE STRIPE ( 1000000 10000 ) ( 1010000 10000 )
}
