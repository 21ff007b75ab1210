# Memory BIST mode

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

source $ctc_here/ctc_pads.sdc
source $ctc_here/ctc_interfaces.sdc
source $ctc_here/ctc_crossings.sdc

# Hold the BIST enable of every macro port at 1, as the BIST engine does for the
# whole of a test. The macro views time the functional and the BIST inputs in
# every mode, so this states the mode and changes no arc of the macros.
set_case_analysis 1 [ctc_macro_pins *_BIST_EN]
