# ALAVUS-CFAR: CFAR detection and CLEAN extraction block

This repository holds one hard block of a bistatic sensing receiver SoC. The
block takes delay-Doppler magnitude maps as tiles of 64 x 32 cells on a 32-bit
AXI4-Stream, finds targets with an ordered-statistic CFAR detector (5 x 5
window, 3 x 3 guard, programmable k-th of 16 reference cells) and a
DERIV-style peak qualifier, extracts up to eight targets a tile with CLEAN
(a 9 x 9 point-spread template subtracted in place, the 13 x 13 region
re-tested), and sends the target list on a 64-bit AXI4-Stream. An AHB-Lite
slave on its own clock sets it up. It is built flat on sky130hd at 82 MHz
with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![placed block](runs/layout_placed.png)

The specification is `doc/specification.rst` with `doc/interface.rst`; the
review findings are in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## State

The design is **not signed off**. RTL, model, testbench, constraints and the
flow through detailed placement are in place. Clock tree, routing, GDS, the
whole sign-off and the kit-update ECO are open. The RTL is not frozen.

Figures below come from commit ed341a5 (run r06 of `runs/runs.rst`, flow
through detailed placement) and from the testbench at the same commit.
Placed timing is at ss_100C_1v60 with placement parasitics and ideal clocks,
so it is an estimate before the clock tree; every figure that rests on the
SRAMs' typical-only views is an estimate too.

| target (customer requirement) | measured | source | state |
|---|---|---|---|
| core clock 82 MHz, `func`, slow corner | worst setup slack +1.501 ns, TNS 0 | r06, placed | met at placement, not signed off |
| fabric clock 50 MHz | worst `hclk` slack +6.67 ns | r06, placed | met at placement, not signed off |
| scan shift 25 MHz | worst setup slack +7.481 ns | r06, placed | met at placement, not signed off |
| scan capture 25 MHz | -12.503 ns on one path (`rst_n` through the test bypass to the register slave's reset-state synchronizer, under the 10 ns crossing bound) | r06, placed | **open** |
| hold at the fast corner | -0.279 ns before the tree (slow corner shown) | r06, placed | open, no tree or hold repair yet |
| uncertainty 0.35 ns setup, 0.05 ns hold; port budgets 5.5, 4.9 and 10 ns; buf_2 driver, 15 fF | in the SDC of every mode | `signoff run --early`, CI | constraints pass the early check |
| insertion delay at most 3.5 ns on each clock | not measured | | open, no clock tree yet |
| hold buffers under 8% of cell area | not measured | | open |
| 4:3 rectangle at 46% starting utilization | die 2544.72 x 1909.44 um, aspect 1.3327, 45.97% | floorplan check, r06 | met; the outline is not frozen |
| map west, detections east, AHB-Lite and scan south | 212 pins on their edges | floorplan check, r06 | met |
| signals on met1 to met4, grid on met4 and met5 | flow settings and grid held by the floorplan check | r06 | set; routing not reached |
| static IR drop at most 3% per rail, 10 mW a SRAM | not measured | | open |
| about 37,000 placed cells and nine SRAMs | 68,164 synthesized, 72,968 placed (taps aside) | r02, r06 | **over the plan**, see the specification (Size and lane count) |
| one tile every 4,096 cycles with eight extractions | 3,551 cycles at most (FIGURE tile_cycles) | workload run of the testbench | met in RTL simulation |
| testbench, coverage, mutants | twelve runs pass; lines 99.6%, branches 98.8%; mutants 30 of 30, and 18 of 20 in control logic | `make ci` at ed341a5 | pass |
| kit-update ECO | not started | | open |
| sign-off (`signoff run signoff/cfar.toml`, whole) | not run | | open |

Open items, in the order they will be taken:

- clock tree with the designed trunk, routing, GDS and the whole sign-off in
  every mode and corner; insertion delay, hold-buffer area and IR drop by the
  project's own scripts;
- the `capture` path from `rst_n` to the register slave's synchronizer of
  the core reset state (run r06);
- RTL freeze and the frozen outline;
- the kit-update ECO.

Known weaknesses: two mutants of `clean_engine` survive in the control draw
(`!settle_wait` stuck at 1, which only moves a decision one cycle earlier and
changes no output beat, and `recover` inverted in the update of the lane
half-word select), and a second draw (`--seed 2`) left five more survivors.
The placement packs the logic into the central band, so the tile store's
write registers are far from the port-0 pins of the outer channels.
Congestion has not been read, since global routing has not been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfar_top` is the top |
| `model/` | bit-accurate Python model and the generator of `tests/cases/` |
| `tests/cases/` | test tiles, configurations and expected beats, written by `model/gen_cases.py` |
| `tb/` | self-checking testbench (`cfar_tb`, twelve runs) and the four-state reset check |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | own checks and reports: floorplan and scan targets, placed timing, reset X check |
| `signoff/` | sign-off configuration `cfar.toml`, the specification's limits, open items |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3 and the sky130A PDK in
`$PDK_ROOT`. Sign-off is the installed `signoff` command, configured in
`signoff/cfar.toml`; only its SIGNOFF PASS signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and the floorplan check; ends with a count of passed and failed steps |
| `make bench` | lock, design and testbench checks |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/cfar` |
| `python3 model/gen_cases.py` | writes every case in `tests/cases/` |

`build/` is a scratch folder and is never committed.
