include = "signoff/abakan_fme.common.toml"

# Power over the half-sample phase of one steady-state MB of the virus run,
# in which the interpolators, the averager and both cost arrays switch every cycle
[power]
workload = "test=virus"
from_ns = "virus_half_start_ns"
to_ns = "virus_half_end_ns"
