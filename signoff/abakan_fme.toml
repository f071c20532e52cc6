include = "signoff/abakan_fme.common.toml"

# Power over the half-sample phase of one steady-state MB of the virus run, in which the
# interpolators and the averager take new data every cycle and the cost arrays in 32 of 38
[power]
workload = "test=virus"
from_ns = "virus_half_start_ns"
to_ns = "virus_half_end_ns"
