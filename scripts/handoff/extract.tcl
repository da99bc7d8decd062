# Parasitics of one level at one corner

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# Extract with the kit's rules, then scale capacitance to the corner. The rules are nominal only, so capacitance is
# taken 12% up for maximum RC and 12% down for minimum RC, the spread that the sign-off extraction uses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
adjust_rc -gndc_factor $::env(HANDOFF_SCALE) -cc_factor $::env(HANDOFF_SCALE)
write_spef $::env(HANDOFF_SPEF)
puts "handoff $design: wrote [file tail $::env(HANDOFF_SPEF)] with capacitance scaled by $::env(HANDOFF_SCALE)"
