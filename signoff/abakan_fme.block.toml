# Abakan-FME sign-off settings of every layout: macros, modes, scan, resets and decks

include = "signoff/abakan_fme.limits.toml"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_registers.acknowledge_reg", "u_registers.running"]
reason = "four-phase request and acknowledge of the APB handshake, and the core's out-of-reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, released through its reset synchronizer"
