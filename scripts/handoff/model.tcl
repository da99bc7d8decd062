# Timing model of one level at one corner

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# The model leaves out port delays, loads, derates and source latency by itself
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_OUT_LIB)
puts "handoff $design $corner: wrote [file tail $::env(HANDOFF_OUT_LIB)]"
