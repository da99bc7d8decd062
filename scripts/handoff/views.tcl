# Netlists and abstract of one level

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)

# Leave the fill out of both netlists. It has no devices and only supply pins. The antenna diodes stay in, since the
# parasitics name their pins.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}

# Write the netlists
write_verilog -remove_cells $fill $out/$design.v
puts "handoff $design: wrote $design.v"
write_verilog -include_pwr_gnd -remove_cells $fill $out/$design.pg.v
puts "handoff $design: wrote $design.pg.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff $design: wrote [file tail $::env(HANDOFF_LEF)]"
