# Demodulator top, scan shift

# Clocks, both at the tester's 20 MHz and still asynchronous
create_clock -name clk_demod -period 50.0 [get_ports clk_demod]
set_clock_uncertainty -setup 0.25 [get_clocks clk_demod]
set_clock_uncertainty -hold 0.05 [get_clocks clk_demod]
create_clock -name clk_fab -period 50.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.4 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# Hold the scan enable and test mode on for the whole shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Hold both resets released, as the tester does while it shifts
set_case_analysis 1 [get_ports {rst_demod_n rst_fab_n}]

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
set fabric [at_mean_arrival clk_fab]

# Functional ports keep their functional budgets, so that every port stays constrained during shift

# clk_demod: samples
set_input_delay {*}$demod -max 3.4 [get_ports smp*]
set_input_delay {*}$demod -min 0.0 [get_ports smp*]

# clk_demod: slot strobes
set_input_delay {*}$demod -max 4.6 [get_ports {slot_strobe[*]}]
set_input_delay {*}$demod -min 0.0 [get_ports {slot_strobe[*]}]

# clk_demod: decoder stream
set_input_delay {*}$demod -max 3.8 [get_ports dec_ready]
set_input_delay {*}$demod -min 0.0 [get_ports dec_ready]
set_output_delay {*}$demod -max 3.8 [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$demod -min 0.0 [get_ports {dec_valid dec_last dec_data[*]}]

# clk_fab: AHB-Lite
set_input_delay {*}$fabric -max 6.7 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 6.7 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

# Scan chains. The tester drives scan_in and strobes scan_out a quarter of the 50 ns cycle from the edge, which
# covers its skew and leaves half the cycle for the chain ends, however far they run to the partitions.
set_input_delay {*}$demod -max 12.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$demod -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$demod -max 12.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$demod -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$fabric -max 12.5 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 12.5 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[9]}]

# Crossings between clk_demod and clk_fab, which are asynchronous. Each is bounded from launch to capture, whatever
# the clock latencies, and has no hold check, since the synchronizer takes any arrival.

# Bound the handshake levels and the event toggles into each synchronizer's first stage
set_max_delay 8.0 -ignore_clock_latency -to [get_pins -hierarchical *meta*/D]
# Drop hold into the first stages
set_false_path -hold -to [get_pins -hierarchical *meta*/D]

# Bound the held address and write data, which the demod side copies only after the synchronized request
set_max_delay 8.0 -ignore_clock_latency -from [get_cells -hierarchical {*held_addr* *held_write* *held_wdata*}] -to [get_clocks clk_demod]
# Drop hold on the held address and write data
set_false_path -hold -from [get_cells -hierarchical {*held_addr* *held_write* *held_wdata*}] -to [get_clocks clk_demod]

# Bound the held read data, which the fabric side copies only after the synchronized acknowledge
set_max_delay 8.0 -ignore_clock_latency -from [get_cells -hierarchical *held_rdata*] -to [get_clocks clk_fab]
# Drop hold on the held read data
set_false_path -hold -from [get_cells -hierarchical *held_rdata*] -to [get_clocks clk_fab]

