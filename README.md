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

## Status

The block is not signed off. The RTL, the reference model, the testbench
and the layout flow are in place; the routed database and the whole
sign-off run are in progress, and the open items stand in
`signoff/pending`.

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
