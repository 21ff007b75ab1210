# Clocks and margins

# core clock
create_clock -name clk_core -period $ctc_core_period [get_ports clk_core]
set_clock_uncertainty -setup $ctc_core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# bunch clock
create_clock -name clk_bunch -period $ctc_bunch_period [get_ports clk_bunch]
set_clock_uncertainty -setup $ctc_bunch_setup_margin [get_clocks clk_bunch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bunch]

# test clock
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# clock edges in the trees
# The timer applies this only while the clocks are ideal. The insertion check
# measures it at every pin of the built trees.
set_max_transition -clock_path 0.35 [get_clocks {clk_core clk_bunch tck}]

# time the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
