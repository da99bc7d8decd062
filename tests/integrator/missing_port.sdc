# Bad input of the integrator check: a port that demod_top does not have
set_input_delay -clock clk_demod -max 1.0 [get_ports dec_abort]
