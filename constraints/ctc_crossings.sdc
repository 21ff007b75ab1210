# Crossings between the clocks

# The three clocks come from their own pads and are asynchronous. Every path
# between them is bounded to one functional core period of datapath delay, the
# shortest period on either side, so that the bits of a Gray code or of a held
# word land within one sample of each other. Hold is not checked on them.
set ctc_crossing_bound 8.3167

# Bound the Gray pointers, handshake levels and BIST levels into the first stage
# of every two-flop synchronizer. A first stage may go metastable by design, so
# its hold check against another clock means nothing.
foreach ctc_clock {clk_core clk_bunch tck} {
  set ctc_first_stages [ctc_synchronizer_inputs $ctc_clock]
  set_max_delay $ctc_crossing_bound -ignore_clock_latency -from [ctc_other_clocks $ctc_clock] -to $ctc_first_stages
  set_false_path -hold -from [ctc_other_clocks $ctc_clock] -to $ctc_first_stages
}

# Bound the TDC FIFO words into the core. The core reads an entry only after the
# write pointer that covers it has passed its synchronizer, two core cycles after
# the entry was written.
set ctc_fifo_words [ctc_registers clk_bunch {*.u_tdc_rx*.g_entry*.word* *.u_tdc_rx*.storage*}]
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from $ctc_fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $ctc_fifo_words -to [get_clocks clk_core]

# Bound the settings into the core. They can be written only while the run bit
# is 0, and the core uses them only while its synchronized run bit is 1.
set ctc_settings [concat \
  [ctc_registers clk_bunch {*.latency*}] \
  [ctc_registers clk_bunch {*.window*}] \
  [ctc_registers clk_bunch {*.cluster_limit*}] \
  [ctc_registers clk_bunch {*offset*}]]
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from $ctc_settings -to [get_clocks clk_core]
set_false_path -hold -from $ctc_settings -to [get_clocks clk_core]

# Bound the counter reset flag into the core. It is held with the snapshot
# request and read only once that request has passed its synchronizer.
set ctc_count_reset [ctc_registers clk_bunch {*.count_reset *.count_reset$*}]
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from $ctc_count_reset -to [get_clocks clk_core]
set_false_path -hold -from $ctc_count_reset -to [get_clocks clk_core]

# Bound the counter snapshot into the bunch holding registers. The shadow is
# written before the acknowledge leaves the core and stays still until the next
# request, and the holding registers load only once the acknowledge is seen.
set ctc_shadow [ctc_registers clk_core {*.shadow* *.g_shadow*.value*}]
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from $ctc_shadow -to [get_clocks clk_bunch]
set_false_path -hold -from $ctc_shadow -to [get_clocks clk_bunch]

# Bound the BIST fail flags into the TAP. They are stable from done until start
# is cleared, and the TAP captures them only while its synchronized done is 1.
set ctc_bist_fail [ctc_registers clk_core {*.mbist_fail* *.u_mbist.fail*}]
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from $ctc_bist_fail -to [get_clocks tck]
set_false_path -hold -from $ctc_bist_fail -to [get_clocks tck]

# Bound the chip reset, which is asserted asynchronously and released through a
# synchronizer in each clock. In test mode it reaches every reset pin through the
# bypass, and the tester holds it still around each clock pulse.
set_max_delay $ctc_crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
