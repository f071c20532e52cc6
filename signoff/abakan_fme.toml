include = "signoff/abakan_fme.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Power over the half-sample phase of one steady-state MB of the virus run,
# in which the interpolators, the averager and both cost arrays switch every cycle
[power]
workload = "test=virus"
from_ns = "virus_half_start_ns"
to_ns = "virus_half_end_ns"
