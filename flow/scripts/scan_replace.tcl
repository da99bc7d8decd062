# Scan replacement

# Take out the mapper's buffers first, so that the utilization that sizes the core counts only real cells
remove_buffers

# Swap every flop for its mux-D twin here, because scan_replace crashes once the power grid exists on this kit
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    incr scan_flops
  }
}
utl::info FLW 901 "Scan flops after replacement: $scan_flops"

# Apply the constraints now that they can name the scan flops
read_sdc $::env(FLOW_SDC)
