# Hanko-ACQ

## Release 1.0

Release 1.0 is commit `67ed7d6`. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit gave `SIGNOFF PASS` for both
revisions under the release bars, with every figure within 2% of
`runs/signoff.csv`, which the record run of commit `ee3b04e` wrote; the
figures below come from those two runs
(`runs/2026-12-22_release_1_0.rst`). Later commits change only records
and notes.

The release contains the frozen RTL with its specification, interface
specification, integration notes and verification plan, the testbench,
reference model and the proof of mutant 104, the scripts that build both
revisions from an empty `build/` and write their hand-off views, and the
sign-off configurations with their recorded figures.

It does not contain characterized corner views of the SRAM macros (every
macro timing and power figure is an estimate on scaled typical views), an
IR check with the chip's feed at the straps' ends (the sign-off feeds every
met5 strap), a layout free of global-route overflow (4,008 tracks over the
adjusted capacity, none over the real one), or drivers that meet the SRAM
views' 0.04 ns address slew limit at the slow corner.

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

![Routed layout of run K](runs/layout.png)

## Status

Both revisions are **signed off** on run K. `make signoff` from clean
checkouts of commits `ee3b04e` (with `--record`) and `67ed7d6` (with
`--release`) rebuilt the base and the ECO revision and gave `SIGNOFF PASS` for
`signoff/acq.toml` and for `signoff/acq_eco.toml`, in both modes and at the
three corners, with the die-area goal of the specification's limits in,
and the project's own checks passed after them (scan flush, four-state
outputs, clock report at every corner and its comparison with the ECO
tree, hand-off views of both revisions). `runs/signoff.csv` holds the
figures of the first, and the second matched them. The figures below come
from those runs, and the layout decisions that led
to run K are in `runs/2026-12-22_closure.rst`. The RTL is frozen at commit
`d7e6025` (`doc/specification.rst`, section 1.2).

The ECO revision moves the soft symbols and lock flags to the east edge
(`eco/pin_order.txt`) and tightens the sample and symbol budgets to 12.5
and 7.3 ns. `eco/eco.tcl` makes it on the routed base database: 15
port buffers moved and the 12 buffers that drive them from afar resized,
none added or removed, and the clock tree unchanged.

| Target | Specification | Measured | Source | Result |
|---|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60, 5% OCV, 0.4 ns | setup slack +0.420 ns (base and ECO) | sign-off slack | met |
| Hold | fast corner, 50 ps | hold slack +0.140 ns (base and ECO) | sign-off slack | met |
| core_clk insertion | at most 3.5 ns at every corner | 3.277, 1.844, 1.240 ns (slow, typical, fast) | `make clock-report` | met |
| core_clk skew | at most 0.6 ns at every corner | 0.346, 0.276, 0.209 ns (254 ps of margin at slow) | `make clock-report` | met |
| ECO clock tree | insertion and skew within 20 ps of the base | +0 ps at every corner | `make eco-clock` | met |
| ECO changes | at most 3% of instances | 22 moved, 12 resized (0.07%) | sign-off frozen | met |
| ECO port budgets | 12.5 ns sample input, 7.3 ns symbols | as specified, symbol slack +3.285 ns | ECO sign-off sdc, slack | met |
| Port budgets, drivers, loads | 10.0 / 5.3 / 13.3 ns, buf_2, 30 fF | as specified, port skew 0.252 ns | sign-off sdc, clocks | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no pin over | sign-off electrical | met |
| Signal layers | met1 to met4 | no met5 signal wire | sign-off routing | met |
| Global-route overflow | none at justified adjustments | 4,008 tracks over the adjusted capacity, none over the real one | flow log | open |
| Static IR drop | 3% per rail, 10 mW a macro | 0.066% (estimate) | sign-off ir | met |
| Power | workload at tt_025C_1v80 | 172.6 mW, 120.6 mW of it in the macros (estimate) | sign-off power | reported |
| Utilization | 46% of the free rows, fixed at freeze | 45.7% | floorplan report | met |
| Outline | about 3:1, die area 4,200,000 to 4,214,000 um2 | 3552.58 x 1185.92 um (4,213,076 um2) | sign-off goals | met |
| Search passes, 32 bins | at most 8 | 7 | bench workload | met |
| Search overhead | at most 256 cycles | 152 | bench workload | met |
| Cells | about 38,000 | 38,914 synthesized, cell area 599,284 um2 | sign-off size | met |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna | met |
| Coverage | 90% of lines and branches | 99.33%, 99.18% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | sign-off mutants | met |
| Sample FIFO link-up | exact first-sample edge after each reset | checked in core_reset and ddc_reset | bench | met |
| Scan flush | every chain | 8 chains, 8,481 flops | `scripts/scan_shift.sh` | met |

Open items, stated plainly:

- Global routing of run K ends 4,008 tracks over the capacity that the
  layer adjustments leave (6,152 in run E), with free tracks on every edge
  and no marker after detailed routing. The aim of no overflow was missed
  by every attempt; the adjustments measured from pin access gave 3,372
  tracks but cost 0.27 ns of setup slack and were not taken
  (`runs/2026-12-22_closure.rst`).
- The SRAM address pins stay excepted from the views' 0.04 ns slew limit,
  which no kit cell meets at the slow corner even beside the pin. A driver
  beside the pin would meet it at the typical and fast corners, but the
  exception would still be needed, so none was placed. Six tied port-1
  address pins miss the limit through long tie wires.
- The IR and power figures rest on the SRAMs' stated 10 mW and on a grid
  fed over all its met5 straps, and every SRAM timing figure rests on
  typical views scaled to the corners, so these are estimates. Fed only at
  the straps' ends, as a chip's grid on met5 can, the block's own drop is
  about 1% by a hand estimate that no run checked
  (`doc/integration.rst`, section 3.2).
- Mutant 104 survives the sign-off's draw. It is proved equivalent by
  `make prove-mutant-104` (outside CI), whose bad case fails only in the
  induction step (`doc/verification.rst`, section 5).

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
| `make ci` | the test command: sign-off of the sources, model tests, flow through scan stitching, equivalence, early sign-off, floorplan check |
| `make bench` | every testbench run in Verilator and in the project simulator |
| `make synth` | the synthesized netlist in `build/synth/` |
| `make place` | the layout through detailed placement in `build/flow/` |
| `make signoff` | both revisions from a clean checkout to GDS, both whole sign-offs, the own checks and the hand-off views of both revisions (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make clock-report` | core_clk insertion and skew at the three corners in `build/flow/reports/` |
| `make prove-mutant-104` | the equivalence proof of the surviving mutant, outside CI |
| `make eco` | the ECO revision's database in `build/eco/` from the routed base |
| `make eco-handoff` | the ECO revision's hand-off views in `build/eco/handoff/` |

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
- `sdc/`, the constraints by mode (`func.sdc`, or `func_eco.sdc` in the ECO revision, and `shift.sdc`)
- `acq.def`, the routed layout
- `pin_order_base.txt`, and `pin_order.txt` in the ECO revision, the edge pin orders

How each view was checked, and the edge pin tables of both revisions
(`make pin-tables`), are given in `doc/integration.rst`.
