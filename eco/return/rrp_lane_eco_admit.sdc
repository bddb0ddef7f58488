# The admission sits between lane registers: a virtual clock of the lane's
# period, with the registers' clock-to-output on the inputs.
create_clock -name clk -period 1000
set_input_delay 150 -clock clk [all_inputs]
set_output_delay 100 -clock clk [all_outputs]
