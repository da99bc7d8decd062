# Carrier partition, functional mode

# clk_demod
create_clock -name clk_demod -period 8.477 [get_ports clk_demod]
set_clock_uncertainty -setup 0.25 [get_clocks clk_demod]
set_clock_uncertainty -hold 0.05 [get_clocks clk_demod]

# Hold scan shift off, as in normal operation. test_mode is left alone, since nothing in the partition reads it.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set demod [at_mean_arrival clk_demod]

# Each budget below is the top's part of a path that crosses the partition edge. The partition keeps the rest of
# 8.477 ns less 0.25 ns of uncertainty:
#   registered ports  5.7 ns top, 2.5 ns partition (a flop beside the pin and its input or output buffer)
#   samples           4.0 ns top (3.4 ns outside the chip and 0.6 ns for the west-strip buffer), 4.2 ns partition
#   rst_n             3.0 ns top (reset synchronizer, test bypass, route to four partitions), 5.2 ns partition tree
#   slot read         5.0 ns top, 3.2 ns partition, as derived below

# Samples
set_input_delay {*}$demod -max 4.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {smp_valid smp_data[*]}]

# Reset
set_input_delay {*}$demod -max 3.0 [get_ports rst_n]
set_input_delay {*}$demod -min 0.0 [get_ports rst_n]

# Slot timing and configuration bus
set_input_delay {*}$demod -max 5.7 [get_ports {slot_start cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {slot_start cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$demod -max 5.7 [get_ports {cfg_ack cfg_rdata[*] stat_event}]
set_output_delay {*}$demod -min 0.0 [get_ports {cfg_ack cfg_rdata[*] stat_event}]

# Slot buffer handshake
set_input_delay {*}$demod -max 5.7 [get_ports sb_release]
set_input_delay {*}$demod -min 0.0 [get_ports sb_release]
set_output_delay {*}$demod -max 5.7 [get_ports sb_slot_ready]
set_output_delay {*}$demod -min 0.0 [get_ports sb_slot_ready]

# Slot read. The top's address register drives the macro, and the macro's capture flops drive sb_rd_data, with no
# register at the edge. Of the partition's 3.2 ns on the way in, the macro clock's 0.5 ns lead and about 0.5 ns of
# A_MEN setup at the slow corner leave 2.2 ns for the address select and the route of about 1.7 mm from the east
# pins to the farther slot buffer. On the way out the same 3.2 ns covers the capture flop's clock-to-output and that
# route back.
set_input_delay {*}$demod -max 5.0 [get_ports {sb_rd_en sb_rd_addr[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {sb_rd_en sb_rd_addr[*]}]
set_output_delay {*}$demod -max 5.0 [get_ports {sb_rd_data[*]}]
set_output_delay {*}$demod -min 0.0 [get_ports {sb_rd_data[*]}]

# Scan chain ends carry no data in this mode. Half the period outside keeps them constrained.
set_input_delay {*}$demod -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$demod -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$demod -min 0.0 [get_ports {scan_out[*]}]
