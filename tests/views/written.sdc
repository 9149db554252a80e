# SDC view test: source.sdc as the timer writes it at the 1.2288 GHz grade
# (clk_period 813.8), hand-made in the timer's format
current_design focsani
create_clock -name clk -period 813.800 -waveform {0.000 406.900} [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name aclk -period 1627.600 -waveform {0.000 813.800} [get_ports {aclk}]
set_propagated_clock [get_clocks {aclk}]
set_input_delay 0.000 -clock [get_clocks {aclk}] -add_delay -reference_pin [get_pins {u_axi.req_wstrb[2]$_DFFE_PP_/CLK}] [get_ports {aresetn}]
set_input_delay 0.000 -clock [get_clocks {aclk}] -add_delay -reference_pin [get_pins {u_axi.req_wstrb[2]$_DFFE_PP_/CLK}] [get_ports {rst_n}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_derotator.entry_sine[39]$_DFFE_PP_/CLK}] [get_ports {tone_valid}]
set_input_delay 400.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_derotator.entry_sine[39]$_DFFE_PP_/CLK}] [get_ports {tone_valid}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_derotator.entry_sine[39]$_DFFE_PP_/CLK}] [get_ports {tone_ready}]
set_output_delay 400.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_derotator.entry_sine[39]$_DFFE_PP_/CLK}] [get_ports {tone_ready}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {aresetn}]\
           [get_ports {rst_n}]] 813.800
set_false_path -hold\
    -from [list [get_ports {aresetn}]\
           [get_ports {rst_n}]]
set_load -pin_load 5.000 [get_ports {tone_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {aresetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {tone_valid}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
