# Carrier partition, scan shift

# clk_demod at the tester's 20 MHz
create_clock -name clk_demod -period 50.0 [get_ports clk_demod]
set_clock_uncertainty -setup 0.25 [get_clocks clk_demod]
set_clock_uncertainty -hold 0.05 [get_clocks clk_demod]

# Hold the scan enable on for the whole shift. test_mode is left alone, since nothing in the partition reads it.
set_case_analysis 1 [get_ports scan_en]

# Hold the reset released, as the tester does while it shifts
set_case_analysis 1 [get_ports rst_n]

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

# Scan chains. The tester drives scan_in and strobes scan_out a quarter of the 50 ns cycle from the edge, which
# covers its skew and leaves half the cycle for the chain ends, however far the top routes them.
set_input_delay {*}$demod -max 12.5 [get_ports {scan_in[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$demod -max 12.5 [get_ports {scan_out[*]}]
set_output_delay {*}$demod -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, so that every port stays constrained during shift

# Samples
set_input_delay {*}$demod -max 4.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {smp_valid smp_data[*]}]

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

# Slot read
set_input_delay {*}$demod -max 5.0 [get_ports {sb_rd_en sb_rd_addr[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {sb_rd_en sb_rd_addr[*]}]
set_output_delay {*}$demod -max 5.0 [get_ports {sb_rd_data[*]}]
set_output_delay {*}$demod -min 0.0 [get_ports {sb_rd_data[*]}]
