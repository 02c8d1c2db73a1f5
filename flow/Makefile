# Physical flow of a level: make -C flow place, or make -C flow place LEVEL=spirula_two_lane

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)

# Release 1.0 keeps its own paths; the derivative takes its design file, build folder and the
# settings that differ from release 1.0's.
LEVEL    ?= spirula
ifeq ($(LEVEL),spirula)
DESIGN   ?= design.json
BUILD    ?= $(ROOT)/build/flow
else
DESIGN   ?= designs/$(LEVEL).json
BUILD    ?= $(ROOT)/build/$(LEVEL)/flow
endif
PYTHON   ?= python3
OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON_EXE ?= $(PYTHON)

SETTINGS := $(FLOW_DIR)/settings $(wildcard $(FLOW_DIR)/$(LEVEL).settings)
include $(SETTINGS)
export $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[?:]*=.*/\1/p' $(SETTINGS))
export FLOW_DIR BUILD PYTHON ROOT LEVEL
export TMPDIR ?= /tmp

# sources and defines of the level, from its design file
RTL_FILES ?= $(shell $(PYTHON) $(FLOW_DIR)/scripts/rtl_files.py $(ROOT) $(DESIGN))
SYNTH_DEFINES ?= $(shell $(PYTHON) $(FLOW_DIR)/scripts/rtl_files.py $(ROOT) $(DESIGN) --defines)
LANES ?= $(patsubst SPIRULA_LANES=%,%,$(filter SPIRULA_LANES=%,$(SYNTH_DEFINES)))
export RTL_FILES SYNTH_DEFINES LANES

# Constraints of mode func come from the constraints folder once it exists.
FUNC_SDC ?= $(firstword $(wildcard $(ROOT)/constraints/func.sdc) $(BUILD)/func_clocks.sdc)
export FUNC_SDC
SDC_INPUTS = $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard $(dir $(FUNC_SDC))*.sdc $(dir $(FUNC_SDC))*.tcl))

STAGE    = $(PYTHON) $(FLOW_DIR)/scripts/stage.py --build $(BUILD)
SCRIPTS  = $(FLOW_DIR)/scripts
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_LAYOUT = $(OPENROAD) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_SCRIPTS = $(SCRIPTS)/corners.tcl $(SCRIPTS)/stage_report.tcl

# The clock tree starts from the scan-stitched database; CTS_INPUT=place skips the stitch.
CTS_INPUT ?= stitch

.PHONY: all synth floorplan scan pdn place timing image check ci ci-checks check-fails lanes record clean stitch
.PHONY: cts grt route eco gds handoff image-routed congestion-map timing-cts timing-grt timing-route timing-final timing-capture

all: synth floorplan scan pdn place timing image check stitch cts timing-cts grt timing-grt route timing-route eco timing-final gds image-routed congestion-map

