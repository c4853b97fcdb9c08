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

![final layout of run r15: SRAMs in red, standard cells in blue (fill and decap left out), soft blockages hatched](runs/layout_r15.png)

The specification is `doc/specification.rst` with `doc/interface.rst`; the
review findings are in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## State

The design is **not signed off**. The RTL is frozen at commit 19885db and
the outline with it. Run r15 was `make signoff` from a clean checkout of
commit 6e2c77e, recorded in `runs/signoff.csv`: the flow reached GDS with
no router marker, and sign-off gave SIGNOFF FAIL with 25 checks passed
(DRC, LVS, IR drop, power, setup and hold in every mode among them). The
misses are one SRAM input over the antenna ratio, 8 slew pins and 3 SRAM
outputs over their limits, and port skew of 0.531 ns at stream port
registers (record r15). The fourth failed item, the pending row of the
reset removal, is removed, since the removal now passes. Insertion delay
at the slow corner stays missed.

A repair stage after detailed routing (`flow/route_eco.tcl`) answers the
r15 misses on extracted parasitics. On run r14 its first round cleared
every slew, port-skew and antenna miss, but its incremental routes kept
43 shorts and spacing misses (record r14). The stage is now the last step
of routing and routes every net again from the guides after its first
round. No whole run of the flow with it is recorded yet, so the figures
below come from r15, without it. The kit-update ECO is open.

Figures come from run r15 (commit 6e2c77e, sign-off's extracted
parasitics) unless the row names another run. Every figure that rests on
the SRAMs' typical-only views is an estimate.

| target (customer requirement) | measured | source | state |
|---|---|---|---|
| core clock 82 MHz, `func`, slow corner | setup slack +0.523 ns | `signoff run`, r15 | met |
| fabric clock 50 MHz | met in the same run (worst `func` path +0.523 ns over both clocks) | `signoff run`, r15 | met |
| scan shift and capture at 25 MHz | setup +7.30 ns in both; removal of `rst_n` at the reset synchronizer in `capture` met | `signoff run`, r15 | met |
| hold at the fast corner | +0.091 ns in every mode | `signoff run`, r15 | met |
| uncertainty, port budgets, drivers and loads | every item of `sdc` and `constrained` passes | `signoff run`, r15 | met |
| slew, capacitance, clock-pin slew, port skew | 8 pins over 1.0 ns (worst 1.099 ns), 3 SRAM outputs over 27.56 fF (worst 64.15 fF); clock-pin slew within 150 ps at tt; port skew 0.531 ns against 0.5 (28 stream port registers more than 0.4 ns early) | `signoff run`, r15 | **missed**; cleared by the repair after detailed routing on r14, which r15 did not have |
| insertion delay at most 3.5 ns on each clock | `clk` 4.241 ns at ss (2.363 tt, 1.558 ff); `hclk` 1.082 ns at ss | `scripts/insertion_delay.tcl` on sign-off's SPEF, r15 | **missed at the slow corner** after three attempts |
| hold buffers under 8% of cell area | 1.31% | `scripts/hold_buffers.tcl`, r15 | met |
| 4:3 rectangle at 46% starting utilization, fixed at freeze | die 2544.72 x 1909.44 um (4,858,990 um2), core 2524.48 x 1887.68 um, 45.97% | floorplan check, r15 | met and fixed |
| map west, detections east, AHB-Lite and scan south | every pin on its edge | floorplan check, r15 | met |
| signals on met1 to met4, grid on met4 and met5 | routing check passes, no signal above met4 | `signoff run`, r15 | met |
| static IR drop at most 3% per rail, 10 mW a SRAM | 0.39% (7.10 mV), fed at the met5 strap ends on the west and east edges | `signoff run`, r15 | met (estimate: SRAM power from `power.macro_mw`) |
| DRC and LVS | 0 markers of the KLayout deck; LVS clean with the SRAMs as black boxes | `signoff run`, r15 | met |
| antenna | 1 net: SRAM input addr0[5], side-area ratio 13,949 against 11,650 | `signoff run`, r15 | **missed**; a buffer beside the pin in the repair after detailed routing |
| about 37,000 placed cells and nine SRAMs | 68,103 synthesized, 84,169 placed with buffers, diodes and taps | `signoff run`, r15 | **over the plan**, see the specification (Size and lane count) |
| one tile every 4,096 cycles with eight extractions | 3,551 cycles at most | bench run `workload`, r15 | met |
| power | 164.6 mW on the workload at tt, 118.4 mW of it in the SRAMs | `signoff run`, r15 | estimate |
| testbench, coverage, mutants | bench and gate-level runs pass; lines 99.6%, branches 98.8%; mutants 30 of 30, and 18 of 20 in control logic | `signoff run`, r15 | pass |
| scan chains | 8,627 of 8,627 flip-flops in eight chains, shift simulation passes on the final layout | `make scan-shift`, r15 | met |
| clock-domain crossings, equivalence | every crossing listed and of its structure; final netlist equal to the synthesized one and to the RTL | `signoff run`, r15 | pass |
| kit-update ECO | not started | | open |
| sign-off (`make signoff`, whole, recorded) | SIGNOFF FAIL: antenna, electrical, clocks, and the obsolete pending row of slack | r15 | open |

Open items, in the order they will be taken:

- `make signoff` from a clean checkout with the repair stage in the flow,
  recorded with `--record`;
- insertion delay on `clk` at the slow corner (4.241 ns, r15);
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
- The clock-pin repeaters are added after global routing, below the tree
  builder's levels, so the tree's own clusters do not meet the clock-pin
  slew by themselves.
- Incremental detailed routing after the repair on the routed layout kept
  43 shorts and spacing misses in run r14, some of them on clock trunks that
  the repair had not touched. The cause is not found.
- The stock detailed routing of run r15 took five rounds of diodes, and
  one SRAM input stayed over the antenna ratio.
- Global routing of run r14 left 5 overflows in SRAM edge-pin cells, which
  the flow allows, and its incremental reroutes marked their guides
  congested. The guides are written again before detailed routing.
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
| `make route-repair` | the repair after detailed routing again, from the routed database before it (`5_2_route_drt.odb`), into `5_2_route_repaired.odb` |
| `make handoff` | the hand-off views of the final layout in `build/cfar/handoff`: GDS, abstract LEF, Liberty and SPEF at the three sign-off corners, the netlist with and without supplies, and the SDC of each mode |
| `python3 model/gen_cases.py` | writes every case in `tests/cases/` |

`build/` is a scratch folder and is never committed.
