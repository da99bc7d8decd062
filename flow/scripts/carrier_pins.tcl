# Partition pins

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Put the sample stream on the west edge
set sample_pins [port_names smp_*]
set_io_pin_constraint -pin_names $sample_pins -region left:*

# Put every other pin, clock and reset included, in the lowest 150 um of the east edge, pin shapes and all
set east_pins {}
foreach name [port_names *] {
  if {[lsearch -exact $sample_pins $name] < 0} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:0-148