synth:
	@mkdir -p $(BUILD)
	@$(STAGE) synth --prefixes SYNTH_ --variables RTL_FILES \
	  --inputs $(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/synth_report.py \
	  --outputs $(BUILD)/synth.v $(BUILD)/reports/synth_area.json \
	  -- $(YOSYS) -q -l $(BUILD)/logs/yosys.log -c $(SCRIPTS)/synth.tcl

floorplan: synth
	@$(STAGE) floorplan --prefixes FLOOR_ \
	  --inputs $(BUILD)/synth.v $(BUILD)/reports/synth_area.json $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/floorplan.odb \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/floorplan.tcl

scan: floorplan
	@$(STAGE) scan --prefixes SCAN_ \
	  --inputs $(BUILD)/floorplan.odb $(SCRIPTS)/scan.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/scan.odb \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/scan.tcl

pdn: scan
	@$(STAGE) pdn --prefixes PDN_ \
	  --inputs $(BUILD)/scan.odb $(SCRIPTS)/pdn.tcl \
	  --outputs $(BUILD)/pdn.odb \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/pdn.tcl

$(BUILD)/func_clocks.sdc: $(SCRIPTS)/func_clocks.tcl
	@mkdir -p $(BUILD)
	cp $< $@

place: pdn $(FUNC_SDC)
	@$(STAGE) place --prefixes PLACE_ ROUTE_ --variables FUNC_SDC \
	  --inputs $(BUILD)/pdn.odb $(SDC_INPUTS) $(SCRIPTS)/place.tcl $(SCRIPTS)/fanout_tree.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/place.odb \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/place.tcl

timing: place
	@$(STAGE) timing --prefixes STA_ --variables FUNC_SDC \
	  --inputs $(BUILD)/place.odb $(SDC_INPUTS) $(SCRIPTS)/report_timing.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/reports/place_timing.json \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/report_timing.tcl
	@STA_MODE=mbist $(STAGE) timing_mbist --prefixes STA_ --variables FUNC_SDC \
	  --inputs $(BUILD)/place.odb $(SDC_INPUTS) $(SCRIPTS)/report_timing.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/reports/place_timing_mbist.json \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/report_timing.tcl

# scan chains stitched by placement, between place and cts
stitch: place
	@$(STAGE) stitch --prefixes SCAN_ PLACE_TREE_ \
	  --variables FUNC_SDC SYNTH_DONT_USE PLACE_REPAIR_TIMING PLACE_HOLD_CLOCK_NETS \
	  --inputs $(BUILD)/place.odb $(SDC_INPUTS) $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/fanout_tree.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/stitch.odb $(BUILD)/stitch.v $(BUILD)/reports/scan_chains.txt \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/scan_stitch.tcl

# Setup repair runs with the slow corner alone, hold repair with both, each in a session of its own.
cts: $(CTS_INPUT)
	@CTS_INPUT_DB=$(BUILD)/$(CTS_INPUT).odb STA_CORNERS=slow $(STAGE) cts --prefixes CTS_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS STA_CORNERS GRT_LAYER_ADJUSTMENTS \
	    GRT_MACRO_BLOCKED_LAYERS GRT_CONGESTION_ITERATIONS \
	  --inputs $(BUILD)/$(CTS_INPUT).odb $(SDC_INPUTS) $(SCRIPTS)/cts.tcl $(SCRIPTS)/fanout_tree.tcl \
	    $(SCRIPTS)/clock_branches.tcl $(SCRIPTS)/test_clock_taps.tcl $(SCRIPTS)/route_layers.tcl \
	    $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/cts_setup.odb \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/cts.tcl
	@$(STAGE) cts_hold --prefixes CTS_ --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS \
	  --inputs $(BUILD)/cts_setup.odb $(SDC_INPUTS) $(SCRIPTS)/cts_hold.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/cts.odb \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/cts_hold.tcl

grt: cts
	@STA_CORNERS=slow $(STAGE) grt --prefixes GRT_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS STA_CORNERS \
	  --inputs $(BUILD)/cts.odb $(SDC_INPUTS) $(SCRIPTS)/grt.tcl $(SCRIPTS)/macro_diodes.tcl $(SCRIPTS)/route_layers.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/grt_setup.odb \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/grt.tcl
	@$(STAGE) grt_hold --prefixes GRT_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS CTS_HOLD_BUFFER_PERCENT \
	  --inputs $(BUILD)/grt_setup.odb $(SDC_INPUTS) $(SCRIPTS)/grt_hold.tcl $(SCRIPTS)/macro_diodes.tcl $(SCRIPTS)/route_layers.tcl \
	    $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/grt.odb $(BUILD)/route.guide \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/grt_hold.tcl

route: grt
	@$(STAGE) route --prefixes DRT_ PEX_ --variables FUNC_SDC ROUTE_SIGNAL_LAYERS \
	  --inputs $(BUILD)/grt.odb $(SDC_INPUTS) $(SCRIPTS)/route.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/route.odb $(BUILD)/route.def $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/route.tcl

# final.odb is the routed database after the ECO, which repairs nothing when nothing is left:
# a setup pass at the slow corner alone, a hold pass of the scan paths under mode capture, then a
# hold pass at both corners with the last single-pin fixes in its session (eco_last.tcl)
eco: route timing-route
	@ECO_PASS=setup STA_CORNERS=slow $(STAGE) eco_setup --prefixes ECO_ PEX_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS DRT_FILL_CELLS DRT_END_ITERATION \
	    DRT_ANTENNA_ROUNDS GRT_LAYER_ADJUSTMENTS GRT_MACRO_DIODE GRT_MACRO_DIODE_REACH STA_CORNERS \
	  --inputs $(BUILD)/route.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef $(BUILD)/reports/route_slow.json \
	    $(SDC_INPUTS) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/macro_diodes.tcl $(SCRIPTS)/buffer_chains.tcl $(SCRIPTS)/fanout_tree.tcl $(SCRIPTS)/route_layers.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/eco_setup.odb \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/eco.tcl
	@ECO_PASS=test ECO_TEST_SDC=$(dir $(FUNC_SDC))capture.sdc $(STAGE) eco_test --prefixes ECO_ PEX_ FIX_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS DRT_FILL_CELLS DRT_END_ITERATION \
	    DRT_ANTENNA_ROUNDS GRT_LAYER_ADJUSTMENTS GRT_MACRO_DIODE GRT_MACRO_DIODE_REACH \
	  --inputs $(BUILD)/eco_setup.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef \
	    $(SDC_INPUTS) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_test.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/macro_diodes.tcl $(SCRIPTS)/buffer_chains.tcl $(SCRIPTS)/fanout_tree.tcl $(SCRIPTS)/route_layers.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/eco_test.odb \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/eco_test.tcl
	@ECO_PASS=hold ECO_HOLD_INPUT=eco_test $(STAGE) eco --prefixes ECO_ PEX_ FIX_ \
	  --variables FUNC_SDC SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS DRT_FILL_CELLS DRT_END_ITERATION \
	    DRT_ANTENNA_ROUNDS GRT_LAYER_ADJUSTMENTS GRT_MACRO_DIODE GRT_MACRO_DIODE_REACH \
	  --inputs $(BUILD)/eco_test.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef \
	    $(SDC_INPUTS) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_last.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/macro_diodes.tcl $(SCRIPTS)/buffer_chains.tcl $(SCRIPTS)/fanout_tree.tcl $(SCRIPTS)/route_layers.tcl $(LAYOUT_SCRIPTS) \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final_slow.spef $(BUILD)/final_typ.spef $(BUILD)/final_fast.spef $(BUILD)/final.v \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/eco_last.tcl

gds: eco
	@$(STAGE) gds --prefixes GDS_ \
	  --inputs $(BUILD)/final.def $(SCRIPTS)/gds.py $(SCRIPTS)/fill_layout.py $(SCRIPTS)/metal_fill.py $(SCRIPTS)/activ_fill.py \
	  --outputs $(BUILD)/final.gds \
	  -- $(PYTHON_EXE) $(SCRIPTS)/gds.py $(BUILD)/final.def $(BUILD)/final.gds $(SYNTH_TOP)

# hand-off views, the constraints one mode a session and the Liberty one corner a session
HANDOFF_MODES = func mbist shift bscan capture
handoff: eco gds
	@$(STAGE) handoff --variables FUNC_SDC \
	  --inputs $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_typ.spef $(BUILD)/final_fast.spef \
	    $(SDC_INPUTS) $(SCRIPTS)/handoff.tcl $(SCRIPTS)/libs.tcl \
	  --outputs $(BUILD)/handoff/spirula.lef $(BUILD)/handoff/spirula.v $(BUILD)/handoff/spirula_physical.v \
	    $(BUILD)/handoff/spirula_slow.spef $(BUILD)/handoff/spirula_typ.spef $(BUILD)/handoff/spirula_fast.spef \
	  -- $(OPENROAD_LAYOUT) $(SCRIPTS)/handoff.tcl
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(STAGE) handoff_sdc_$$mode --variables FUNC_SDC HANDOFF_MODE \
	    --inputs $(BUILD)/final.odb $(SDC_INPUTS) $(SCRIPTS)/handoff_sdc.tcl $(SCRIPTS)/libs.tcl \
	    --outputs $(BUILD)/handoff/spirula_$$mode.sdc \
	    -- $(OPENROAD_LAYOUT) $(SCRIPTS)/handoff_sdc.tcl || exit 1; \
	done
	@for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner $(STAGE) handoff_$$corner --variables FUNC_SDC HANDOFF_CORNER \
	    --inputs $(BUILD)/final.odb $(BUILD)/final_$$corner.spef $(SDC_INPUTS) $(SCRIPTS)/handoff_liberty.tcl \
	    --outputs $(BUILD)/handoff/spirula_$$corner.lib \
	    -- $(OPENROAD_LAYOUT) $(SCRIPTS)/handoff_liberty.tcl || exit 1; \
	done
	cp $(BUILD)/final.gds $(BUILD)/handoff/spirula.gds

image-routed: eco
	@$(STAGE) image_routed \
	  --inputs $(BUILD)/final.def $(SCRIPTS)/image.py \
	  --outputs $(BUILD)/spirula_routed.png \
	  -- $(PYTHON_EXE) $(SCRIPTS)/image.py $(BUILD)/final.def $(BUILD)/spirula_routed.png

# congestion map of the global routes: the fullest routing layer of each gcell
congestion-map: grt
	@CONGESTION_DB=$(BUILD)/grt.odb CONGESTION_TABLE=$(BUILD)/reports/grt_gcells.txt \
	  CONGESTION_LAYERS="$(filter-out 0.% 1,$(GRT_LAYER_ADJUSTMENTS))" $(STAGE) congestion_map \
	  --variables ROUTE_SIGNAL_LAYERS GRT_LAYER_ADJUSTMENTS \
	  --inputs $(BUILD)/grt.odb $(SCRIPTS)/congestion_dump.tcl $(SCRIPTS)/congestion_map.py $(SCRIPTS)/png_file.py \
	  --outputs $(BUILD)/spirula_congestion.png \
	  -- sh -c '$(OPENROAD_RUN) $(SCRIPTS)/congestion_dump.tcl && \
	    $(PYTHON) $(SCRIPTS)/congestion_map.py $(BUILD)/reports/grt_gcells.txt $(BUILD)/spirula_congestion.png $(GRT_LAYER_ADJUSTMENTS)'

# timing of a layout database at each corner, one session a corner as sign-off reads it, on
# extracted parasitics where the stage wrote them (second argument)
define layout_timing
	@for corner in slow typ fast; do \
	  STA_STAGE=$(1) STA_CORNER=$$corner $(STAGE) timing_$(1)_$$corner --variables FUNC_SDC STA_STAGE STA_CORNER \
	    --inputs $(BUILD)/$(1).odb $(if $(2),$(BUILD)/$(1)_$$corner.spef) $(SDC_INPUTS) $(SCRIPTS)/layout_timing.tcl \
	      $(SCRIPTS)/clock_branches.tcl \
	    --outputs $(BUILD)/reports/$(1)_$$corner.json \
	    -- $(OPENROAD_LAYOUT) $(SCRIPTS)/layout_timing.tcl || exit 1; \
	  grep "^$(1)_$$corner:" $(BUILD)/logs/timing_$(1)_$$corner.log; \
	done
endef

timing-cts: cts
	$(call layout_timing,cts)

timing-grt: grt
	$(call layout_timing,grt)

timing-route: route
	$(call layout_timing,route,extracted)

timing-final: eco
	$(call layout_timing,final,extracted)

# scan capture (constraints/capture.sdc) on the final database, one corner a session: the flow's
# own report for repair, which sign-off's timing of mode capture judges
CAPTURE_SDC = $(dir $(FUNC_SDC))capture.sdc
timing-capture: eco
	@for corner in slow fast; do \
	  STA_STAGE=final STA_CORNER=$$corner STA_MODE=capture STA_SDC=$(CAPTURE_SDC) \
	  $(STAGE) timing_final_capture_$$corner --variables FUNC_SDC STA_STAGE STA_CORNER STA_MODE STA_SDC \
	    --inputs $(BUILD)/final.odb $(BUILD)/final_$$corner.spef $(SDC_INPUTS) $(SCRIPTS)/layout_timing.tcl \
	      $(SCRIPTS)/clock_branches.tcl \
	    --outputs $(BUILD)/reports/final_capture_$$corner.json \
	    -- $(OPENROAD_LAYOUT) $(SCRIPTS)/layout_timing.tcl || exit 1; \
	  grep "^final_capture_$$corner:" $(BUILD)/logs/timing_final_capture_$$corner.log; \
	done

image: place
	@$(STAGE) image \
	  --inputs $(BUILD)/place.def $(SCRIPTS)/image.py \
	  --outputs $(BUILD)/spirula_placed.png \
	  -- $(PYTHON_EXE) $(SCRIPTS)/image.py $(BUILD)/place.def $(BUILD)/spirula_placed.png

# floorplan and scan targets on the placed design
check: place
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl

# constraints, endpoints, macros and supplies of the placed design
ci-checks: place
	$(OPENROAD_RUN) $(SCRIPTS)/ci_checks.tcl

# what CI runs after placement
ci: check check-fails ci-checks

# the same check on spoiled copies must fail
check-fails: place
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD_RUN) $(SCRIPTS)/spoil_floorplan.tcl
	@for case in rotated_macro narrow_channel moved_pad unjoined_pad; do \
	  if CHECK_DB=$(BUILD)/spoiled_$$case.odb $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl \
	       > $(BUILD)/logs/check_$$case.log 2>&1; then \
	    echo "check passed the spoiled copy $$case"; exit 1; \
	  else grep FAIL $(BUILD)/logs/check_$$case.log | head -3; fi; \
	done
	@sed 's/^FLOOR_UTILISATION .*/FLOOR_UTILISATION = 60/' $(FLOW_DIR)/settings > $(BUILD)/settings_spoiled
	@if CHECK_DB=$(BUILD)/place.odb CHECK_SETTINGS=$(BUILD)/settings_spoiled \
	     $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/logs/check_settings.log 2>&1; then \
	  echo "check passed the spoiled settings"; exit 1; \
	else grep FAIL $(BUILD)/logs/check_settings.log | head -3; fi
	@echo "check-fails: every spoiled copy was caught"

# trial synthesis of each lane count
lanes:
	@for lanes in 1 2 3; do \
	  $(MAKE) --no-print-directory synth SYNTH_DEFINES=SPIRULA_LANES=$$lanes BUILD=$(BUILD)/lanes$$lanes || exit 1; \
	done
	@$(PYTHON) $(SCRIPTS)/lanes_table.py $(BUILD)/lanes1 $(BUILD)/lanes2 $(BUILD)/lanes3

# a row of the run table, for a run named on the command line (RUN=r06-name)
record:
	@test -n "$(RUN)" || { echo "record: name the run with RUN="; exit 1; }
	$(PYTHON) $(SCRIPTS)/record_run.py $(BUILD) $(ROOT)/runs/runs.csv $(RUN)

clean:
	rm -rf $(BUILD)
