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

The base revision is **signed off**: `make signoff` from a clean checkout
of commit `6ecee66` gave `SIGNOFF PASS acq: 28 passed` in both modes and at
the three corners, and the project's own checks passed after it (scan
flush, four-state outputs, clock report, hand-off views). The figures below
come from that run, recorded in `runs/2026-12-22_signoff_clean.rst` and
`runs/signoff.csv`. Later commits up to the one that adds this text change
no file that the layout reads, except the routed repair's hook, which gives
the same DEF byte for byte. The RTL is frozen at commit `d7e6025`
(`doc/specification.rst`, section 1.2). The ECO revision (soft symbols and
lock flags on the east edge) has not been started.

| Target | Specification | Measured | Source | Result |
|---|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60, 5% OCV, 0.4 ns | setup slack +0.218 ns | sign-off slack | met |
| Hold | fast corner, 50 ps | hold slack +0.135 ns | sign-off slack | met |
| core_clk insertion | at most 3.5 ns | 3.311 ns | `scripts/clock_report.tcl` | met |
| core_clk skew | at most 0.6 ns | 0.570 ns | `scripts/clock_report.tcl` | met |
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
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20 | sign-off mutants | met |
| Scan flush | every chain | 8 chains, 8,481 flops | `scripts/scan_shift.sh` | met |

The IR and power figures rest on the SRAMs' stated 10 mW and on a grid fed
over all its met5 pins, and every SRAM timing figure rests on typical views
scaled to the corners, so these are estimates. The clock skew margin is
30 ps. Four mutants survive (20, 94, 103, 104) and are not yet killed by a
test. Runs and their records are indexed in `runs/README.rst`.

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off, the own checks and the hand-off views in `build/flow/handoff/` (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` is a link to a folder under `/var/cache` on the development
machines, and an ordinary folder elsewhere.
