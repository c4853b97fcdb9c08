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

![final layout of runs r28, r29 and r30, which are the same layout: SRAMs in red, standard cells in blue (fill and decap left out), soft blockages hatched, channel blockages yellow](runs/layout_r28.png)

The specification is `doc/specification.rst` with `doc/interface.rst`; the
review findings are in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release note in `doc/release_1.0.rst`.

## State

Version 1.0 is commit b116d93, tagged `v1.0`. Its figures come from run r30,
`make signoff` from a clean checkout of commit 44c66c8, recorded, which
passed every step in 4 h 14 min 30 s; the commits from 44c66c8 to the tag
change only this README, `doc/` and `runs/`. The block is signed off on
both configurations:

    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check passed on both layouts, insertion delay of both
clocks at three corners included. After the recorded runs,
`signoff run --release` gave

    SIGNOFF PASS cfar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfar_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit-update ECO, from the flow's routed database, leaves no banned
instance among 460,011, keeps the outline, pins, pin order and the nine
SRAMs in place, and sizes cells only within their footprint: 159
instances added (126 of them diodes), none removed, 5,357 resized. `clk`
insertion on the ECO layout is 3.148 ns at ss on sign-off's extraction
with the updated rules. `signoff/pending` is empty. The RTL is frozen at
commit 19885db and the outline with it.

The flow's layout keeps the clock nets above the leaves on met3 and met4
(since r28). In r27 an incremental reroute had put 1,184 um of one trunk
on met2, and its 1.01 ns edge failed the slew limit and made the report
buffer's registers late (port skew 0.528 ns). Since r28 that edge is
0.586 ns and the port skew of `clk` 0.388 ns at ss (record r28).

Figures come from run r30 (commit 44c66c8), whose flow layout equals that
of runs r28 and r29, unless the row names another run. Every figure that
rests on the SRAMs' typical-only views is an estimate.

