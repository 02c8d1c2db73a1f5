# Liberty view of the final chip at one corner, in a session of its own

set build $::env(BUILD)
set corner $::env(HANDOFF_CORNER)
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
set_thread_count $::env(LAYOUT_THREADS)

# A session with several corners would give the fast view the slow clock-to-output.
set names [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells io sram
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cells}.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_${io}.lib
foreach macro {256x64 256x32 512x64 512x32} {
  read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_${sram}.lib
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
write_timing_model -library_name spirula_${corner} $handoff/spirula_${corner}.lib
