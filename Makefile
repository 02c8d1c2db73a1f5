# Spirula-SBP top-level targets
SIGNOFF_CONFIG := signoff/spirula.toml
PYTHON ?= python3

.PHONY: all cases test mutants flow place image early checks scan-shift reset-x bsdl netlist-sims layout-checks signoff ci clean

all: place

# bench stimulus and expected results from the reference model
cases:
	$(PYTHON) model/cases.py

# the bench on the RTL, through the sign-off command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# implementation through placement, with the timing report of modes func and mbist
flow place:
	$(MAKE) -C flow place timing

# the layout picture of the placed chip
image: place
	$(MAKE) -C flow image

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

# floorplan and scan check, the same check on spoiled copies, and the placed design's CI checks
checks: place
	$(MAKE) -C flow ci

# scan shift through every chain and the boundary-scan register, then spoiled copies that must fail
scan-shift:
	$(MAKE) -C flow stitch
	$(PYTHON) tests/scan/scan_shift.py
	$(PYTHON) tests/scan/scan_shift.py --spoil link
	$(PYTHON) tests/scan/scan_shift.py --spoil length

# four-state run of the RTL from reset, then a copy without one reset that must fail
reset-x:
	$(PYTHON) tests/reset/reset_x.py
	$(PYTHON) tests/reset/reset_x.py --spoil

# BSDL from the RTL, SAMPLE/PRELOAD and EXTEST through the TAP against it, then copies with two
# input cells and two output cells swapped that must fail
bsdl:
	$(PYTHON) flow/scripts/bsdl.py --out build/bsdl
	$(PYTHON) tests/bsdl/bsdl_check.py
	$(PYTHON) tests/bsdl/bsdl_check.py --spoil input
	$(PYTHON) tests/bsdl/bsdl_check.py --spoil output

# memory BIST and the TAP on a routed netlist: the bench's cases and our own runs at zero delay,
# our own runs with SDF at the slow and fast corners, and spoiled runs that must fail
NETLIST ?= build/flow/final.v
NETSIM_OUT ?= build/netsim
netlist-sims:
	$(PYTHON) tests/netlist/netlist_sim.py $(NETLIST) --out $(NETSIM_OUT)

# utilisation and current density of the routed chip, from the whole sign-off run's reports,
# then spoiled inputs that must fail; and the IR map of both rails from the same run
layout-checks:
	$(PYTHON) tests/layout/utilisation.py
	@if $(PYTHON) tests/layout/utilisation.py --spoil; then echo "utilisation passed a spoiled input"; exit 1; fi
	$(PYTHON) tests/layout/current_density.py
	@if $(PYTHON) tests/layout/current_density.py --spoil; then echo "current density passed a spoiled input"; exit 1; fi
	$(PYTHON) tests/layout/ir_map.py build/signoff/spirula build/signoff/spirula_ir.png

# every result from the committed files: the flow to the GDS and hand-off, the whole sign-off run,
# the project's own checks, the BSDL and the netlist runs of memory BIST and the TAP
# SIGNOFF_ARGS: cores, and --record to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?= -j 10
signoff:
	$(MAKE) -C flow all handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) scan-shift reset-x layout-checks bsdl netlist-sims

ci: test bsdl mutants place early checks
	@echo "ci: every step passed"

clean:
	rm -rf build/*
