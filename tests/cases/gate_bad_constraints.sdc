# A false path to a pin that does not exist
set_false_path -to [get_pins u_regfile/no_such_reg/D]

# hrdata[0] loses its output delay, so it is no longer timed
unset_output_delay -clock hclk [get_ports {hrdata[0]}]

# hresp is left 50 ps of the hclk period, which setup cannot meet
set_output_delay -clock hclk -max 2450 [get_ports hresp]
