# Spirula-SBP top-level targets, for release 1.0 (LEVEL=spirula, the default) or the two-lane
# derivative (LEVEL=spirula_two_lane)
LEVEL ?= spirula
LEVELS := spirula spirula_two_lane
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

# build folders of the level: release 1.0 keeps its own
ifeq ($(LEVEL),spirula)
FLOW_BUILD := build/flow
LEVEL_BUILD := build
else
FLOW_BUILD := build/$(LEVEL)/flow
LEVEL_BUILD := build/$(LEVEL)
endif
export LEVEL

.PHONY: all cases test mutants flow place image early checks scan-shift reset-x bsdl netlist-sims rtl-compare layout-checks rounds antenna-gds extra-drc signoff signoff-level ci clean

all: place

# bench stimulus and expected results from the reference model, for each level
cases:
	$(PYTHON) model/cases.py --design design.json
	$(PYTHON) model/cases.py --design designs/spirula_two_lane.json

# the bench on the RTL and its line and branch coverage, through the sign-off command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(LEVEL_BUILD)/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(LEVEL_BUILD)/signoff/mutants

# implementation through placement, with the timing report of modes func and mbist
flow place:
	$(MAKE) -C flow place timing

# the layout picture of the placed chip
image: place
	$(MAKE) -C flow image

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out $(LEVEL_BUILD)/signoff/early

# floorplan and scan check, the same check on spoiled copies, and the placed design's CI checks
checks: place
	$(MAKE) -C flow ci

# design file and flow settings of the level, and its whole sign-off run, for the project's own checks
ifeq ($(LEVEL),spirula)
LEVEL_DESIGN := design.json
else
LEVEL_DESIGN := designs/$(LEVEL).json
endif
LEVEL_SETTINGS := flow/settings $(wildcard flow/$(LEVEL).settings)
SIGNOFF_RUN := build/signoff/$(LEVEL)

# scan shift through every chain and the boundary-scan register, then spoiled copies that must fail
SCAN_SHIFT = $(PYTHON) tests/scan/scan_shift.py --build $(FLOW_BUILD) --design $(LEVEL_DESIGN) \
  --out $(LEVEL_BUILD)/scan_shift
scan-shift:
	$(MAKE) -C flow stitch
	$(SCAN_SHIFT)
	$(SCAN_SHIFT) --spoil link
	$(SCAN_SHIFT) --spoil length

# four-state run of the RTL from reset, then a copy without one reset that must fail
RESET_X = $(PYTHON) tests/reset/reset_x.py --design $(LEVEL_DESIGN) --out $(LEVEL_BUILD)/reset_x
reset-x:
	$(RESET_X)
	$(RESET_X) --spoil

# BSDL from the RTL, SAMPLE/PRELOAD and EXTEST through the TAP against it, then copies with two
# input cells and two output cells swapped that must fail
BSDL_CHECK = $(PYTHON) tests/bsdl/bsdl_check.py --bsd $(LEVEL_BUILD)/bsdl/spirula.bsd --design $(LEVEL_DESIGN)
bsdl:
	$(PYTHON) flow/scripts/bsdl.py --design $(LEVEL_DESIGN) --out $(LEVEL_BUILD)/bsdl
	$(BSDL_CHECK)
	$(BSDL_CHECK) --spoil input
	$(BSDL_CHECK) --spoil output

# memory BIST and the TAP on a routed netlist: the bench's cases and our own runs at zero delay,
# our own runs with SDF at the slow and fast corners, and spoiled runs that must fail
NETLIST ?= $(FLOW_BUILD)/final.v
NETSIM_OUT ?= $(LEVEL_BUILD)/netsim
netlist-sims:
	$(PYTHON) tests/netlist/netlist_sim.py $(NETLIST) --design $(LEVEL_DESIGN) --settings $(LEVEL_SETTINGS) \
	  --out $(NETSIM_OUT)

