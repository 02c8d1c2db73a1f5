# SDF of a routed database at one corner, for the timed netlist runs

read_db $::env(SDF_ODB)
set_thread_count $::env(SDF_THREADS)

set names [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $::env(SDF_CORNER)] cells io sram
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_${cells}.lib
read_liberty $platform/lib/sg13g2_io_${io}.lib
foreach macro {256x64 256x32 512x64 512x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_${sram}.lib
}
source $platform/setRC.tcl

# board drivers and loads, as in the constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n sb_valid sb_data[*] tms tdi trst_n trig_ping}]
set_input_transition 0.31 [get_ports {clk sb_clk tck}]
set_load 10.0 [all_outputs]
set_load 3.0 [get_ports tdo]

read_spef $::env(SDF_SPEF)
write_sdf -divider . -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
