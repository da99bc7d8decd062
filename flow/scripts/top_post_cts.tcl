# After the top's clock tree: balance the partitions' clock pins, then the steps that every level takes
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
balance_partition_clocks
source $::env(FLOW_SCRIPTS)/post_cts.tcl
