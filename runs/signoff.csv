name,figure,value
spirula,bench_lane_cycles,1024
spirula,bench_sustained_end_ns,692922
spirula,bench_sustained_start_ns,202676
spirula,cell_area_um2,1.11091e+06
spirula,core_area_um2,4.51583e+06
spirula,die_area_um2,8.19876e+06
spirula,excepted_endpoints,7052
spirula,exceptions,40
spirula,hold_slack_ns,0.002989
spirula,max_delays_ns,183.402
spirula,multicycles,7
spirula,period_ns,8.68
spirula,power_mw,34.0767
spirula,setup_slack_ns,0.012203
spirula,synth_cells,52766
spirula,timed_endpoints,113584
spirula,wire_length_um,4.16662e+06
