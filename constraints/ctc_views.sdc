# Functional mode for the timing models

set ctc_core_period 8.3167
set ctc_bunch_period 24.950
set ctc_core_setup_margin 0.25
set ctc_bunch_setup_margin 0.75

set ctc_here [file dirname [info script]]
source $ctc_here/ctc_query.tcl
source $ctc_here/ctc_clocks.sdc

# Hold the test pins at 0, as they must be held in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board and test access port, as in the functional mode except that the clock
# ports get no driving cell. A timing model then carries the tree from an ideal
# edge at the pad, and the parent design adds its own clock driver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs -no_clocks]
set_load 10.0 [all_outputs]
set_input_delay -clock tck -clock_fall -max 45.0 [get_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 5.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
set_max_transition 5.0 [get_ports {rec_* spi_miso tdo}]

source $ctc_here/ctc_interfaces.sdc
source $ctc_here/ctc_crossings.sdc
