# Mode capture: the capture pulse of a scan pattern, on clk at 25 MHz, with the scan enable and the
# test-mode reset timed as inputs
set sdc_dir [file dirname [info script]]

# Capture keeps the clocking of shift, with every functional flop on clk and no divided clock,
# so the shared clock and crossing files are read with the mode set to shift. That also
# leaves out the sample FIFO and sounding exceptions, because their two sides share clk in
# test mode and are timed here as ordinary paths, setup and hold.
set sdc_mode shift
source $sdc_dir/clocks.sdc
source $sdc_dir/test_controls.tcl

# SCAN_MODE loaded, the TAP parked in Shift-DR and the boundary-scan update stage on the pads
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 $extest_pin
set_case_analysis 1 $bsr_drive_pin
# sb_valid, the scan enable in test mode, falls before the capture pulse and rises after it, and
# rst_n reaches every flop through the reset bypass, so neither is held here: the scan enable is
# timed to every scan flop, clock gate and the boundary-scan register's capture select, and the
# test-mode reset for recovery and removal, with the exceptions of rst_n left out.
set sdc_test_reset 1

source $sdc_dir/ports.sdc

# The sample bus pins carry the scan enable and the scan inputs, against clk at its pin like the
# scan inputs of shift, and are observed by the boundary-scan input cells. ports.sdc gives rst_n
# the same window.
set sample_bus [get_ports {sb_valid sb_data[*]}]
set_input_delay -clock clk -max [expr {$clk_period / 2}] $sample_bus
set_input_delay -clock clk -min 0.0 $sample_bus

# scan outputs, strobed after the capture pulse as in shift
set scan_outputs [get_ports {sd_data[*]}]
set_output_delay -clock clk -max [expr {$clk_period / 2}] $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# The other output pads follow the boundary-scan update stage, which changes on the falling
# edge of tck, so their half period counts from that edge.
set held_outputs [get_ports {sd_clk sd_valid trig_done stat_fault}]
set_output_delay -clock tck -clock_fall -max 50.0 $held_outputs
set_output_delay -clock tck -clock_fall -min 0.0 $held_outputs

# Only the crossings that stay asynchronous in test mode remain: tck against clk, the
# boundary-scan cells sampling sb_clk and the pins, and the asynchronous pads.
source $sdc_dir/exceptions.sdc
