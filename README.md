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

The block is **not signed off**. The figures below come from the whole
sign-off run `signoff run` on the routed database built from commit
`d7e6025`'s RTL (LANES = 5) with the flow of the following commits, as
recorded in `runs/2026-12-22_route_first.rst`. Its verdict was SIGNOFF
FAIL only because its pending list was stale; the real open items are in
`signoff/pending`: slew on long repair nets and 13 unbuffered ports
(electrical), the first recorded figures (record), and core_clk skew. The
ECO revision has not been started, and the RTL is not frozen yet.

| Target | Specification | Measured | Source | Result |
|---|---|---|---|---|
| Core clock | 75 MHz at ss_100C_1v60, 5% OCV, 0.4 ns | setup slack +0.483 ns | sign-off slack | met |
| Hold | fast corner, 50 ps | hold slack +0.118 ns | sign-off slack | met |
| core_clk insertion | at most 3.5 ns | 3.403 ns | `scripts/clock_report.tcl` | met |
| core_clk skew | at most 0.6 ns | 0.662 ns | `scripts/clock_report.tcl` | missed |
| Port budgets, drivers, loads | 10.0 / 5.3 / 13.3 ns, buf_2, 30 fF | as specified | sign-off sdc | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 107 pins over 0.75 ns | sign-off electrical | missed |
| Signal layers | met1 to met4 | no met5 signal wire | sign-off routing | met |
| Static IR drop | 3% per rail, 10 mW a macro | 0.07% (estimate) | sign-off ir | met |
| Utilization | 46% of the free rows | 45.7% | `flow/floorplan.tcl` report | met |
| Outline | about 3:1 | 3552.6 x 1185.9 um | floorplan report | met |
| Search passes, 32 bins | at most 8 | 7 | bench workload | met |
| Search overhead | at most 256 cycles | 152 | bench workload | met |
| Cells | about 38,000 | 38,923 synthesized | synthesis | met |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna | met |
| Testbench, coverage, mutants | 90%, 26 of 30, 14 of 20 | pass, 29 of 30, 17 of 20 | sign-off | met |

The IR figure rests on the SRAMs' stated 10 mW and on a grid fed over all
its met5 pins, and every SRAM timing figure rests on typical views scaled
to the corners, so both are estimates.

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
| `make signoff` | every level from a clean checkout to GDS, and the whole sign-off |

`build/` is a link to a folder under `/var/cache` on the development
machines, and an ordinary folder elsewhere.
