# Repair on the routed layout

# Read the routed wires as sign-off does at its slow corner: the technology LEF's cut
# resistances, which the platform's RC settings replace with a tenth of their value, and the
# kit's extraction rules with every capacitance at 1.12 times nominal (maximum RC). With the
# nominal rules the repair read the SRAM write-data repeaters 12 % light and left two of them
# over the 0.3 pF limit that sign-off then found.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Hold the buffer on each port
# laypnr's repair rebuilds logic behind a buffer and can take the buffer away, which once left
# refill_bwd_valid on three gates with no buffer between the port and the logic.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "routed_repair: $held port buffers held"

# Repair slew, load and timing on extracted wires with laypnr's repair_routed_timing
# The setup margin covers what the layout loses after this step: the metal fill, bounded as
# grounded metal (0.147 ns on release 2.0's worst path), and the rerouted nets of a metal-only
# change (0.033 ns), 0.18 ns in all, taken up to 0.2 ns. The hold margin is the SRAM inputs'.
repair_routed_timing -rounds 3 -setup_margin 0.2 -hold_margin 0.15 \
  -design_args {-cap_margin 15 -slew_margin 10} \
  -extract_args [list -ext_model_file $::env(RCX_MAX_RULES)]
