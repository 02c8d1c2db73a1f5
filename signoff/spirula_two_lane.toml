include = "signoff/spirula_two_lane.limits.toml"
design = "designs/spirula_two_lane.json"
# Run d06's RTL comparison, beside release 1.0's flow, failed after 58 minutes with 1,377 RTL
# registers left without a partner; alone on the same database it passed twice in 11 minutes.
patience = 8

[files]
synth = "build/spirula_two_lane/flow/synth.v"
odb = "build/spirula_two_lane/flow/final.odb"
gds = "build/spirula_two_lane/flow/final.gds"

# The kit's main rules, density after fill, at every run; its extra rules as a release runs them
# above 10,000 cells, that is not at all. With them, drc alone took 3 h 16 min of the whole run on
# r12's GDS.
[decks]
extra_rules = false

# power at the sustained workload: the window in which lanes and back end run together
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# kit SRAMs, with our own behavioural models for the bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "tb/models/sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "tb/models/sram_1p_model.sv"]
# the pads' Liberty beside the kit's cells and macros, at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes, main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/bscan.sdc"]

# scan capture: test_mode 1, scan_en 0, clk at the 40 ns of shift
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# board loads beyond the output pads' Liberty limits
[[timing.macro_pin]]
name = ["u_pad_sd_clk/pad", "u_pad_sd_valid/pad", "u_pad_sd_data_*/pad", "u_pad_trig_done/pad", "u_pad_stat_fault/pad"]
reason = "the board load of 10 pF is above the 2.1 pF max_capacitance of sg13g2_IOPadOut16mA, whose delay tables reach 15 pF"

[[timing.macro_pin]]
name = ["u_pad_tdo/pad"]
reason = "the 3 pF run to the next device's TDI is above the 2.2 pF max_capacitance of sg13g2_IOPadTriOut16mA, whose delay tables reach 15 pF"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["clk", "sb_clk", "rst_n", "trig_ping", "sb_valid", "sb_data", "u_core.sd_clk_phase", "u_core.sd_valid_func", "u_core.sd_data_func", "u_core.trig_done_func", "u_core.stat_fault_func"]
to = ["u_core.u_bsr.chain", "u_core.sb_valid_cell", "u_core.sb_data_cell", "u_core.trig_ping_cell", "u_core.bsr_tdo"]
reason = "Capture-DR of SAMPLE, EXTEST and SCAN_MODE takes the pins and the core's outputs as they stand, asynchronously as IEEE 1149.1 intends, and the captured bits are only shifted out on tdo"

[[crossing]]
scheme = "other"
from = ["u_core.sb_valid_cell", "u_core.sb_data_cell"]
modes = ["shift", "capture"]
reason = "in SCAN_MODE the boundary-scan input cells hold the values that they apply to the core while the chains shift, and the core takes them only in a scan capture"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode every domain reset is rst_n through the delay line, past the synchronisers, and mode capture times it against clk for recovery and removal like the scan inputs"

[[crossing]]
scheme = "other"
from = ["sb_valid"]
modes = ["capture"]
reason = "in SCAN_MODE sb_valid is the scan enable, timed against clk, and also forces on the clock gates of the boundary-scan register on tck; the scan test steps have the tester change it away from the rising edges of tck"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through a two-flop synchroniser in each of the clk, sb_clk and sd_clk_div domains"

[[crossing]]
scheme = "synchroniser"
from = ["trig_ping", "u_core.trig_ping_cell"]
gated_by = ["sb_valid"]
reason = "held for at least four clk cycles by the sender and taken through a two-flop synchroniser; in mode capture the scan enable selects the second stage's data or scan input, and the stitch makes both the first stage's output"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP and the boundary-scan register directly, and is released with tms high, which holds the TAP in Test-Logic-Reset whatever tck edge follows"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sb_rx.u_fifo.g_sync[*].u_wr_to_rd.d", "u_core.u_sb_rx.u_fifo.g_sync[*].u_rd_to_wr.d"]
reason = "Gray-coded write and read pointers of the sample FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sb_rx.overflow_toggle", "u_core.mbist_run", "u_core.mbist_idle", "u_core.u_tap.clear_request", "u_core.u_tap.g_status_sync[*].u_sync.d"]
gated_by = ["sb_valid"]
reason = "levels and toggles that hold for several periods of the receiving clock: FIFO overflow, MBIST run and idle, the STATUS clear request and the status flags; in mode capture the scan enable selects each second stage's data or scan input, both the first stage's output"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sb_rx.u_fifo.storage"]
reason = "FIFO words, read on the clk side only after the synchronised write pointer shows them written, and stable from then until read"

[[crossing]]
scheme = "qualified"
from = ["u_core.mbist_status", "u_core.collar_fail_addr", "u_core.u_collar_*.fail", "u_core.u_mbist.all_done"]
to = ["u_core.u_tap.shared_dr"]
reason = "MBIST results, captured into the TAP only while the synchronised idle flag shows the sequencer stopped"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.captured_causes"]
to = ["u_core.status_clear_mask"]
reason = "causes captured at Capture-DR of STATUS, held until the next Capture-DR and taken by clk on the synchronised clear request"

# scan stitched by the flow after synthesis
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["sd_data"]
stage = "layout"
reason = "scan chains are stitched after synthesis, so the scan flops' and clock gates' scan enables are held low for the comparison, and sd_data carries the chain tails in SCAN_MODE"


# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes to a rising-edge flop from a falling-edge flop or from flops behind another test clock mux; each feeds only a scan data pin"
