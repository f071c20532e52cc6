# Parasitics of one extraction corner

read_db $::env(HANDOFF_ODB)

# Set the kit's via resistances, in ohms per cut
# The technology LEF gives 2 ohms a cut on Via1 to Via4 and the platform's setRC other values,
# so the kit's values are set here as sign-off sets them.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {name ohms} $cuts {
  [$tech findLayer $name] setResistance $ohms
}

# Extract with the corner's rules
puts "handoff: extracting $::env(HANDOFF_ODB) with $::env(HANDOFF_RULES)"
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
