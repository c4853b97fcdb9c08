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

![final layout of run r40: SRAMs in red, standard cells in blue (fill and decap left out), spare clusters in green, soft blockages hatched, channel blockages yellow](runs/layout_r40.png)

The specification is `doc/specification.rst` with `doc/interface.rst`; the
review findings are in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release notes in `doc/release_1.1.rst` and
`doc/release_1.0.rst`.

## State

The design on this branch is signed off at commit cd768b2 (run r40,
`make signoff` from a clean checkout, recorded, every step passing in
2 h 20 min 45 s; the commits after it change only this README, `doc/`,
`runs/` and the form of the case generator, whose cases are unchanged):

    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Since version 1.1 it adds:

- spare cells in the base layout, made in the flow after global placement
  and held by the floorplan check (specification, Spare cells): in this
  layout 63 clusters of 15 cells, 945 cells and 9,853 um2, kept FIRM
  through every repair;
- revision 2 of the register map as patches of the RTL and the testbench
  in `eco/` (interface, Revision 2), whose bench runs in CI beside the
  base's;
- the tie rule of recovery: a drop record keeps the column of its
  strongest candidate, and a record that ties the best entry needs its
  row only when that candidate comes before the entry (specification,
  Tile processing, step 2a; design review E1 and E2). The case `ties`
  holds the tiles of both findings; the bench's random run fails on the
  RTL with the earlier test on the span's `x_lo` and passes with this one
  (record r40).

Closed: both layouts of this commit are signed off, the release bars
pass on both (`signoff run --release`: 30 and 31 passed), every own check
passes on both, and the hand-off views of both read back 14 of 14
(`make handoff handoff-readback` and `make eco-handoff
eco-handoff-readback` in r40's checkout; setup in read-back timing at ss
+0.474 ns on the base and +0.246 ns on the ECO, against sign-off's
+0.474 and +0.249 ns).

Open:

- The metal-only change of revision 2 (specification, Metal-only change;
  `flow/metal_eco.tcl`, `make metal-eco`, `make signoff-metal`) runs at
  commit 69196bb, where it was applied to the kit-update ECO of run r35,
  a base with the recovery rule of 1.1 (run r37). It is not part of `make
  signoff` or CI and has not been run on this layout. There its li1
  differed from the start in 13 places of 0.08 um2 in all, where pin contacts that the
  change adds or removes stick out of the cells' li1 pins, so
  `scripts/gds_layers.py` failed; this stands in `signoff/pending`.
- No release has been cut from this branch: versions 1.1 and 1.0 are the
  released ones.

Version 1.1 is commit c516352, tagged `v1.1` (run r32, `make signoff` of
commit ef4838e; run r33, the same of the tag, with equal GDS files apart
from time stamps; release note `doc/release_1.1.rst`). Version 1.0 is
commit b116d93, tagged `v1.0` (run r30; release note
`doc/release_1.0.rst`). To rebuild either, check out the tag, or the
commit where a clone carries no tags, and run `make signoff` in that
clean checkout (about 4 hours).

Figures come from run r40 (commit cd768b2) unless the row names another
run, beside those of version 1.1 from run r32 (commit ef4838e). Every
figure that rests on the SRAMs' typical-only views is an estimate.

