# Hanko-ACQ

## After release 1.4: power recovery of the 90 MHz grade

Release 1.4 (commit `8964627`, run U) is still the current release, and a
chip takes its levels as listed below. Since then the 90 MHz grade's
design file, `design_fast.json`, gates the SRAM macros' clocks by access
(design specification, section 15.10). Each capture column's existing gate
opens only for the macro's reads and writes and for its read register's
load after a read, and the metric macro has a gate of its own with the
same rule. Both enables are registered beside the macros' chip selects.
The datapath gates that the plan also proposed (lane frequency words,
result chain and peak registers) were dropped after trial layouts, because
they overflowed the global route or arrived too late in the clock tree,
and the tracking loop, register file, AXI channel and sample FIFO stay on
the free clock for the reasons given in section 15.10.6. The 75 MHz RTL
and netlist are unchanged (netlist md5 `313306a5`, as release 1.4's).

The new layout of the grade is run X (`runs/2026-12-24_power_recovery.rst`).
Both revisions of it were judged in full by the sign-off at 11.111 ns and
passed every check but the record check, which still holds run U's
figures. `make signoff` now builds run X for `acq_fast` and
`acq_fast_eco`, so these two levels will not pass until a record run
renews their rows. Run U is rebuilt from commit `8964627`. The figures
below come from those sign-off runs of run X, made on the sources of
commit `c05b6bb` with the trial settings that the commit holding this
README folds into `flow/fast/settings.tcl`; `build/fast`, rebuilt from the
folded settings, gave final DEFs byte for byte equal to run X's.

| Figure | Target | Run U (release 1.4) | Run X |
|---|---|---|---|
| Workload power, tt_025C_1v80 (estimate) | at most 172.8 mW | 203.35 mW | 169.73 mW (ECO 169.74) |
| Strap-end IR drop, VDD / VSS (`make fast-ir-feed`) | at most 1.30% each | 1.487% / 1.457% | 1.188% / 1.176% (both revisions) |
| Setup / hold slack, sign-off | met | +0.725 / +0.170 ns | +0.746 / +0.169 ns (both revisions) |
| Flow's setup slack | at least 0.25 ns | +0.603 ns | +0.634 ns |
| core_clk insertion, slow / typical / fast | at most 3.5 ns | 3.297 / 1.866 / 1.270 ns | 3.402 / 1.922 / 1.307 ns |
| core_clk skew, slow / typical / fast | at most 0.6 ns | 0.358 / 0.275 / 0.218 ns | 0.514 / 0.358 / 0.278 ns |
| Sign-off's clock latency (with derates) | reported | 3.425 ns | 3.550 ns |
| Global-route overflow | at most 4,215 tracks | 4,196 | 3,382 |
| ECO revision | 3%, clock within 20 ps | 17 changes, +0 ps | 21 changes (0.04%), +0 ps |
| Search, 32 bins | 7 passes, 152 cycles | 7, 152 | 7, 152 |
| Synthesized cells | at most 76,000 | 41,761 | 41,659 |

Of the 33.61 mW saved in Liberty power, 28.11 mW comes off the capture
macros' clock pins, 1.51 mW off the trees below their gates, 0.85 mW off
their read registers and gates, and 3.57 mW off the metric macro
(section 15.10.9). The plan was reviewed before any RTL was written
(design review, section 8). The gates are checked by assertions bound
into every run of `make fast-bench`, by a count of each gate's open edges
against its rule (`make fast-power-activity`), and by a four-state run of
the grade at 11.111 ns (`make fast-xcheck-power`); each has a bad case
that fails. Every own check of the grade that `make signoff` runs passed
on run X in `build/fast` (scan flush, four-state runs, clock report and
ECO comparison, floorplan and pin checks, spare list after its table was
regenerated from run X, the bench at 11.111 ns with the gate checks, the
open-edge counts, hand-off views and their checks, and strap-end IR of
both revisions).

CI (`make ci`, see Use) holds all eight levels' constraints to their
limits at every landing: `acq`, `acq_eco`, `acq_fast` and `acq_fast_eco`
by an early sign-off on the DEF that CI places and stitches for their
grade, and `acq_misses`, `acq_eco_misses`, `acq_misses_all` and
`acq_eco_misses_all` by an early sign-off on their synthesized netlist.
It runs the sign-off of the sources (lock, design, bench, coverage,
mutants) of both grades, the 90 MHz grade's with its access-gated SRAM
clocks, and of the lock miss copy, proves both grades' stitched netlists
equal to their RTL, and judges the grade's bench at 11.111 ns and its
gates' open-edge counts. `.ci/run` alone on the idle machine, from a
clean checkout of `00ba7a3` with an empty `HOME`, passed in 12 minutes
23 seconds.

Open after this work:

- `acq_fast` and `acq_fast_eco` fail the record check until the record run
  of release 1.5 renews their rows, and the release run of all eight
  levels was not made.
- Run X's insertion delay keeps 98 ps below its limit at the slow corner
  (run U 203 ps), and its skew 86 ps.
- The locked four-state bench still runs the grade at 13.333 ns; the patch
  that gives it the grade's period is kept in `tests/power/` for the
  lock's renewal (finding G6).
- Run X's global route was not checked for edges short of tracks.
- CI's early sign-off of the four lock miss levels runs on their
  synthesized netlist, which CI does not place or stitch, so it judges no
  taps, no scan output delays and no match of an exception to a path on
  those levels; only `make signoff` does.
- CI does not fail on a single unreached branch of the grade's
  access-gated SRAM clock enables: a copy of the sources with one dead,
  functionally equal branch added in `metric_ram` passed `.ci/run`,
  because the grade's branch coverage stays above the sign-off's bar. CI
  fails on such code only when coverage falls below that bar or a mutant
  of it survives beyond the mutants check's bar.
- The integration notes, the interface specification, the SRAM
  assumptions and design specification sections 15.8 and 15.9 still give
  run U's figures for the grade; section 15.10.9 gives run X's.

## Release 1.4

Release 1.4 adds a 90 MHz grade of the block, `acq_fast` (soft symbols
south) and its ECO revision `acq_fast_eco` (soft symbols east), on the
outline, edges, pin sides and pin places of the 75 MHz grade, with
release 1.1's function (the frozen RTL, without `HOLDOFF.LOCK_MISSES`).
Release 1.4 is commit `8964627`. Its record is `runs/signoff.csv` as commit `f192673` holds it, unchanged
since: the rows of the six 75 MHz levels come from `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `342364c`
(`runs/2026-12-24_record_1_4.rst`), and those of the grade were repeated
byte for byte by their record run (`SIGNOFF PASS`, 29 and 30 passed) from
the same clean checkout of `8964627` that then made the release run. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `8964627` beside the
locked files, with nothing else running on the machine, judged all eight
levels four side by side (`runs/2026-12-24_release_1_4.rst`). The
figures below come from those runs, and later commits change only
documents and records. The previous release is release 1.3, commit
`6483a91`.

The verdicts of the release run are listed in the following table.

| Level | Grade, revision | Verdict | Open |
|---|---|---|---|
| `acq` | 75 MHz, base | PASS (30 passed) | none |
| `acq_eco` | 75 MHz, ECO | PASS (31 passed) | none |
| `acq_misses` | 75 MHz, metal-only lock misses | FAIL (30 passed) | electrical (listed miss) |
| `acq_eco_misses` | 75 MHz, metal-only lock misses, ECO | FAIL (30 passed) | electrical (listed miss) |
| `acq_misses_all` | 75 MHz, all-layer lock misses | PASS (31 passed) | none |
| `acq_eco_misses_all` | 75 MHz, all-layer lock misses, ECO | PASS (31 passed) | none |
| `acq_fast` | 90 MHz, base | PASS (30 passed) | none |
| `acq_fast_eco` | 90 MHz, ECO | PASS (31 passed) | none |

Every own check of all eight levels passed after the sign-offs (scan
flush, four-state run, clock report and ECO comparison, spare list,
floorplan and pin checks, hand-off views and their checks, strap-end IR,
and the grade's bench at 11.111 ns, 10 runs in each simulator). The run
took 182 minutes, and the target ended with an error for the two
metal-only levels alone.

Both levels of the 90 MHz grade are **signed off**. The bench's `sum` and
`overrun` case files were written again so that every figure that the
bench checks is the same at 1.875 and 2.25 core cycles a sample and for
every bank hand-over latency from 2 to 6 cycles; the model's generator
fails when they differ (design review, section 7, finding G1; verification
plan, sections 5.1 and 5.2). The bench itself is unchanged, and one set of
case files serves both grades.

The targets of both grades against their measured results are listed in
the following table. The 75 MHz figures are those of `acq` and `acq_eco`
(run R), the 90 MHz figures those of `acq_fast` and `acq_fast_eco` (run
U), from the release run's sign-off and own checks; the flow's own
figures are marked as such.

| Target | 75 MHz grade | 90 MHz grade |
|---|---|---|
| Setup slack, ss_100C_1v60, 5% OCV, 0.4 ns | +0.508 ns, +0.510 ns (ECO) | +0.725 ns (both) |
| Hold slack, ff_n40C_1v95, 50 ps | +0.174 ns | +0.170 ns |
| core_clk insertion, at most 3.5 ns (`make clock-report`), slow, typical, fast | 3.209, 1.817, 1.234 ns | 3.297, 1.866, 1.270 ns |
| core_clk skew, at most 0.6 ns | 0.306, 0.233, 0.182 ns | 0.358, 0.275, 0.218 ns |
| ECO clock tree within 20 ps of the base | +0 ps | +0 ps |
| ECO changes, at most 3% | 21 moved, 12 resized, 31 added | 15 moved, 1 resized, 1 added (0.03%) |
| Port budgets (sample in / symbols out / AXI) | 10.0 / 5.3 / 13.3 ns (ECO 12.5 / 7.3) | 10.0 / 4.44 / 11.1 ns (ECO 12.5 / 6.11) |
| Slew, capacitance, fanout | no pin over | no pin over |
| Static IR drop, 3% a rail (estimates) | 0.741% (sign-off), 1.269% strap-end | 0.867% (sign-off), 1.487% strap-end, of the block's 1.50% (12 mW a macro) |
| Power, workload at tt_025C_1v80 (estimate) | 173.8 mW | 203.3 mW, 142.7 mW of it in the macros |
| Synthesized cells | 38,914 (sign-off count) | 41,761 (sign-off count) |
| Standard-cell area after routing (flow) | 619,340 um2 | 619,528 um2 |
| Global-route overflow (flow) | 4,014 tracks | 4,196 tracks (bound 4,215) |
| Spares | 580 in 29 islands | 678 in 32 islands |
| Search, 32 bins | 7 passes, 152 cycles overhead, 384 us | 7 passes, 152 cycles overhead, 320 us |
| Die area | 4,213,076 um2 | 4,213,076 um2 |
| DRC, LVS, antennas | clean | clean |
| Bench, coverage, mutants | pass | pass (99.328% lines, 99.181% branches; 30 of 30, 19 of 20) |

Sign-off's own figure of clock latency, with the constraints' derates and
the SRAM clock pins, is 3.420 ns on run R and 3.425 ns on run U. The
project's target is judged by `make clock-report` without derates, as in
the earlier releases (design specification, section 11). Run U's tree
aims at a 0.14 ns slew at the registers; run T, the grade's layout before
it, built its corner tap tree with small leaf inverters and gave 3.432 ns
(run record "bench cases, clock tree and correlation of the 90 MHz
grade"). The flow reads +0.603 ns of setup slack on run U where sign-off
reads +0.725 ns: the two differ by extraction alone, and the flow keeps at
least 0.25 ns for sign-off (design specification, section 15.9).

A tapeout takes a signed-off level only, as listed in the following table.

| Grade | Decoder placement | Base layers frozen | Base layers open |
|---|---|---|---|
| 75 MHz | South (base revision) | `acq` (release 1.1) | `acq_misses_all` |
| 75 MHz | East end (ECO revision) | `acq_eco` (release 1.1) | `acq_eco_misses_all` |
| 90 MHz | South (base revision) | `acq_fast` | none |
| 90 MHz | East end (ECO revision) | `acq_fast_eco` | none |

The 90 MHz grade has release 1.1's function: no lock miss level exists
for it, so a chip that needs `HOLDOFF.LOCK_MISSES` takes the 75 MHz
grade with open base layers.

Changes since release 1.3:

- The 90 MHz grade: its budgets and plan in the design specification,
  section 15, a review of that plan (design review, section 7), its own
  design file (`design_fast.json`), constraints
  (`constraints/func_fast.sdc`, `func_fast_eco.sdc`, and shift mode in
  the common `constraints/shift.sdc`), layout settings
  (`flow/fast/settings.tcl`), make include (`fast.mk`, `make
  fast-TARGET`) and the run records `runs/2026-12-23_fast_grade.rst` and
  `runs/2026-12-24_grade_closure.rst`. No RTL patch was needed: the
  reference model, run on the captures that the RTL took at 11.111 ns,
  gave every figure the RTL gave.
- The `sum` and `overrun` case files, their generator and its tests, as
  above. The model takes the core and DDC periods.
- The grade's clock tree aims at a 0.14 ns slew at the registers
  (`cts_leaf_slew_ns`), and its global route fails above 4,215 tracks of
  overflow, run R's 4,014 plus 5% (design specification, section 15.8).
- Shift mode's crossing bound in the grade is 13.333 ns, the shift
  clock's period, and the AXI scan ports have 8.92 ns (findings G8 and
  G9). The interface specification, the integration notes and the SRAM
  assumptions give the grade's figures beside the 75 MHz grade's
  (findings G3 and G11).
- `make signoff` judges all eight levels and runs the grade's own checks
  (scan flush, four-state run, clock report and ECO comparison, spare
  list, floorplan check, pin comparison, hand-off views and their checks,
  strap-end IR, the bench at the grade's period). `.ci/run` alone on the
  idle machine, from a clean checkout of `8964627` with an empty `HOME`,
  passed in 22 minutes 6 seconds.

Still open or weak in release 1.4:

- The metal-only lock miss levels `acq_misses` and `acq_eco_misses` fail
  sign-off's electrical check, as in release 1.3, and no chip takes them.
- The four-state testbench keeps its 13.333 ns core period, so the
  grade's four-state run does not use its clock ratio (finding G6).
- The bench's `sum` and `overrun` checks that depended on timing inside a
  bank hand-over were dropped; a sample discarded inside a hand-over is
  checked by no bench run (verification plan, sections 5.1 and 5.2).
- Run U's slow-corner insertion is 88 ps above run R's; the lanes' share
  of it was not traced further.
- The global-route bound of the grade allows 5% over run R's overflow,
  with the reason from the congestion map in section 15.8.
- The grade's figures for power, IR and SRAM timing rest on the stated
  12 mW a macro and scaled typical views, so they are estimates.
- No record run of the six 75 MHz levels was made after `342364c`; the
  release run's record check compared their rows with its own build.
- Release 1.3's open items below.

## Release 1.3

Release 1.3 is commit `6483a91`, which holds the record of
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`8eb9ac1` beside the locked files (`runs/signoff.csv`). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `6483a91` gave
`SIGNOFF PASS` for `acq` (30 passed), `acq_eco` (31 passed),
`acq_misses_all` and `acq_eco_misses_all` (31 passed each, electrical and
record included), and `SIGNOFF FAIL` for release 1.2's `acq_misses` and
`acq_eco_misses` on the electrical check alone, since the release bars
allow no open item; every own check of all six levels passed, and the
target exits with an error for those two levels
(`runs/2026-12-23_release_1_3.rst`). The figures below come from those
two runs, and later commits change only documents and records. The
previous release is release 1.2, commit `4959fb0`.

Changes since release 1.2:

- The lock miss change is also made in every layer, with new cells, on
  both routed databases of release 1.1: `acq_misses_all` on the base and
  `acq_eco_misses_all` on the ECO revision (`doc/specification.rst`,
  section 13.4; `runs/2026-12-23_lock_misses_all.rst`). Both are
  **signed off**, electrical included, with no pending row. Each adds 216
  cells in free sites (111 of the change beside the lock detectors and the
  register file, 2 ties, 98 spares, 5 repair buffers) and reroutes 294 and
  295 nets. No release 1.1 cell is moved, resized or removed, 422 fill
  cells give way, met5 and via4 are unchanged, and core_clk insertion and
  skew are within 6 ps of release 1.1 at every corner. The 37 new flops
  join existing core_clk leaves and the scan chains (8,663 flops).
- These levels add spares: an island beside each lock detector and beside
  the register file (within 50 um), and a buf_4 and a buf_8 in every east
  and corner island (`doc/specification.rst`, section 10.1).
- A second reading of release 1.2's fade runs and lock miss checks found
  six weaknesses; the bench's fade_write and fade_max and three make-file
  checks were mended (`doc/design_review.rst`, sections 5 and 6).
- The own GDS comparison has a mode for a change in every layer, which
  fails on any base-layer change outside the added, removed and resized
  cells and on any change of met5 or via4.
- `make signoff` judges all six levels, three side by side, and fails at
  its end if any level fails.

A tapeout takes a signed-off level only:

| Decoder placement | Base layers frozen | Base layers open |
|---|---|---|
| South (base revision) | `acq` (release 1.1) | `acq_misses_all` |
| East end of the strip (ECO revision) | `acq_eco` (release 1.1) | `acq_eco_misses_all` |

With frozen base layers the chip keeps release 1.1's function, without
`HOLDOFF.LOCK_MISSES`. The metal-only levels `acq_misses` and
`acq_eco_misses` of release 1.2 stay listed misses: they fail sign-off's
electrical check (slow corner 164 pins on 39 nets over 0.75 ns, worst
1.605 and 1.668 ns), and no chip takes them.

Still open or weak in release 1.3:

- The metal-only levels, as above.
- The all-layer stage takes the gate list of the metal-only change, which
  was derived from the patched RTL's synthesis, rather than copying the
  synthesis's cones one for one, so release 1.1's compare and read logic
  stays; sign-off's equivalence check compares the result with that
  synthesis.
- Besides the nets whose pins changed, 58 and 59 held nets give way to
  the new cells and are rerouted in full (the clock nets among the
  rerouted ones are only the ten leaves that took new flops).
- The final databases of the new levels carry no dont_touch, the strong
  spare buffers stand up to about 60 um from their island's tie, chain 1
  grows to 1,420 flops, and the stage does not check chain insertions
  against hold buffers (design review, section 5; sign-off passes).
- The review of the all-layer change read a stage that had already run
  once, not a plan alone.
- fade_write still does not check the exact cycle of section 5.4, and a
  used spare flop's reset is not traced to the core reset (design review,
  section 6).
- Release 1.1's open items below.

## Release 1.2

Release 1.2 is commit `4959fb0`, which holds the record of
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`82c54cf` beside the locked files (`runs/signoff.csv`,
`runs/2026-12-23_lock_misses.rst`). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
`4959fb0` gave `SIGNOFF PASS` for `acq` (30 passed) and `acq_eco` (31
passed), release 1.1's two levels, with their figures unchanged, and
`SIGNOFF FAIL` for `acq_misses` and `acq_eco_misses` on the electrical
check alone (30 passed each, record compared), since the release bars
allow no open item; every own check of all four levels passed
(`runs/2026-12-23_release_1_2.rst`). The figures below come from those two
runs. Later commits change only documents and records. The previous release is
release 1.1, commit `ddaad01`.

Changes since release 1.1:

- A new field `HOLDOFF.LOCK_MISSES` (bits 19 to 16, reset 0) lets both
  lock flags ride through fades: a flag that is set falls only at the end
  of the (`LOCK_MISSES` + 1)th consecutive window below its threshold, and
  `STATUS.LOCK_LOST` and the hold-off load come with that fall
  (`doc/specification.rst`, sections 5.4 and 13; `doc/interface.rst`).
  With `LOCK_MISSES` = 0 the block behaves as release 1.1.
- The change is made in the metal layers alone, on both routed databases
  of release 1.1, with 117 of the 580 spare cells (71 in the corner
  region beside the lock detectors, 46 in the east region beside the
  register file) and 172 rerouted nets in each revision. No cell is
  added, removed, moved or resized, and met5 and via4 are unchanged; the
  GDS changes from li1 to met4 only. The new levels are `acq_misses` (on
  the base) and `acq_eco_misses` (on the ECO revision), each with its own
  sign-off configuration, a frozen table that starts from release 1.1's
  database, and goals of no cell change.
- The RTL, model and testbench of the change are patches in `eco/misses/`
  that make applies to a copy, so the frozen RTL, the flow and the ECO
  script are untouched, and make still rebuilds release 1.1's two
  databases: their final DEFs match `eco/misses/start.sha256` byte for
  byte.
- The difference between the two strap-end IR figures is explained in
  the integration notes, section 3.2 (sign-off's solver feeds each SRAM
  ring at one point on each met4 side; the layout tool spreads macro
  current over all four sides); the larger figure stays the block's
  share.
- `make signoff` writes the generated spare lists under `build/` and
  compares them with the committed ones, so a clean checkout stays clean
  after it.

Release 1.2 named `acq_misses` and `acq_eco_misses` as the levels a chip
team takes for each decoder placement, although neither is signed off. A
tapeout takes a signed-off level only (release 1.3 above).

Still open in release 1.2: both new levels are **not signed off**.
Sign-off's electrical check fails on slew at the slow corner (164 pins on
39 nets, worst 1.605 ns on the base and 1.668 ns on the ECO revision,
against 0.75 ns), at the typical corner (21 pins), and on one count
flop's output capacitance (124.5 and 129.5 fF against 115.4 fF). Every
net between spare islands, which stand 100 um or more apart, is driven by
a drive-1 cell, and each island's two buf_2 are too few to repeat them;
three mappings were tried (`runs/2026-12-23_lock_misses.rst`). Every
other sign-off check of both levels passed. Release 1.1's open items
below stand as well.

## Release 1.1

Release 1.1 is commit `ddaad01`. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit gave `SIGNOFF PASS` for both
revisions under the release bars, with every figure within 2% of
`runs/signoff.csv`, which the record run of commit `f5ec549` wrote; the
figures below come from those two runs
(`runs/2026-12-23_release_1_1.rst`). Later commits change only
documents and records. The previous release is release 1.0, commit
`67ed7d6`.

Changes since release 1.0:

- 580 spare cells in 29 islands (145 scan flops of the units' kinds, NAND,
  NOR, AOI, OAI, MUX2, XOR2, inverters, buffers and a tie cell for each
  island) stand in every unit region of the base, for a later change in
  the metal layers alone. The flops are in the clock tree and the core_clk
  scan chains (`doc/specification.rst`, section 10.1).
- The base was re-closed in the same outline with the spares in (run R),
  and the ECO revision was made again on it.
- The met5 supply straps reach the east and west edges of the die, and
  the abstract shows them as pins there, with met5 left open and
  `SYMMETRY Y` for the R0 and MY placements.
- The hand-off constraints are plain SDC, one file for each mode and
  corner with the port budgets' clock arrivals as numbers, with the scaled
  SRAM views and their generator beside the block's views.
- Own checks hold the abstract to the routed DEF, the Liberty views to the
  flat timing and the plain SDC to the flow's timing, for both revisions,
  each with its bad case. The Liberty views now model functional mode with
  the test ports held low.
- The static IR drop is computed with the grid fed only at both ends of
  every strap, by the layout tool (1.27% of the 3% on VDD) and by
  sign-off, which now takes the same feed points (0.741%).

Still open: the global-route overflow of run R is 4,014 tracks over the
adjusted capacity, 6 more than run K's 4,008 (section Status), and every
SRAM figure rests on scaled typical views.

## Design

Hanko-ACQ is the Doppler and timing acquisition and tracking block of one
telemetry receive channel. It captures 4,096-sample blocks of 8-bit I/Q
baseband from the DDC into two banks of four SRAM macros, scores each block
over 32 Doppler bins and 4 timing phases in five parallel grid lanes, keeps
the grid and its running sum in a ninth macro, seeds a carrier and timing
tracking loop from the best cell, and delivers 6-bit soft symbols with lock
flags to the channel decoder. It is one flat hardened level, `acq`, in
sky130hd at 75 MHz, controlled over AXI4-Lite.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, its placement on the chip, views and SRAM
assumptions in `doc/integration.rst`, the tests in `doc/verification.rst`
and the plan reviews in `doc/design_review.rst`.

![Routed layout of run R](runs/layout.png)

## Status

Both revisions of release 1.1 are **signed off** on run R. `make signoff` from a clean
checkout of commit `f5ec549` with `--record`, beside the locked files,
rebuilt the base and the ECO revision and gave `SIGNOFF PASS` for
`signoff/acq.toml` (29 passed) and for `signoff/acq_eco.toml` (30 passed),
in both modes and at the three corners, and the project's own checks
passed after them (scan flush, four-state outputs, clock report at every corner
and its comparison with the ECO tree, spare list, hand-off views of both
revisions and their abstract, Liberty and constraint checks, IR drop with
the chip's feed). `runs/signoff.csv` holds its figures. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `ddaad01`, which holds
that record, gave `SIGNOFF PASS` for `acq` (30 passed) and `acq_eco` (31
passed) with lock, goals and record compared, and the own checks passed
again. The layout decisions that led to run R are in
`runs/2026-12-23_spares.rst`. The RTL is frozen at commit `d7e6025`
(`doc/specification.rst`, section 1.2).

The record run of release 1.2, `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `82c54cf`, rebuilt both revisions with
release 1.1's figures unchanged (`SIGNOFF PASS`, 29 and 30 passed), then
the lock miss change on each (run V), and gave `SIGNOFF OPEN` for
`signoff/acq_misses.toml` and `signoff/acq_eco_misses.toml`, 29 passed
each, open on the electrical check alone (`signoff/pending`). The
project's own checks passed on all four levels.

The record run of release 1.3, `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `8eb9ac1`, rebuilt all six levels with the
figures of releases 1.1 and 1.2 unchanged and gave `SIGNOFF PASS` for
`signoff/acq_misses_all.toml` and `signoff/acq_eco_misses_all.toml` (30
passed each, the record not yet written), and the project's own checks
passed on all six levels.

The ECO revision moves the soft symbols and lock flags to the east edge
(`eco/pin_order.txt`) and tightens the sample and symbol budgets to 12.5
and 7.3 ns. `eco/eco.tcl` makes it on the routed base database: 21
instances moved (the 15 port buffers among them), 12 resized and 31
buffers added on the rerouted nets, none removed, with the clock tree and
the logic unchanged.

The figures of release 1.0 (run K), release 1.1 (run R), release 1.2
(run V, from the record run of commit `82c54cf`) and release 1.3 (run W,
from the record run of commit `8eb9ac1`) are listed in the following
table. The result column judges release 1.3's all-layer levels where they
differ, and the electrical row names release 1.2's metal-only levels too.

| Target | Specification | Release 1.0 (run K) | Release 1.1 (run R) | Release 1.2 (run V) | Release 1.3 (run W) | Source | Result |
|---|---|---|---|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60, 5% OCV, 0.4 ns | setup slack +0.420 ns | +0.508 ns (base), +0.510 ns (ECO) | +0.308 ns (`acq_misses`), +0.276 ns (`acq_eco_misses`) | +0.358 ns (`acq_misses_all`), +0.369 ns (`acq_eco_misses_all`) | sign-off slack | met |
| Hold | fast corner, 50 ps | hold slack +0.140 ns | +0.174 ns (base and ECO) | +0.174 ns (both) | +0.174 ns (both) | sign-off slack | met |
| core_clk insertion | at most 3.5 ns at every corner | 3.277, 1.844, 1.240 ns | 3.209, 1.817, 1.234 ns | 3.213, 1.819, 1.235 ns (base); 3.211, 1.818, 1.235 ns (ECO) | 3.212, 1.819, 1.235 ns (base); 3.215, 1.820, 1.236 ns (ECO) | `make clock-report` | met |
| core_clk skew | at most 0.6 ns at every corner | 0.346, 0.276, 0.209 ns | 0.306, 0.233, 0.182 ns | 0.310, 0.236, 0.183 ns (base); 0.308, 0.235, 0.183 ns (ECO) | 0.309, 0.236, 0.183 ns (base); 0.312, 0.237, 0.184 ns (ECO) | `make clock-report` | met |
| ECO clock tree | insertion and skew within 20 ps of the base | +0 ps | +0 ps at every corner | within 4 ps of release 1.1 at every corner, both levels | within 6 ps of release 1.1 at every corner, both levels | `make eco-clock` | met |
| ECO changes | at most 3% of instances | 0.07% | 21 moved, 12 resized, 31 added (0.13%) | no cell added, removed, moved or resized; 172 nets rerouted in each | 216 cells added, none removed, moved or resized; 294 and 295 nets rerouted | sign-off frozen | met |
| Port budgets, drivers, loads | 10.0 / 5.3 / 13.3 ns, buf_2, 30 fF | port skew 0.252 ns | port skew 0.186 ns | port skew 0.190 ns | port skew 0.188 ns | sign-off sdc, clocks | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no pin over | no pin over | 164 pins on 39 nets over 0.75 ns (slow), 21 (typical), 1 pin over capacitance | no pin over | sign-off electrical | met (1.0, 1.1, 1.3), open (1.2) |
| Signal layers | met1 to met4 | no met5 signal wire | no met5 signal wire | no met5 signal wire; met5 and via4 unchanged | no met5 signal wire; met5 and via4 unchanged | sign-off routing | met |
| Global-route overflow | none at justified adjustments | 4,008 tracks | 4,014 tracks | not routed again; run R's stands | not routed again; run R's stands | flow log | open |
| Static IR drop | 3% per rail, 10 mW a macro | 0.066%, straps fed over their length | 0.741% (sign-off), 1.27% (layout tool), fed at the strap ends (estimates) | 0.741% (sign-off), 1.27% (layout tool), estimates | 0.741% (sign-off), estimates | sign-off ir, `make ir-feed` | met |
| Power | workload at tt_025C_1v80 | 172.6 mW | 173.8 mW, 120.6 mW of it in the macros (estimate) | 173.8 mW (estimate) | 174.0 mW (estimate) | sign-off power | reported |
| Spare cells | 1 to 2% of instances, every region | none | 580 in 29 islands, 1.2% | 117 used (71 corner, 46 east), 463 free | 678 in 32 islands, none used | `make spare-list` | met |
| Utilization | 46% of the free rows, fixed at freeze | 45.7% | 45.7%, 46.3% with the spares | as release 1.1 | as release 1.1, with 216 cells more | floorplan check | met |
| Outline | about 3:1, die area 4,200,000 to 4,214,000 um2 | 4,213,076 um2 | 4,213,076 um2 | 4,213,076 um2 | 4,213,076 um2 | sign-off goals | met |
| Search passes, 32 bins | at most 8 | 7 | 7 | 7 | 7 | bench workload | met |
| Search overhead | at most 256 cycles | 152 | 152 | 152 | 152 | bench workload | met |
| Cells | about 38,000 | 38,914 synthesized | 38,914 synthesized, cell area 619,340 um2 | 39,354 synthesized (patched copy), cell area as release 1.1 | 39,354 synthesized (patched copy), cell area 621,776 um2 | sign-off size | met |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna | met |
| Coverage | 90% of lines and branches | 99.33%, 99.18% | 99.33%, 99.18% | 99.335%, 99.188% | 99.335%, 99.188% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants | met |
| Sample FIFO link-up | exact first-sample edge after each reset | core_reset, ddc_reset | core_reset, ddc_reset, also at gate level | core_reset, ddc_reset, also at gate level | core_reset, ddc_reset, also at gate level | bench, sign-off gatesim | met |
| Scan flush | every chain | 8 chains, 8,481 flops | 8 chains, 8,626 flops | 8 chains, 8,626 flops, both levels | 8 chains, 8,663 flops, both levels | `scripts/scan_shift.sh` | met |

Open items, stated plainly:

- Global routing of run R ends 4,014 tracks over the capacity that the
  layer adjustments leave, 6 more than run K, with free tracks on every
  edge and no marker after detailed routing. Fewer islands in the lanes, a
  second route from scratch and the better of the two routes, and less
  repair at global route were tried; the figure moves by hundreds of
  tracks with each change of the clock tree or repair, and no run that
  held the other figures came under 4,008 (`runs/2026-12-23_spares.rst`).
  The aim of no overflow stays open.
- The SRAM address pins of port 0 stay excepted from the views' 0.04 ns
  slew limit, which no kit cell meets at the slow corner even beside the
  pin. The tied pins meet it on run R and are no longer excepted.
- The IR and power figures rest on the SRAMs' stated 10 mW, and every
  SRAM timing figure rests on typical views scaled to the corners, so
  these are estimates. The layout tool's strap-end drop (1.27%) is larger
  than sign-off's (0.741%) for the same feeds, and the integration notes
  give the larger one as the block's share.
- The plain hand-off SDC carries no clock reconvergence credit, so its
  output paths have up to 345 ps less slack than the flow's own timing
  (`doc/integration.rst`, section 9.2). The Liberty views match the flat
  timing within 15 ps, not exactly.
- No simulation with annotated delays is run. The gate-level runs of the
  sign-off are at zero delay.
- Mutant 104 survives the sign-off's draw. It is proved equivalent by
  `make prove-mutant-104` (outside CI), whose bad case fails only in the
  induction step (`doc/verification.rst`, section 5).
- No chip-level placement of the abstract in MY was tried.

Runs and their records are indexed in `runs/README.rst`.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` counts as signed off. Synthesis, place and
route, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each runs.
KLayout, OpenROAD (pictures), Verilator and Python 3 with NumPy and pytest
are used as well. The kits are sky130A with sky130_fd_sc_hd and
sky130_sram_macros, found through `PDK_ROOT` and `FLOW_HOME`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command, in four chains side by side: the sign-off of the sources (lock, design, bench, coverage, mutants) and the model tests; the same for the lock miss copy of the sources; the 75 MHz grade through scan stitching, equivalence of the stitched netlist, early sign-off of `acq` and `acq_eco` on the stitched DEF, floorplan and other own checks' bad cases, and early sign-off of `acq_misses`, `acq_eco_misses`, `acq_misses_all` and `acq_eco_misses_all` on their synthesized netlist; the 90 MHz grade through scan stitching, equivalence of the stitched netlist, floorplan check, early sign-off of `acq_fast` and `acq_fast_eco` on the stitched DEF, pin comparison's bad case, the bench at 11.111 ns, the gates' open-edge counts and the grade's sign-off of the sources (lock, design, bench, coverage, mutants), which judges its access-gated SRAM clocks. It fails when any of these fails, so every level's constraints are held to their limits at each landing |
| `make signoff-early signoff-early-eco` | early sign-off of `acq` and `acq_eco` on the stitched DEF (`make fast-signoff-early fast-signoff-early-eco` for the 90 MHz grade) |
| `make signoff-early-misses` | early sign-off of the four lock miss levels on the patched RTL's synthesized netlist, in `build/signoff-early-misses/` |
| `make bench` | every testbench run in Verilator and in the project simulator |
| `make synth` | the synthesized netlist in `build/synth/` |
| `make place` | the layout through detailed placement in `build/flow/` |
| `make signoff` | both grades' revisions and the four lock miss levels from a clean checkout to GDS, the eight whole sign-offs (`SIGNOFF_SIDE_BY_SIDE`, default three, side by side), the own checks and the hand-off views of all eight (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make fast-TARGET` | any target above for the 90 MHz grade, in `build/fast/` (`make fast FAST=PATH` for a file target) |
| `make fast-bench` | every testbench run at 11.111 ns in both simulators, passing when every run passes |
| `make budget-paths` | run R's paths against the 90 MHz budgets (`doc/generated/fast_budget_paths.rst`) |
| `make fast-unit-paths` | the 90 MHz grade's worst slack by unit and relation |
| `make misses-src` | the patched copy of the sources for the lock miss change in `build/misses/src/` |
| `make misses misses-gds` | the lock miss change on both routed databases of release 1.1, in `build/misses/base/` and `build/misses/eco/` |
| `make misses-checks` | the own checks and hand-off views of both metal-only lock miss levels |
| `make misses-all misses-all-gds` | the all-layer lock miss change on both routed databases of release 1.1, in `build/misses_all/base/` and `build/misses_all/eco/` |
| `make misses-all-checks` | the own checks and hand-off views of both all-layer lock miss levels |
| `make clock-report` | core_clk insertion and skew at the three corners in `build/flow/reports/` |
| `make prove-mutant-104` | the equivalence proof of the surviving mutant, outside CI |
| `make eco` | the ECO revision's database in `build/eco/` from the routed base |
| `make eco-handoff` | the ECO revision's hand-off views in `build/eco/handoff/` |
| `make spare-list` | the check of the spare cells and their list and table in `doc/generated/` |
| `make ir-feed` | the static IR drop with the grid fed at the strap ends, after a sign-off run |

`build/` is a link to a folder under `/var/cache` on the development
machines, and an ordinary folder elsewhere.

## Hand-off views

`make handoff` writes the base revision's views to `build/flow/handoff/`,
and `make eco-handoff` writes the ECO revision's to `build/eco/handoff/`.
`make signoff` runs both. Each folder holds the following views:

- `acq.gds`, the layout
- `acq.lef`, the abstract
- `acq_ss_100C_1v60.lib`, `acq_tt_025C_1v80.lib` and `acq_ff_n40C_1v95.lib`, the timing models
- `acq.v`, the routed netlist
- `acq_slow.spef`, `acq_typical.spef` and `acq_fast.spef`, the parasitics
- `sdc/`, plain SDC that stands alone, one file for each mode and corner (`acq_func_ss_100C_1v60.sdc` and so on)
- `sram/`, the SRAM Liberty views that the block's timing rests on (typical views scaled to each corner, estimates) with `make_macro_views.py`, which wrote them
- `acq.def`, the routed layout
- `pin_order_base.txt`, and `pin_order.txt` in the ECO revision, the edge pin orders

`make misses-checks` writes the same views of the lock miss levels to
`build/misses/base/handoff/` and `build/misses/eco/handoff/`.

How each view was checked (`make abstract-check`, `make liberty-check`,
`make handoff-timing` and their `eco-` forms, each with a `-bad` case), and
the edge pin tables of both revisions (`make pin-tables`), are given in
`doc/integration.rst`.
