# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip, `spirula`, on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband
(four a side) from a sample bus, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell by vernier against the previous ping's phase history, and sends binned soundings
(across-track distance and depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM
macros and an IEEE 1149.1 TAP with boundary scan, memory BIST and scan access through the bus
pads.

![routed chip, r12](doc/images/spirula_routed_r12.png)

*The routed chip of run r12: pad ring with bond pads, the delay-line and replica rows at the top
with the compression lane between them, the echo and phase-history rows at the bottom with the
back end between and above them.*

## State

The RTL, the reference model, the testbench and the whole flow run on the full chip, and CI holds
the part up to placement. Run r12 took the current RTL through every stage to a sealed and filled
GDS with the hand-off views, and the whole sign-off run was made on it. The design is **not signed
off**: the routed chip misses setup at the slow corner by @SETUP@ ns on nets that detour round a
macro row, and every other miss of the sign-off run stands in `signoff/pending` with its figure.

The RTL is frozen at commit 27f4cf2, the RTL of run r12. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run r12 (RTL of 27f4cf2, flow of commit @FLOWCOMMIT@) and from the whole sign-off
run on its database (`signoff run signoff/spirula.toml`, report in `runs/r12_full_pass.rst`),
unless a row says otherwise.

| target | requirement | result | source |
|---|---|---|---|
@TARGETS@

## Building and testing
## Building and testing

The project needs the `signoff` command of this machine (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator and Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, early checks, floorplan checks (`.ci/run` calls it) |
| `make test` | `signoff run signoff/spirula.toml --only lock,design,bench` |
| `make cases` | regenerates the bench's stimulus and expected results from the model into `tests/cases/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement (`flow/Makefile`) |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan and scan check, and the same check on spoiled copies, which must fail |
| `make signoff` | every stage to the GDS and hand-off views, the whole sign-off run, then the project's own checks |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset simulations, each with a spoiled copy that must fail |
| `make layout-checks` | utilisation of the routed chip against 52% and current density of the grid against 56% of the DC limit, from the whole sign-off run's reports, each with a spoiled input that must fail |
| `make -C flow all handoff` | the flow alone, from synthesis to the GDS, the layout picture and the hand-off views in `build/flow/handoff/` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the wrappers of kit cells |
| `model/` | bit-accurate Python model and the scenario generator of the bench |
| `tb/`, `tests/cases/` | the testbench, SRAM models with a fault plusarg, generated stimulus |
| `tests/scan/`, `tests/reset/`, `tests/layout/` | the project's own checks: scan shift, four-state reset, utilisation and current density |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `bscan`, `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification: plan, interface, compression, sounding, test, verification, review |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

@OPEN@