| target (customer requirement) | this design, measured in r40 | 1.1, r32 | check | state |
|---|---|---|---|---|
| core clock 82 MHz, `func`, slow corner | setup slack +0.474 ns | +0.217 ns | `signoff run` | met |
| fabric clock 50 MHz | met in the same run (worst `func` path over both clocks +0.474 ns) | met | `signoff run` | met |
| scan shift and capture at 25 MHz | setup +7.38 ns in both | +7.49 ns | `signoff run` | met |
| hold at the fast corner | +0.105 ns in every mode | +0.107 ns | `signoff run` | met |
| uncertainty, port budgets, drivers and loads | every item of `sdc` and `constrained` passes | the same | `signoff run` | met |
| slew and capacitance | no pin over; worst slew 0.787 ns at ss against 1.0 | 0.732 ns | `signoff run` | met |
| clock-pin slew, port skew | clock-pin slew 103.4 ps at tt against 150; port skew of `clk` 0.431 ns at ss in `func` against 0.5 (0.441 in `capture` against 1.2) | 102.0 ps, 0.377 ns | `signoff run` | met |
| insertion delay at most 3.5 ns on each clock | `clk` 2.999 ns at ss (1.725 tt, 1.183 ff), the larger of the two edges; `hclk` 1.074 ns at ss (0.607 tt, 0.412 ff) | `clk` 3.033 / 1.714 / 1.167 ns; `hclk` 1.098 / 0.621 / 0.421 ns | `scripts/insertion_delay.tcl` on sign-off's SPEF | met |
| hold buffers under 8% of cell area | 0.56% | 0.45% | `scripts/hold_buffers.tcl` | met |
| 4:3 rectangle at 46% starting utilization, fixed at freeze | die 2544.72 x 1909.44 um (4,858,990 um2, the locked goal), core 2524.48 x 1887.68 um, both at the coordinates of the freeze; starting utilization 45.69% | the same outline; 45.50% | floorplan check and `goals` | met and fixed |
| map west, detections east, AHB-Lite and scan south | every pin on its edge | the same | floorplan check | met |
| signals on met1 to met4, grid on met4 and met5 | routing check passes, no signal above met4 | the same | `signoff run` | met |
| static IR drop at most 3% per rail, 10 mW a SRAM | 0.43% (7.69 mV) | 0.42% | `signoff run` | met (estimate: SRAM power from `power.macro_mw`) |
| DRC and LVS | 0 markers of the KLayout deck; LVS clean with the SRAMs as black boxes | the same | `signoff run` | met |
| antenna | no net over | the same | `signoff run` | met |
| about 37,000 placed cells and nine SRAMs | 44,792 synthesized, 60,804 placed with buffers, diodes, taps, cloned clock gates and 945 spare cells; cell area 699,965 um2 | 44,074 and 60,095; 675,472 um2 | `signoff run` | **over the plan** (1.6 times), see the specification (Size and lane count) |
| one tile every 4,096 cycles with eight extractions | 3,551 cycles, the most that a tile of the workload run held a half; the specification's bound is 4,064 at the reset value of RECOVERY_BUDGET (specification, Cycle budget) | 3,551 in the workload run | bench run `workload`; specification, Cycle budget | met |
| power | 178.2 mW on the workload at tt, 118.4 mW of it in the SRAMs and 31.6 mW in the clock | 175.4 mW (118.4 and 29.5) | `signoff run` | estimate |
| testbench, coverage, mutants | bench and gate-level runs pass; lines 99.6%, branches 98.8%; general mutants 30 of 30, control logic 20 of 20 | the same but control 19 of 20 | `signoff run` | pass |
| scan chains | 8,939 flip-flops in eight chains (1,263 to 1,264 on `clk`, 93 on `hclk`), spares included; shift simulation passes on the final layout | 8,627 (1,219 to 1,220, 89) | `make scan-shift` | met |
| clock-domain crossings, equivalence | every crossing listed and of its structure; final netlist equal to the synthesized one and to the RTL | the same | `signoff run` | pass |
| sign-off of the layout | SIGNOFF PASS, 29 passed | the same | `signoff run signoff/cfar.toml --record` within `make signoff` | **met** |
| hand-off views | GDS, abstract, Liberty and SPEF at three corners, netlists and SDCs; 14 of 14 read-back checks pass, setup +0.474 ns in read-back timing at ss as in sign-off | 14 of 14 | `make handoff handoff-readback` in r40's checkout (17 min) | met |
| kit-update ECO: no banned instance | none of 38 banned masters among 417,743 instances | none among 419,269 | `scripts/banned_cells.tcl` | met |
| kit-update ECO: full sign-off at the updated RC | SIGNOFF PASS, 30 passed; setup +0.249 ns, hold +0.105 ns, port skew of `clk` 0.451 ns | SIGNOFF PASS, 30 passed; setup +0.207 ns, hold +0.105 ns, port skew of `clk` 0.393 ns | `signoff run signoff/cfar_eco.toml --record` | met |
| kit-update ECO: instances added, removed, resized; macro placement kept | 229 added (183 diodes and 46 cells), 0 removed, 5,330 resized, every size within the cell's footprint; 9 of 9 SRAMs in place | 213 added (166 diodes), 0 removed, 5,201 resized | `scripts/eco_changes.tcl` and sign-off's `frozen` | met |
| `clk` insertion delay on the ECO layout | 3.061 / 1.757 / 1.202 ns at ss / tt / ff; `hclk` 1.094 / 0.619 / 0.420 ns | 3.087 / 1.748 / 1.189 ns; `hclk` 1.117 / 0.632 / 0.428 ns | `scripts/insertion_delay.tcl` on sign-off's SPEF | met |
| ECO hand-off views | the same views and the change count; 14 of 14 read-back checks pass, setup +0.246 ns in read-back timing at ss (sign-off +0.249 ns) | 14 of 14, setup +0.207 ns in read-back timing at ss | `make eco-handoff eco-handoff-readback` | met |
| `make signoff` within 5 hours | 2 h 20 min 45 s: the routed database in 1 h 11 min 30 s at 12 threads, then the flow's GDS, sign-off and own checks (36 min at 5) beside the ECO to GDS (43 min at 10), then the ECO's sign-off (25 min at 13) | 3 h 48 min 23 s | `make signoff` | met |
| release bars | `cfar`: SIGNOFF PASS, 30 passed (3 threads, 41 min); `cfar_eco`: SIGNOFF PASS, 31 passed (12 threads, 27 min); in r40's checkout after `make signoff` | `cfar` 30 passed, `cfar_eco` 31 passed | `signoff run --release` | met |

