# Antenna repair on the global routes

# Keep 30 % below the antenna ratios, so that detailed routing does not bring new violations.
repair_antennas sg13g2_antennanp -ratio_margin 30

# Legalize the diodes and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
check_antennas
