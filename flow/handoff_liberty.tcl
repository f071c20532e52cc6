# Timing model of one corner

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name abakan_fme $::env(HANDOFF_LIBERTY)
puts "handoff: wrote $::env(HANDOFF_LIBERTY)"
