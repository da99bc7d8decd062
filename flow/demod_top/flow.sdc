# Top flow constraints

# scan_replace puts a new instance in place of every flop, which would empty the exceptions that name flops. The
# constraints therefore apply only once the flops are scan flops, and the floorplan reads this file again then.
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]] > 0} {
  source $::env(FUNC_SDC)

  # Leave scan shift free, so that the chains get hold repair in the flow
  unset_case_analysis [get_ports scan_en]

  # scan_en is static in both modes. A zero delay keeps hold checks on its pins, and no setup is timed from it, so that
  # its tree spends no part of the period and the timing views give its pin no setup arc.
  set_input_delay {*}[at_mean_arrival clk_demod] 0.0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Scan ports carry data only while shifting at 20 MHz, so the flow keeps their hold checks and leaves setup to the
  # shift mode's own constraints
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
