# Scan shift mode

set ctc_core_period 50.0
set ctc_bunch_period 50.0
set ctc_core_setup_margin 1.5
set ctc_bunch_setup_margin 1.5

set ctc_here [file dirname [info script]]
source $ctc_here/ctc_query.tcl
source $ctc_here/ctc_clocks.sdc

# Hold test_mode and scan_en at 1 while the chains shift. test_mode also
# bypasses the reset synchronizers, so that rst_n drives every reset pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $ctc_here/ctc_pads.sdc

# scan inputs, chains 0 to 5 on clk_core and 6 and 7 on clk_bunch
set ctc_core_scan_inputs [get_ports {tdc0_d[0] tdc0_d[1] tdc1_d[0] tdc1_d[1] tdc2_d[0] tdc2_d[1]}]
set_input_delay -clock clk_core -max 25.0 $ctc_core_scan_inputs
set_input_delay -clock clk_core -min 5.0 $ctc_core_scan_inputs
set ctc_bunch_scan_inputs [get_ports {tdc3_d[0] tdc3_d[1]}]
set_input_delay -clock clk_bunch -max 25.0 $ctc_bunch_scan_inputs
set_input_delay -clock clk_bunch -min 5.0 $ctc_bunch_scan_inputs

# other inputs, on the same budget
set ctc_still_inputs [get_ports {tdc*_d[2] tdc*_d[3] tdc*_d[4] tdc*_d[5] tdc*_frame spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk_bunch -max 25.0 $ctc_still_inputs
set_input_delay -clock clk_bunch -min 5.0 $ctc_still_inputs

# scan outputs, strobed by the tester 25 ns after the clock edge
set ctc_core_scan_outputs [get_ports {rec_d[0] rec_d[1] rec_d[2] rec_d[3] rec_d[4] rec_d[5]}]
set_output_delay -clock clk_core -max 25.0 $ctc_core_scan_outputs
set_output_delay -clock clk_core -min 0.0 $ctc_core_scan_outputs
set ctc_bunch_outputs [get_ports {rec_d[6] rec_d[7] rec_d[8] rec_d[9] rec_d[10] rec_d[11] rec_d[12] rec_d[13] rec_d[14] rec_d[15] rec_frame spi_miso}]
set_output_delay -clock clk_bunch -max 25.0 $ctc_bunch_outputs
set_output_delay -clock clk_bunch -min 0.0 $ctc_bunch_outputs

source $ctc_here/ctc_crossings.sdc
