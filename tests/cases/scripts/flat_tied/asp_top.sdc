# Four lanes, functional mode

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports, 400 ps outside
# The input changes at least 100 ps after the edge, which keeps its own register's hold
# apart from the lanes' skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports data_in]
set_input_delay {*}$outside -min 100 [get_ports data_in]
set_output_delay {*}$outside -max 400 [get_ports {data_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {data_out[*]}]
