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

![final layout of run r11: SRAMs in red, standard cells in blue (fill and decap left out), soft blockages hatched](runs/layout_r11.png)

The specification is `doc/specification.rst` with `doc/interface.rst`; the
review findings are in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## State

The design is **not signed off**. The RTL is frozen at commit 19885db and
the outline with it. Run r11 was `make signoff` from a clean checkout of
commit ace5fb3: the flow reached GDS with no router marker and no antenna
violation, and `signoff run --record` gave SIGNOFF FAIL with 25 checks
passed (DRC, LVS, IR drop, power, setup in every mode among them) and four
failed: structure, electrical, slack and clocks (record r11,
`runs/signoff.csv`). The structure miss is closed in the configuration
since commit 6f22bf2. The flow of commits 1ca76f2 and b7133e2 repairs the
other three after global routing. Run r13 carried it and stopped on a fault of
the hook, which is now fixed (record r13), so the repairs are not yet
routed or signed off. The kit-update ECO is open.

Figures come from run r11 (commit ace5fb3, sign-off's extracted
parasitics) unless the row names another run. Every figure that rests on
the SRAMs' typical-only views is an estimate.

| target (customer requirement) | measured | source | state |
|---|---|---|---|
| core clock 82 MHz, `func`, slow corner | setup slack +0.342 ns | `signoff run`, r11 | met |
| fabric clock 50 MHz | met in the same run (worst `func` path +0.342 ns over both clocks) | `signoff run`, r11 | met |
| scan shift and capture at 25 MHz | setup +7.30 ns in both; removal of `rst_n` at the reset synchronizer in `capture` -0.464 ns at ss, -0.166 ns at ff | `signoff run`, r11 | **missed**; repair in the flow from 1ca76f2 and b7133e2, not yet signed off |
| hold at the fast corner | +0.129 ns in `func` and `shift` | `signoff run`, r11 | met |
| uncertainty, port budgets, drivers and loads | every item of `sdc` and `constrained` passes | `signoff run`, r11 | met |
| slew, capacitance, clock-pin slew | 1,495 pins over 1.0 ns (worst 1.504 ns), 8 SRAM outputs over 27.56 fF, 1,313 clock pins over 150 ps at tt, port skew 0.657 ns at one register against 0.5 | `signoff run`, r11 | **missed**; repair in the flow from 1ca76f2 and b7133e2, not yet signed off |
| insertion delay at most 3.5 ns on each clock | `clk` 4.170 ns at ss (2.335 tt, 1.535 ff); `hclk` 0.894 ns | `scripts/insertion_delay.tcl` on sign-off's SPEF, r11 | **missed at the slow corner** |
| hold buffers under 8% of cell area | 1.0% | `scripts/hold_buffers.tcl`, r11 | met |
| 4:3 rectangle at 46% starting utilization, fixed at freeze | die 2544.72 x 1909.44 um (4,858,990 um2), core 2524.48 x 1887.68 um, 45.97% | floorplan check, r11 | met and fixed |
| map west, detections east, AHB-Lite and scan south | every pin on its edge | floorplan check, r11 | met |
| signals on met1 to met4, grid on met4 and met5 | routing check passes, no signal above met4 | `signoff run`, r11 | met |
| static IR drop at most 3% per rail, 10 mW a SRAM | 0.39% on VDD (7.07 mV), 0.39% on VSS, fed at the met5 strap ends on the west and east edges | `signoff run`, r11 | met (estimate: SRAM power from `power.macro_mw`) |
| DRC and LVS | 0 markers of the KLayout deck; LVS clean with the SRAMs as black boxes | `signoff run`, r11 | met |
| about 37,000 placed cells and nine SRAMs | 68,103 synthesized, 84,153 placed with buffers, diodes and taps | `signoff run`, r11 | **over the plan**, see the specification (Size and lane count) |
| one tile every 4,096 cycles with eight extractions | 3,551 cycles at most | bench run `workload`, r11 | met |
| power | 163 mW on the workload at tt, 118 mW of it in the SRAMs | `signoff run`, r11 | estimate |
| testbench, coverage, mutants | bench and gate-level runs pass; lines 99.6%, branches 98.8%; mutants 30 of 30, and 18 of 20 in control logic | `signoff run`, r11 | pass |
| scan chains | 8,627 of 8,627 flip-flops in eight chains, shift simulation passes on the final layout | `make scan-shift`, r11 | met |
| clock-domain crossings, equivalence | every crossing listed and of its structure; final netlist equal to the synthesized one and to the RTL | `signoff run`, r11 | pass |
| kit-update ECO | not started | | open |
| sign-off (`make signoff`, whole, recorded) | SIGNOFF FAIL: structure, electrical, slack, clocks | r11 | open |

Open items, in the order they will be taken:

- a routed and signed-off run of the repairs after global routing, then
  `make signoff` from a clean checkout of it with `--record`;
- insertion delay on `clk` at the slow corner (4.170 ns, r11);
- the kit-update ECO.

Known weaknesses:

- Five mutants survive over the two draws of the mutant check, and no test
  that the specification supports catches them: `recover` inverted in the
  update of the lane half-word select of `clean_engine` (`half` is always
  0 where it is read, so the mutant is equivalent); `!settle_wait` stuck at
  1 (a decision one cycle earlier, which the specification leaves free);
  `res_qualified` never reset (always read with the reset `res_valid`);
  `capture` stuck at 1 for `wdata` in `cfar_regs` (visible only with a
  reset shorter than the specified minimum); the sorter's clock enable
  stuck at 1 (a power-saving enable whose extra loads nothing reads).
- The clock-pin repeaters of commits 1ca76f2 and b7133e2 are added after global
  routing, below the tree builder's levels, so the tree's own clusters do
  not yet meet the clock-pin slew by themselves.
- A repair on the routed database stopped with DRT-1010 on wires that the
  router could not read back (record r11), so the last repairs run before
  detailed routing and no post-route ECO stage exists yet.
- With half the slew and capacitance limits kept in hand, repair after
  global routing took about 80 minutes in run r13, which makes a full
  run about five hours long.
- Global routing of run r13 left 5 overflows that were not read.
- The cell count is 1.8 times the plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfar_top` is the top |
| `model/` | bit-accurate Python model and the generator of `tests/cases/` |
| `tests/cases/` | test tiles, configurations and expected beats, written by `model/gen_cases.py` |
| `tb/` | self-checking testbench (`cfar_tb`, twelve runs) and the four-state reset check |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | own checks and reports: floorplan and scan targets, scan shift, insertion delay, hold-buffer share, placed timing, reset X check, IR feed points |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, in `build/cfar` |
| `make signoff` | the flow to GDS, `signoff run signoff/cfar.toml --record` whole, then every own check; fails where any fails |
| `make own-checks` | scan shift, four-state reset, insertion delay at three corners, hold-buffer share and floorplan check on the final layout |
| `make handoff` | the hand-off views of the final layout in `build/cfar/handoff`: GDS, abstract LEF, Liberty and SPEF at the three sign-off corners, the netlist with and without supplies, and the SDC of each mode |
| `python3 model/gen_cases.py` | writes every case in `tests/cases/` |

`build/` is a scratch folder and is never committed.
