# Asynchronous inputs and clock-domain crossings

# rst_n is released through a two-flop synchroniser in each domain. The bound keeps the
# release at both stages of every synchroniser within one clk period, and its hold means
# nothing. It names those stages, since the test-mode delay line also starts at rst_n and
# ends at the reset multiplexers, whose test input these modes hold off. The boundary-scan
# cell of rst_n keeps the bound between clk and tck below. Mode capture (sdc_test_reset)
# times rst_n as the test-mode reset instead, recovery and removal.
if {!([info exists sdc_test_reset] && $sdc_test_reset)} {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {*u_clk_rst.u_*_sync.u_stage*/RESET_B}] $clk_period
  set_false_path -hold -from [get_ports rst_n]
}

# trig_ping is held for four clk cycles and synchronised. A bound of one clk period keeps
# the first stage's sampling well inside that hold.
set_max_delay -ignore_clock_latency -from [get_ports trig_ping] $clk_period
set_false_path -hold -from [get_ports trig_ping]

# trst_n resets the TAP directly. It is released with tms high, which keeps the TAP in
# Test-Logic-Reset whatever tck edge follows, so one tck period bounds it.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 100.0
set_false_path -hold -from [get_ports trst_n]

# Every crossing is a two-flop synchroniser, a Gray pointer or data held under a synchronised
# flag. Each is bounded by the faster clock's period, so a Gray pointer never skews by a
# whole code and held data settles before its flag is seen. Hold across them means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The boundary-scan cell on the sb_clk pad samples that clock as data, and outside shift the
# sample bus cells take pins that are timed against sb_clk.
set_max_delay -ignore_clock_latency -from [get_clocks sb_clk] -to [get_clocks tck] 34.722
set_false_path -hold -from [get_clocks sb_clk] -to [get_clocks tck]

# sample FIFO, Gray pointers both ways and words read under the synchronised write pointer
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks sb_clk] -to [get_clocks clk] $clk_period
  set_false_path -hold -from [get_clocks sb_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sb_clk] $clk_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks sb_clk]

  # The boundary-scan cells on the sounding pads sample the divided clock and the bytes it launches.
  set_max_delay -ignore_clock_latency -from [get_clocks sd_clk_div] -to [get_clocks tck] 34.722
  set_false_path -hold -from [get_clocks sd_clk_div] -to [get_clocks tck]
}