Open items: the metal-only change above, the one row of `signoff/pending`.

Known weaknesses:

- Setup slack at ss in `func` is +0.474 ns on the flow's layout. The
  worst path runs from the CLEAN engine's half select `proc_half` into
  the residual write data `p0_wdata` (record r40).
- Mutants: sign-off's draw on this RTL caught 30 of 30 general mutants
  and 20 of 20 in control logic, and proved 1 and 3 others equivalent.
  Earlier draws left four survivors (sign-off's draw at 1.1, and the
  draw of `--seed 2` at commit 7043f87). No input sequence within the
  specification tells the first three apart at the ports:
  - `recover` inverted in the update of `half` in `clean_engine`. The
    mutant only drops a clear of a bit that is already 0, because `half`
    is reset, changes only in subtraction cycles and ends every
    subtraction at 0. Sign-off's draw on this RTL proves it equivalent.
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
- The placed cell count is 1.6 times the planned 37,000. The `&nf`
  mapping of 1.1 uses a third fewer cells than 1.0's but larger ones; the
  spare cells (9,853 um2) and the records' `x_top` fields (510 cells in
  the candidate table) add to it. The SRAMs draw two thirds of the power.
- The sign-off of a layout takes half an hour to an hour whatever its
  thread count, since the DRC deck runs with 2 threads (28 minutes on
  r40's base; records r29, r30, r32, r40).
- Cloning the clock gates added about 1,400 gates, and the tree above the
  gates no longer stops when they close: clock power on the workload is
  31.6 mW.
- The clock nets above the leaves are held on met3 and met4 by moving each
  driver three routing cells and back with an incremental route, because
  the diode repair's reroutes can leave that layer range. After that step
  one region net keeps some met2 (records r28, r32); every clock pin meets
  its slew limit.
- The database does not keep the detailed router's narrowed wire ends at
  the pins of the clock trunk nets, whose rule doubles the spacing, so every
  incremental route after the repair removes and routes those nets again
  (record r21). An incremental route still visits the whole die.
- The flow's first detailed routing needs five rounds of diodes (233, then
  16, 22, 4 and 2 in r40).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfar_top` is the top |
| `model/` | bit-accurate Python model and the generator of `tests/cases/` |
| `tests/cases/` | test tiles, configurations and expected beats, and the sorter unit's windows, written by `model/gen_cases.py` |
| `tb/` | self-checking testbench (`cfar_tb`, twelve runs), the sorter unit testbench (`sorter_tb`) and the four-state reset check |
| `eco/` | revision 2 as patches of the RTL and the testbench, and its `design.json` |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | own checks and reports: floorplan, scan and spare-cell targets, scan shift, insertion delay, hold-buffer share, placed timing, reset X check, sorter unit check, IR feed points, the metal-only change list and GDS layers; `gds_digest.py` compares GDS files apart from their time stamps |
| `signoff/` | sign-off configurations `cfar.toml`, `cfar_eco.toml` and `cfar_metal_eco.toml` with their shared part, the specification's limits, open items |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3 and the sky130A PDK in
`$PDK_ROOT`. Sign-off is the installed `signoff` command, configured in
`signoff/cfar.toml`; only its SIGNOFF PASS signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` on the base and on revision 2 (3 threads each), the four-state reset check and the sorter unit check (1 each) and the flow through global placement (8) side by side, then `signoff run --early` on the placed database (7) beside the floorplan check (1); each step logs to `build/cfar/ci`, and the run ends with a count of passed and failed steps; about 8 minutes in a dry run of `.ci/run` at commit cd768b2 on a clean clone with an empty HOME, beside r40's hand-off runs (bench 354 s, revision-2 bench 373 s, flow to global placement with the early and floorplan checks 490 s) |
| `make bench` | lock, design and testbench checks |
| `make sorter-check` | the sorter unit testbench against the model's windows in `tests/cases/sorter`, held outputs included |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, in `build/cfar` |
| `make signoff` | the flow to route at 12 threads; then the flow's last stages, `signoff run signoff/cfar.toml --record` whole and every own check (5 threads) beside the kit-update ECO to GDS (10); then the ECO's recorded sign-off (13) beside its own checks on its layout (2); last the ECO's insertion-delay checks on its sign-off's extraction; logs in `build/signoff-logs`; fails where any fails |
| `make own-checks` | scan shift, four-state reset, sorter unit, insertion delay at three corners, hold-buffer share and floorplan check on the final layout |
| `make kit-update` | the views of the kit update in `build/kit_update`: banned cell list, Liberty and cell LEF without them, the banned cells' own Liberty for the frozen start, technology LEF, layer RC and extraction rules with met1 to met3 capacitance times 1.12 |
| `make eco` | the kit-update ECO from the flow's routed database, to GDS in `build/cfar_eco` |
| `make eco-signoff-command`, `make eco-own-checks`, `make eco-handoff` | sign-off of the ECO with `signoff/cfar_eco.toml`, the own checks on it with the count of banned instances and the change count (`eco-layout-checks` and `eco-extracted-checks` are its two parts), and its hand-off views with the change count |
| `make rev2`, `make rev2-synth` | revision 2: the patches of `eco/` applied to a copy of the RTL, testbench and model in `build/rev2`, and the patched RTL synthesized on the installed kit in `build/cfar_rev2` |
| `make bench-rev2-ci` | the revision-2 bench with coverage and mutants, as CI runs it |
| `make metal-eco`, `make signoff-metal` | the metal-only change on the kit-update ECO's final layout, to GDS in `build/cfar_metal_eco`, and that with its sign-off and own checks; not part of `make signoff` |
| `make metal-signoff-command`, `make metal-layout-checks`, `make metal-extracted-checks` | sign-off of the metal-only layout with `signoff/cfar_metal_eco.toml`, and its own checks: banned instances, change list and GDS layers against the kit-update ECO's layout, scan shift, four-state reset of revision 2, hold buffers, floorplan and spares, and insertion delay on that sign-off's extraction |
| `make route-repair` | the repair after detailed routing again, from the routed database before it (`5_2_route_drt.odb`), into `5_2_route_repaired.odb` |
| `make handoff` | the hand-off views of the final layout in `build/cfar/handoff`: GDS, abstract LEF, Liberty and SPEF at the three sign-off corners, the netlist with and without supplies, and the SDC of each mode |
| `make handoff-readback`, `make eco-handoff-readback` | reads each hand-off view back as chip integration would: the abstract and Liberty in a small test top, the netlist with SPEF and SDC in timing at every corner and mode, the netlist with supplies, and the GDS against the LEF (record r24) |
| `python3 model/gen_cases.py` | writes every case in `tests/cases/` |

`build/` is a scratch folder and is never committed.
