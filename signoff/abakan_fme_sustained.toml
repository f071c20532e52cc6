include = "signoff/abakan_fme.common.toml"

# Sustained power over 100 whole MBs of the workload row, from result 10 to result 110,
# where every MB takes 455 cycles of 7.29 ns
[power]
workload = "test=workload"
from_ns = 44064
to_ns = 375759
