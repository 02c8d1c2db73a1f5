name,figure,value
spirula,bench_lane_cycles,1024
spirula,bench_sustained_end_ns,692922
spirula,bench_sustained_start_ns,202676
spirula,cell_area_um2,1.11601e+06
spirula,core_area_um2,4.51583e+06
spirula,die_area_um2,8.19876e+06
spirula,excepted_endpoints,7051
spirula,exceptions,38
spirula,hold_slack_ns,0.020581
spirula,max_delays_ns,183.402
spirula,multicycles,7
spirula,period_ns,8.68
spirula,power_mw,34.1121
spirula,setup_slack_ns,0.02384
spirula,synth_cells,52870
spirula,timed_endpoints,128222
spirula,wire_length_um,4.16558e+06
spirula_two_lane,bench_lane_cycles,1024
spirula_two_lane,bench_replica_taps,256
spirula_two_lane,bench_sustained_end_ns,621816
spirula_two_lane,bench_sustained_start_ns,211564
spirula_two_lane,cell_area_um2,1.28958e+06
spirula_two_lane,core_area_um2,4.78983e+06
spirula_two_lane,die_area_um2,8.54628e+06
spirula_two_lane,excepted_endpoints,7071
spirula_two_lane,exceptions,38
spirula_two_lane,hold_slack_ns,0.02123
spirula_two_lane,max_delays_ns,183.402
spirula_two_lane,multicycles,7
spirula_two_lane,period_ns,8.68
spirula_two_lane,power_mw,48.8473
spirula_two_lane,setup_slack_ns,0.013242
spirula_two_lane,synth_cells,66512
spirula_two_lane,timed_endpoints,136194
spirula_two_lane,wire_length_um,4.795e+06
