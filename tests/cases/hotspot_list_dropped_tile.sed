# The first hot tile of each list left out, as a list edited by hand would be
/^x0_um/{n;d}
