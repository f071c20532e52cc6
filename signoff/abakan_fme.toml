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

[files]
synth = "build/synth/abakan_fme.v"
def = "build/flow/results/ihp-sg13g2/abakan_fme/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/abakan_fme/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/abakan_fme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abakan_fme_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; functional mode holds scan_en and test_mode low"
