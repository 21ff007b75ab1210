# Functional interfaces on the bunch clock

# TDC ports
set ctc_tdc_inputs [get_ports {tdc*_d[*] tdc*_frame}]
set_input_delay -clock clk_bunch -max 12.0 $ctc_tdc_inputs
set_input_delay -clock clk_bunch -min 2.0 $ctc_tdc_inputs

# SPI slave
set_input_delay -clock clk_bunch -max 13.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk_bunch -min 0.0 [get_ports {spi_sck spi_cs_n spi_mosi}]
set_output_delay -clock clk_bunch -max 12.95 [get_ports spi_miso]
set_output_delay -clock clk_bunch -min 0.0 [get_ports spi_miso]

# cluster records
set ctc_record_outputs [get_ports {rec_d[*] rec_frame}]
set_output_delay -clock clk_bunch -max 12.95 $ctc_record_outputs
set_output_delay -clock clk_bunch -min 0.0 $ctc_record_outputs

# Scan inputs share tdc0_d[1:0] to tdc3_d[1:0]. With scan_en at 0 the chain
# heads take their functional data, so their scan data checks guard nothing and
# would only time the TDC pads against the heads of the chains. Disable those
# checks at the heads, which exist once the chains are stitched. The sign-off
# equivalence check proves that SCD is unused here: with scan_en held at 0,
# every register of the routed netlist has the next state of the synthesized
# netlist, which has no scan.
set ctc_scan_inputs [get_ports {tdc*_d[0] tdc*_d[1]}]
set ctc_heads [ctc_chain_heads $ctc_scan_inputs]
if {[llength $ctc_heads]} {
  set_disable_timing -from CLK -to SCD [get_cells -of_objects $ctc_heads]
}
