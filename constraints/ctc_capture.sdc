# Scan capture mode

set ctc_core_period 8.3167
set ctc_bunch_period 24.950
set ctc_core_setup_margin 0.25
set ctc_bunch_setup_margin 0.75

set ctc_here [file dirname [info script]]
source $ctc_here/ctc_query.tcl
source $ctc_here/ctc_clocks.sdc

# Hold test_mode at 1 and scan_en at 0 for the capture pulses. test_mode also
# bypasses the reset synchronizers, so that rst_n drives every reset pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $ctc_here/ctc_pads.sdc
source $ctc_here/ctc_interfaces.sdc
source $ctc_here/ctc_crossings.sdc

# In test mode rec_d[5:0] carry the tails of the chains on clk_core. The tester
# reads them only while shifting, where they are timed against clk_core, so
# their paths to the pads are not timed against the bunch clock here.
set ctc_core_scan_outputs [get_ports {rec_d[0] rec_d[1] rec_d[2] rec_d[3] rec_d[4] rec_d[5]}]
set ctc_tails [ctc_chain_tails $ctc_core_scan_outputs clk_core]
if {[llength $ctc_tails]} {
  set_false_path -from $ctc_tails -to $ctc_core_scan_outputs
}
