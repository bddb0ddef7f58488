# In the routed lane the admission arrives about 650 ps after the clock, and
# the flood mask at the end of its buffers about 400 ps; the result mux and
# the register's setup take about 150 ps after the patch. The late admission
# then takes the last gate before each mask bit.
create_clock -name clk -period 1000
set_input_delay 150 -clock clk [all_inputs]
set_input_delay 650 -clock clk [get_ports admit]
set_input_delay 400 -clock clk [get_ports {flood_mask[*] flood_mask_n[*]}]
set_output_delay 150 -clock clk [all_outputs]
