# VSS taps that end on their bar, short of the north edge
/^  PIN VSS$/,/^  END VSS$/s/ 1452\.135 ;$/ 1445.84 ;/
