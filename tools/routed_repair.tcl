# Repair on the routed layout

# Repair slew, load and timing on extracted wires with laypnr's repair_routed_timing. The read
# data nets that leave the SRAM channels detour round the crowded channel mouths in detailed
# routing and came out at up to 1.9 times their global-route load, over the flops' 0.3 pF at
# sign-off's max RC. The margins cover that corner's 12 % on capacitance and the quick
# extraction that the rounds use.
repair_routed_timing -rounds 3 -setup_margin 0.02 -hold_margin 0.15 \
  -design_args {-cap_margin 25 -slew_margin 10} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
