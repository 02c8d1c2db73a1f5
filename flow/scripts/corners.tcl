# Slow and fast corners for the stages from the clock tree on

set_thread_count $::env(LAYOUT_THREADS)

# A session for setup repair loads the slow corner alone (STA_CORNERS=slow): with both corners
# loaded, the divided and forwarded clocks take latencies from the wrong corner, and repair_timing
# spends its passes on sounding outputs that miss by 2.7 ns only in such a session.
set ::sta_corners [expr {[info exists ::env(STA_CORNERS)] ? $::env(STA_CORNERS) : {slow fast}}]
define_corners {*}$::sta_corners
set platform_lib $::env(PLATFORM_DIR)/lib

foreach {corner cells io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  if {$corner ni $::sta_corners} continue
  read_liberty -corner $corner $platform_lib/sg13g2_stdcell_${cells}.lib
  read_liberty -corner $corner $platform_lib/sg13g2_io_${io}.lib
  foreach macro {256x64 256x32 512x64 512x32} {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_${sram}.lib
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction, and one SPEF for each corner
# Sign-off extracts once with the kit's rules and the technology LEF's cut resistances, and scales
# the capacitance for each corner (maximum RC at slow, minimum at fast). Each corner's copy here
# carries the same scale in its C_UNIT, so the flow times and repairs on the parasitics that
# sign-off reads.
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach {corner scale} $::env(PEX_CAP_SCALE) {
    exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    if {$corner in $::sta_corners} {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  }
}
