# Hanko-ACQ

Hanko-ACQ is the Doppler and timing acquisition and tracking block of one
telemetry receive channel. It captures 4,096-sample blocks of 8-bit I/Q
baseband from the DDC into two banks of four SRAM macros, scores each block
over 32 Doppler bins and 4 timing phases in five parallel grid lanes, keeps
the grid and its running sum in a ninth macro, seeds a carrier and timing
tracking loop from the best cell, and delivers 6-bit soft symbols with lock
flags to the channel decoder. It is one flat hardened level, `acq`, in
sky130hd at 75 MHz, controlled over AXI4-Lite.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the tests in `doc/verification.rst` and the plan
reviews in `doc/design_review.rst`.

![Routed layout](runs/layout.png)

## Status

Both revisions are **signed off**. `make signoff` from a clean checkout of
commit `4d05da9` rebuilt the base and the ECO revision and gave `SIGNOFF
PASS` for `signoff/acq.toml` (29 passed) and for `signoff/acq_eco.toml`
(30 passed), in both modes and at the three corners, with the recorded
figures of `runs/signoff.csv` matched, and the project's own checks passed
after them (scan flush, four-state outputs, clock report and its
comparison with the base, hand-off views). The figures below come from
that run and from the recorded run at `9e556ca`, which gave the same
figures, as described in `runs/2026-12-22_signoff_clean.rst` and
`runs/2026-12-22_eco.rst`. The RTL is frozen at commit `d7e6025`
(`doc/specification.rst`, section 1.2).

The ECO revision moves the soft symbols and lock flags to the east edge
(`eco/pin_order.txt`) and tightens the sample and symbol budgets to 12.5
and 7.3 ns. `eco/eco.tcl` makes it on the routed base database: 15
instances moved, none added, resized or removed, and the clock tree
unchanged.

| Target | Specification | Measured | Source | Result |
|---|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60, 5% OCV, 0.4 ns | setup slack +0.218 ns (base and ECO) | sign-off slack | met |
| Hold | fast corner, 50 ps | hold slack +0.135 ns (base and ECO) | sign-off slack | met |
| core_clk insertion | at most 3.5 ns | 3.311 ns | `scripts/clock_report.tcl` | met |
| core_clk skew | at most 0.6 ns | 0.570 ns | `scripts/clock_report.tcl` | met |
| ECO clock tree | insertion and skew within 20 ps of the base | +0 ps, +0 ps | `scripts/compare_clock.py` | met |
| ECO changes | at most 3% of instances | 15 moved (0.03%) | `eco/eco.tcl`, sign-off frozen | met |
| ECO port budgets | 12.5 ns sample input, 7.3 ns symbols | as specified, symbol slack +3.043 ns | ECO sign-off sdc, slack | met |
| Port budgets, drivers, loads | 10.0 / 5.3 / 13.3 ns, buf_2, 30 fF | as specified, port skew 0.239 ns | sign-off sdc, clocks | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no pin over | sign-off electrical | met |
| Signal layers | met1 to met4 | no met5 signal wire | sign-off routing | met |
| Static IR drop | 3% per rail, 10 mW a macro | 0.066% (estimate) | sign-off ir | met |
| Utilization | 46% of the free rows, fixed at freeze | 45.7% | floorplan report | met |
| Outline | about 3:1 | 3552.58 x 1185.92 um (4.213 mm2) | floorplan report | met |
| Search passes, 32 bins | at most 8 | 7 | bench workload | met |
| Search overhead | at most 256 cycles | 152 | bench workload | met |
| Cells | about 38,000 | 38,914 synthesized | sign-off size | met |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna | met |
| Coverage | 90% of lines and branches | 99.33%, 99.18% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 18 of 20 | sign-off mutants | met |
| Scan flush | every chain | 8 chains, 8,481 flops | `scripts/scan_shift.sh` | met |

The IR and power figures rest on the SRAMs' stated 10 mW and on a grid fed
over all its met5 pins, and every SRAM timing figure rests on typical views
scaled to the corners, so these are estimates. The clock skew margin is
30 ps. Two control mutants survive: one is equivalent and the other changes
only the FIFO's link-up time, which the specification does not bound
(`doc/verification.rst`, section 5). Runs and their records are indexed in
`runs/README.rst`.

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
| `make signoff` | both revisions from a clean checkout to GDS, both whole sign-offs, the own checks and the base hand-off views in `build/flow/handoff/` (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
