# Board and test access port

# drive every input, clocks included
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# load every output with 10 pF
set_load 10.0 [all_outputs]

# TMS and TDI, launched on the falling edge of TCK
set_input_delay -clock tck -clock_fall -max 45.0 [get_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tms tdi}]

# TDO, sampled 5 ns before the rising edge of TCK
set_output_delay -clock tck -max 5.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Output pads into the board load. The pads' own slew limit of 1.2 ns lies below what any
# pad reaches at 10 pF, so the limit at these pins is the board's: an edge within a fifth of
# the bunch period.
set_max_transition 5.0 [get_ports {rec_* spi_miso tdo}]
