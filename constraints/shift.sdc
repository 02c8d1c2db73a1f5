# Mode shift: scan shift at 25 MHz on clk through the bus pads
set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/test_controls.tcl

# In SCAN_MODE every functional flop runs on clk, the sample bus carries the scan enable and
# scan inputs, and the boundary-scan update stage drives the pads that carry no scan data.
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 $extest_pin
set_case_analysis 1 $bsr_drive_pin
# sb_valid is the scan enable in test mode, held high while shifting
set_case_analysis 1 [get_ports sb_valid]
# rst_n reaches every flop through the reset bypass in test mode and is held high while shifting
set_case_analysis 1 [get_ports rst_n]

# Data paths between flops that are clocked apart in function and share clk in test mode are
# timed here at 40 ns, setup and hold, because the flops' data checks do not depend on their
# scan enable. The capture pulse itself is mode capture.

source $sdc_dir/ports.sdc

# sample bus pins against clk, the scan inputs among them
set sample_bus [get_ports {sb_data[*]}]
set_input_delay -clock clk -max [expr {$clk_period / 2}] $sample_bus
set_input_delay -clock clk -min 0.0 $sample_bus

# scan outputs against clk
set scan_outputs [get_ports {sd_data[*]}]
set_output_delay -clock clk -max [expr {$clk_period / 2}] $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# The other output pads follow the boundary-scan update stage, which changes on the falling
# edge of tck, so their half period counts from that edge.
set held_outputs [get_ports {sd_clk sd_valid trig_done stat_fault}]
set_output_delay -clock tck -clock_fall -max 50.0 $held_outputs
set_output_delay -clock tck -clock_fall -min 0.0 $held_outputs

source $sdc_dir/exceptions.sdc