| target (customer requirement) | measured | run, commit | check | state |
|---|---|---|---|---|
| core clock 82 MHz, `func`, slow corner | setup slack +0.123 ns | r30, 44c66c8 | `signoff run` | met, little room |
| fabric clock 50 MHz | met in the same run (worst `func` path +0.123 ns over both clocks) | r30, 44c66c8 | `signoff run` | met |
| scan shift and capture at 25 MHz | setup +7.19 ns in both | r30, 44c66c8 | `signoff run` | met |
| hold at the fast corner | +0.105 ns in every mode | r30, 44c66c8 | `signoff run` | met |
| uncertainty, port budgets, drivers and loads | every item of `sdc` and `constrained` passes | r30, 44c66c8 | `signoff run` | met |
| slew and capacitance | no pin over; worst slew 0.787 ns at ss against 1.0 | r30, 44c66c8 | `signoff run` | met |
| clock-pin slew, port skew | clock-pin slew 103.7 ps at tt against 150; port skew of `clk` 0.388 ns against 0.5 at ss | r30, 44c66c8 | `signoff run` | met |
| port buffers | every port has one; each scan output is driven by its own buffer 13.8 to 28.9 um from the pin | r30, 44c66c8 | `signoff run` and floorplan check | met |
| insertion delay at most 3.5 ns on each clock | `clk` 3.081 ns at ss (1.763 tt, 1.198 ff); `hclk` 0.902 ns at ss (0.515 tt, 0.347 ff) | r30, 44c66c8 | `scripts/insertion_delay.tcl` on sign-off's SPEF | met |
| hold buffers under 8% of cell area | 0.59% | r30, 44c66c8 | `scripts/hold_buffers.tcl` | met |
| 4:3 rectangle at 46% starting utilization, fixed at freeze | die 2544.72 x 1909.44 um (4,858,990 um2, the locked goal), core 2524.48 x 1887.68 um | r30, 44c66c8 | floorplan check and `goals` | met and fixed |
| map west, detections east, AHB-Lite and scan south | every pin on its edge | r30, 44c66c8 | floorplan check | met |
| signals on met1 to met4, grid on met4 and met5 | routing check passes, no signal above met4 | r30, 44c66c8 | `signoff run` | met |
| static IR drop at most 3% per rail, 10 mW a SRAM | 0.42% (7.52 mV), fed at the met5 strap ends on the west and east edges | r30, 44c66c8 | `signoff run` | met (estimate: SRAM power from `power.macro_mw`) |
| DRC and LVS | 0 markers of the KLayout deck; LVS clean with the SRAMs as black boxes | r30, 44c66c8 | `signoff run` | met |
| antenna | no net over | r30, 44c66c8 | `signoff run` | met |
| about 37,000 placed cells and nine SRAMs | 68,103 synthesized, 82,942 placed with buffers, diodes, taps and cloned clock gates | r30, 44c66c8 | `signoff run` | **over the plan**, see the specification (Size and lane count) |
| one tile every 4,096 cycles with eight extractions | 3,551 cycles at most | r30, 44c66c8 | bench run `workload` | met |
| power | 177.1 mW on the workload at tt, 118.4 mW of it in the SRAMs and 30.8 mW in the clock | r30, 44c66c8 | `signoff run` | estimate |
| testbench, coverage, mutants | bench and gate-level runs pass; lines 99.6%, branches 98.8%; general mutants 100%, control logic 19 of 20 (95%) | r30, 44c66c8 | `signoff run` | pass |
| scan chains | 8,627 flip-flops in eight chains (1,219 to 1,220 on `clk`, 89 on `hclk`), shift simulation passes on the final layout | r30, 44c66c8 | `make scan-shift` | met |
| clock-domain crossings, equivalence | every crossing listed and of its structure; final netlist equal to the synthesized one and to the RTL | r30, 44c66c8 | `signoff run` | pass |
| sign-off of the layout | SIGNOFF PASS, 29 passed | r30, 44c66c8 | `signoff run signoff/cfar.toml --record` within `make signoff` | **met** |
| hand-off views | GDS, abstract, Liberty and SPEF at three corners, netlists and SDCs; 14 of 14 read-back checks pass, timing as sign-off's | r30, 44c66c8 | `make handoff handoff-readback` | met |
| kit-update ECO: no banned instance | none of 38 banned masters among 460,011 instances (5,347 replaced) | r30, 44c66c8 | `scripts/banned_cells.tcl` | met |
| kit-update ECO: full sign-off at the updated RC | SIGNOFF PASS, 30 passed; setup +0.127 ns, hold +0.101 ns, port skew of `clk` 0.436 ns | r30, 44c66c8 | `signoff run signoff/cfar_eco.toml --record` | met |
| kit-update ECO: instances added, removed, resized; macro placement kept | 159 added (126 diodes and 33 cells, against the command's 33), 0 removed, 5,357 resized, as the command counts, every size within the cell's footprint; 9 of 9 SRAMs in place | r30, 44c66c8 | `scripts/eco_changes.tcl` and sign-off's `frozen` | met |
| `clk` insertion delay on the ECO layout | 3.148 / 1.800 / 1.221 ns at ss / tt / ff; `hclk` 0.924 / 0.527 / 0.354 ns | r30, 44c66c8 | `scripts/insertion_delay.tcl` on sign-off's SPEF | met |
| ECO hand-off views | the same views and the change count; 14 of 14 read-back checks pass, setup +0.127 ns in timing at ss as in sign-off | r30, 44c66c8 (after `make signoff`, 19 min) | `make eco-handoff eco-handoff-readback` | met |
| `make signoff` within 5 hours | 4 h 14 min 30 s from start to the end of the ECO's checks: flow to the routed database 1 h 59 min at 12 threads, then the flow's GDS, sign-off and own checks (1 h 02 min at 5) beside the ECO to GDS (1 h 15 min at 10), then the ECO's sign-off (58 min at 13) | r30, 44c66c8 | `make signoff` | met (r29: 4 h 51 min with the same work) |
| release bars on both configurations | `cfar`: SIGNOFF PASS, 30 passed; `cfar_eco`: SIGNOFF PASS, 31 passed; no open item, figures within 2% of the record | r30, 44c66c8 | `signoff run --release` | met |

Open items: none is left in `signoff/pending`.

Known weaknesses:

- Setup slack at ss in `func` is +0.123 ns on the flow's layout (r28 to
  r30), against +0.491 in r23, and +0.127 ns on r30's ECO layout (+0.058
  in r29's, before its sizing kept to the footprint).
- Four mutants survive over the two draws of the mutant check. Sign-off's
  draw in r28 caught all of its general mutants and 19 of 20 in control
  logic (the survivor is the first below), and the draw of `--seed 2` at
  commit 7043f87 caught 29 of 30 and 18 of 20. No input sequence within
  the specification tells the first three survivors apart at the ports:
  - `recover` inverted in the update of `half` in `clean_engine`. The
    mutant only drops a clear of a bit that is already 0, because `half`
    is reset, changes only in subtraction cycles and ends every
    subtraction at 0.
  - `res_qualified` of `peak_qualifier` never reset. It is loaded in every
    cycle together with the reset `res_valid`, and every reader ANDs it
    with `res_valid`.
  - `capture` stuck at 1 for `wdata` in `cfar_regs`. The register then
    follows the bridge's payload, which changes only when the bridge
    takes a new data phase. Between capture and execution there are two
    core cycles, and a new data phase in them would need an `hresetn`
    pulse far shorter than the specified minimum.
  - The sorter's clock enable stuck at 1 changes only power. The
    specification's rule that the sorter holds its registers while no
    valid window is in it is checked by the unit testbench `sorter_tb`
    (`make sorter-check`, in CI), which fails on this mutant, but the
    mutant check runs only the top-level bench.