# the bench's runs on the RTL and on a netlist at zero delay, with every output pin traced at each clk
# and tck edge and the two traces compared, then a netlist with one gate inverted that must fail
RTL_COMPARE_OUT ?= $(LEVEL_BUILD)/rtl_compare
RTL_COMPARE = $(PYTHON) tests/rtl_compare/rtl_compare.py $(NETLIST) --design $(LEVEL_DESIGN) --out $(RTL_COMPARE_OUT)
rtl-compare:
	$(RTL_COMPARE)
	@if $(RTL_COMPARE) --spoil; then echo "rtl compare passed a spoiled netlist"; exit 1; fi

# utilisation and current density of the routed chip, from the whole sign-off run's reports,
# then spoiled inputs that must fail; and the IR map of both rails from the same run
UTILISATION = $(PYTHON) tests/layout/utilisation.py --report $(SIGNOFF_RUN)/report.json --name $(LEVEL)
CURRENT_DENSITY = $(PYTHON) tests/layout/current_density.py --ir $(SIGNOFF_RUN)/ir \
  --odb $(SIGNOFF_RUN)/layout/final.odb --out $(LEVEL_BUILD)/current_density
layout-checks:
	$(UTILISATION)
	@if $(UTILISATION) --spoil; then echo "utilisation passed a spoiled input"; exit 1; fi
	$(CURRENT_DENSITY)
	@if $(CURRENT_DENSITY) --spoil; then echo "current density passed a spoiled input"; exit 1; fi
	$(PYTHON) tests/layout/ir_map.py $(SIGNOFF_RUN) $(LEVEL_BUILD)/signoff/$(LEVEL)_ir.png

# the lanes' result round count held to its bound on every bench run, then a lowered bound that
# must fail
rounds:
	$(PYTHON) tests/rounds/round_check.py --design $(LEVEL_DESIGN) --out $(LEVEL_BUILD)/rounds
	$(PYTHON) tests/rounds/round_check.py --design $(LEVEL_DESIGN) --out $(LEVEL_BUILD)/rounds --spoil

# the kit's antenna deck in a stricter copy that counts each driver and diode from the metal that
# joins it (tests/layout/antenna_gds.py): two small layouts, of which the one without a diode must
# fail, then the final GDS with the macros' gates and wires
ANTENNA_GDS = $(PYTHON_EXE) tests/layout/antenna_gds.py --out $(LEVEL_BUILD)/antenna_gds
antenna-gds:
	$(ANTENNA_GDS) --spoil
	$(ANTENNA_GDS) --gds $(FLOW_BUILD)/final.gds --def $(FLOW_BUILD)/final.def --threads 4

# the kit's extra DRC rules on the final GDS, apart from the whole run, which leaves them out
EXTRA_DRC = $(LEVEL_BUILD)/extra_drc
extra-drc:
	mkdir -p $(EXTRA_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC)/$(LEVEL).toml
	grep -qx 'extra_rules = true' $(EXTRA_DRC)/$(LEVEL).toml
	signoff run $(EXTRA_DRC)/$(LEVEL).toml --only drc --out $(EXTRA_DRC)/run $(SIGNOFF_ARGS)

# every result from the committed files, both levels side by side: each level's flow to the GDS
# and hand-off views, its whole sign-off run, then the project's own checks, the BSDL check and the
# netlist runs on it. SIGNOFF_ARGS: cores of each level's run, and --record to write its figures
# to runs/signoff.csv.
SIGNOFF_ARGS ?= -j 6
signoff:
	$(MAKE) -j 2 $(addprefix signoff-,$(LEVELS))

signoff-%:
	$(MAKE) -j 1 signoff-level LEVEL=$*

signoff-level:
	$(MAKE) -C flow all handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) scan-shift reset-x layout-checks bsdl rounds netlist-sims antenna-gds

# what CI runs, for both levels
ci:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory test rounds bsdl mutants place early checks LEVEL=$$level || exit 1; \
	done
	@echo "ci: every step passed on $(LEVELS)"

clean:
	rm -rf build/*
