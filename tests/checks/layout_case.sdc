# Constraints of the small layout case

# Define the two related clocks
create_clock -name clk_core -period 500 [get_ports clk_core]
create_clock -name clk_half -period 1000 [get_ports clk_half]
set_clock_uncertainty -hold 5 [all_clocks]

# Budget the ports
set_input_delay 0 -clock clk_core [get_ports {d_in* si se b_in}]
set_output_delay 0 -clock clk_half [get_ports {q_out* so b_out}]