- The sign-off of a layout takes about an hour whatever its thread count,
  since the DRC deck ran with 2 threads for about 40 minutes at every
  `-j` used (records r29, r30). `make signoff` took 4 h 51 min in r29
  and 4 h 15 min in r30 with the same work, so its room under 5 hours
  varies from about 9 to 45 minutes with the machine's speed.
- Cloning the clock gates added about 1,400 gates, and the tree above the
  gates no longer stops when they close: power on the workload was
  164.7 mW in r17 and 177.1 mW in r28.
- Global routing needs up to 42 iterations to clear the overflow at the
  SRAM edge pins (trial r27a), and it then sends some nets round the SRAM
  rows; the repair after detailed routing buffers them along their routed
  path (14 buffers in r28), but global routing itself does not avoid the
  detours.
- The clock nets above the leaves are held on met3 and met4 by moving each
  driver three routing cells and back with an incremental route, because
  the diode repair's reroutes can leave that layer range. One region net
  with two diodes (`clk_region_16_out`) keeps 285 um of met2 after it
  (record r28); its slowest pin edge is 0.128 ns at ss.
- The database does not keep the detailed router's narrowed wire ends at
  the pins of the clock trunk nets, whose rule doubles the spacing, so every
  incremental route after the repair removes and routes those nets again
  (record r21). An incremental route still visits the whole die.
- The flow's first detailed routing needs five rounds of diodes, and an
  SRAM input can stay over the antenna ratio until the repair stage puts
  a buffer beside it.
- The cell count is 1.8 times the plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfar_top` is the top |
| `model/` | bit-accurate Python model and the generator of `tests/cases/` |
| `tests/cases/` | test tiles, configurations and expected beats, and the sorter unit's windows, written by `model/gen_cases.py` |
| `tb/` | self-checking testbench (`cfar_tb`, twelve runs), the sorter unit testbench (`sorter_tb`) and the four-state reset check |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | own checks and reports: floorplan and scan targets, scan shift, insertion delay, hold-buffer share, placed timing, reset X check, sorter unit check, IR feed points |
| `signoff/` | sign-off configurations `cfar.toml` and `cfar_eco.toml` with their shared part, the specification's limits, open items |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3 and the sky130A PDK in
`$PDK_ROOT`. Sign-off is the installed `signoff` command, configured in
`signoff/cfar.toml`; only its SIGNOFF PASS signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` (6 threads), the four-state reset check and the sorter unit check (1 each) and the flow through global placement (8) side by side, then `signoff run --early` on the placed database (7) beside the floorplan check (1); each step logs to `build/cfar/ci`, and the run ends with a count of passed and failed steps; 18.1 minutes in run r22 |
| `make bench` | lock, design and testbench checks |
| `make sorter-check` | the sorter unit testbench against the model's windows in `tests/cases/sorter`, held outputs included |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, in `build/cfar` |
| `make signoff` | the flow to route at 12 threads; then the flow's last stages, `signoff run signoff/cfar.toml --record` whole and every own check (5 threads) beside the ECO to GDS (10); then the ECO's recorded sign-off (13) beside its own checks on its layout (2), and last the ECO's insertion-delay checks on that sign-off's extraction; logs in `build/signoff-logs`; fails where any fails |
| `make own-checks` | scan shift, four-state reset, sorter unit, insertion delay at three corners, hold-buffer share and floorplan check on the final layout |
| `make kit-update` | the views of the kit update in `build/kit_update`: banned cell list, Liberty and cell LEF without them, the banned cells' own Liberty for the frozen start, technology LEF, layer RC and extraction rules with met1 to met3 capacitance times 1.12 |
| `make eco` | the kit-update ECO from the flow's routed database, to GDS in `build/cfar_eco` |
| `make eco-signoff-command`, `make eco-own-checks`, `make eco-handoff` | sign-off of the ECO with `signoff/cfar_eco.toml`, the own checks on it with the count of banned instances and the change count (`eco-layout-checks` and `eco-extracted-checks` are its two parts), and its hand-off views with the change count |
| `make route-repair` | the repair after detailed routing again, from the routed database before it (`5_2_route_drt.odb`), into `5_2_route_repaired.odb` |
| `make handoff` | the hand-off views of the final layout in `build/cfar/handoff`: GDS, abstract LEF, Liberty and SPEF at the three sign-off corners, the netlist with and without supplies, and the SDC of each mode |
| `make handoff-readback`, `make eco-handoff-readback` | reads each hand-off view back as chip integration would: the abstract and Liberty in a small test top, the netlist with SPEF and SDC in timing at every corner and mode, the netlist with supplies, and the GDS against the LEF (record r24) |
| `python3 model/gen_cases.py` | writes every case in `tests/cases/` |

`build/` is a scratch folder and is never committed.
