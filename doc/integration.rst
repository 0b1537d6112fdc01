..  ===========================================================================
..  integration.rst : Hanko-ACQ integration notes for the chip
..  ===========================================================================

=====================================
Hanko-ACQ integration notes
=====================================

1 Design
========

Hanko-ACQ is the acquisition and tracking block of one telemetry receive
channel. It is hardened once, as the flat cell ``acq`` in sky130hd, and
placed twice on the chip, once for each polarization. Each instance takes
8-bit I/Q samples from its DDC on the north edge and delivers 6-bit soft
symbols with lock flags to its channel decoder. Control, clocks, resets and
test enter on the west edge.

The block is delivered in two revisions with the same outline, netlist
logic and clock tree. The base revision has the soft symbols on the south
edge. The ECO revision moves them to the east edge, for the chip floorplan
that places the decoder at the east end of the strip, and tightens two
port budgets (section 6). Both have the cell name ``acq``, so a chip uses
one or the other. The design itself is described in the design
specification (Hanko-ACQ design specification) and its ports and registers
in the interface specification (Hanko-ACQ interface specification).

The outline is listed in the following table.

=======================  =====================================================
Figure                   Value
=======================  =====================================================
Outline                  3552.58 x 1185.92 um (4.213 mm2)
Core                     3532.34 x 1164.16 um, 10.12 um inside the east and
                         west edges and 10.88 um inside the north and south
Signal layers            met1 to met4
Supply layer             met5 (met4 straps inside, not pins)
Signal pins              168, on met2 (north, south) and met3 (east, west)
Supply pins              ``VDD``, ``VSS``, as met5 straps (section 3)
=======================  =====================================================

2 Placement
===========

2.1 Orientation
---------------

Each instance must have its north edge toward its DDC and its south edge
toward its decoder, because the sample pins are on the north edge and, in
the base revision, the symbol pins on the south edge, each near the logic
that serves it. The orientations are listed in the following table.

======================  ==============  ==============  ==========================
Orientation             DDC faces       Decoder faces   Use
======================  ==============  ==============  ==========================
R0 (N)                  north edge      south edge      allowed
MY (FN)                 north edge      south edge      allowed, with the west
                                                        pins facing east
MX (FS)                 south edge      north edge      not allowed
R180 (S)                south edge      north edge      not allowed
R90, R270 and mirrors   east or west    west or east    not allowed, because the
                                                        met5 straps would run
                                                        vertically
======================  ==============  ==============  ==========================

In the ECO revision the symbols leave on the east edge, which faces the
decoder at the east end of the strip when the block is placed R0. An
instance placed MY presents them on its west side instead, so it suits only
a decoder that lies west of that instance.

MY keeps every pin on the chip's tracks and every met5 strap at its height,
because it mirrors x alone and the outline is exactly 7,723 met2 pitches
wide. The abstract declares no LEF symmetry, so a tool that takes the
allowed orientations from the LEF may offer R0 alone. An MY instance is
then given its orientation (FN in DEF) and fixed by the chip's floorplan
script. Sign-off checked the block in R0 only.

2.2 Origin, keep-out and pin access
-----------------------------------

The abstract obstructs every layer from li1 to met5 over the whole outline,
so the chip routes nothing across the block and reaches each signal pin
from outside, on the pin's own layer. The pins lie on the block's routing
tracks, which start from its origin with the platform's offsets (met2 at
0.23 um plus multiples of 0.46 um in x, met3 at 0.34 um plus multiples of
0.68 um in y). The origin must therefore be placed on a multiple of 0.46 um
in x and 0.68 um in y of the chip's track grid, and its y must also put
the met5 straps on the chip's straps (section 3.1). The strap pitch of
27.2 um is 40 met3 pitches, so both conditions can hold together.

The north pins, the base revision's south pins and the west pins stand on
adjacent tracks (0.46 um apart on met2, 0.68 um on met3), so each must
leave the outline straight on its own track before it changes layer. The
ECO revision's east pins are 12.2 to 12.9 um apart. A band of 20 um around
the outline must be kept free of the chip's cells, and free of blockages
and power straps on met2 and met3 in front of the pin spans. This is the
halo that the block keeps around its own SRAM macros (``floor_halo_um`` in
``flow/settings.tcl``). The spans of the pins on each edge are given in
section 7.

The chip's met1 rails and met4 straps stop at this band, because the block
takes its supply on met5 alone.

3 Supply
========

3.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's met5 straps. They run
east to west across the core, from x = 10.12 um to x = 3542.46 um, and
connect to the met4 straps below them and to the macros' met4 rings. The
strap geometry that the chip's grid must meet is listed in the following
table, in the block's coordinates with the block placed R0 (flow settings
of the power grid, and the supply table of section 7).

=======  ======  ==========  ==========  ==========================  ========
Net      Straps  Width (um)  Pitch (um)  Centres, y (um)             Layer
=======  ======  ==========  ==========  ==========================  ========
VSS      43      1.6         27.2        24.48 + 27.2 k, k = 0..42   met5
VDD      42      1.6         27.2        38.08 + 27.2 k, k = 0..41   met5
=======  ======  ==========  ==========  ==========================  ========

``VDD`` and ``VSS`` alternate 13.6 um apart. The chip's met5 straps must
have the same width, pitch and net order, in line with the block's, and
meet every strap of both nets at its east and west ends. The 10.12 um
margin between each strap end and the outline holds no met5 of the block,
although the abstract obstructs it. The grid tool must be allowed to carry
the chip's straps across it.

3.2 Static IR drop
------------------

The specification allows 3% static drop on each rail, shared between the
block and the chip, since their drops add. At tt_025C_1v80, where sign-off
measures it, 3% is 54 mV. The shares are listed in the following table.
Every figure is an estimate.

===================================  =================  =================
Drop                                 VDD                VSS
===================================  =================  =================
Limit                                3% (54.0 mV)       3% (54.0 mV)
Block, straps to cells (sign-off)    0.066% (1.2 mV)    0.061% (1.1 mV)
Block, along the straps (derived)    1.00% (18.0 mV)    0.98% (17.6 mV)
Left for the chip's grid             1.93% (34.8 mV)    1.96% (35.3 mV)
===================================  =================  =================

The chip's share runs from its supply pads to the east and west ends of
the block's straps.

The sign-off figure comes from the whole sign-off of run K from a clean
checkout (run record "release 1.0"). It rests on
10 mW for each of the nine SRAM macros, on 172.6 mW for the block on the
workload at tt_025C_1v80, and on a grid fed over all its met5 pins, which
are the whole straps. The drop along the straps is therefore not part of
it. The chip can feed the straps only at their ends, because met5 is the
top metal and the abstract obstructs the outline, so that drop must be
counted as well.

The drop along the straps is derived by hand and was not checked by any
run. A strap of 3532.34 um by 1.6 um is 2,208 squares, or 62.9 ohm at the
technology LEF's 0.0285 ohm a square. The block draws 95.9 mA on each rail
(172.6 mW at 1.80 V), so each ``VDD`` strap carries 2.29 mA and each
``VSS`` strap 2.23 mA. With the current drawn evenly along a strap fed at
both ends, the drop in its middle is the current times the resistance over
8, which gives 18.0 mV on ``VDD`` and 17.6 mV on ``VSS``. Fed at one end
only, the drop would be four times as large, 4% of the supply, so every
strap must be fed at both ends. The load is heavier at the east end
(tracking loop, search control), so the real figure lies somewhat above
this one. The chip carries both instances, 192 mA a rail.

4 Clocks
========

4.1 Clocks at the pins
----------------------

The three clocks enter on the west edge. What the constraints assume of
them at the pins is listed in the following table.

==========  ======================  ==========================================
Clock       Frequency               At the pin
==========  ======================  ==========================================
core_clk    75 MHz (13.333 ns)      master
axi_aclk    37.5 MHz (26.667 ns)    ``core_clk`` divided by 2, rising with a
                                    rising ``core_clk`` edge, 0 to +0.3 ns
                                    after that edge at the block's pins
ddc_clk     40 MHz (25.0 ns)        asynchronous to both
==========  ======================  ==========================================

The constraints declare ``axi_aclk`` as a clock generated from the
``core_clk`` pin and time the AXI crossings synchronously. The 0.3 ns
window is added to the uncertainty of the two checks that a late
``axi_aclk`` makes harder: setup from ``axi_aclk`` to ``core_clk`` (0.7 ns
in place of 0.4 ns) and hold from ``core_clk`` to ``axi_aclk`` (0.35 ns in
place of 0.05 ns). An ``axi_aclk`` that arrives earlier than its
``core_clk`` edge, or more than 0.3 ns later, is outside what was signed
off. The chip must hold this window at every corner, divider and clock
tree included. The crossings between ``ddc_clk`` and ``core_clk`` are
synchronized inside the block, so ``ddc_clk`` has no phase rule.

In shift mode all three pins run at 25 MHz, and ``axi_aclk`` is driven at
the ``core_clk`` rate and in phase with it (section 8).

4.2 Insertion delay and skew
----------------------------

Each clock pin drives its own tree, built by script from the pin, and the
``axi_aclk`` and ``ddc_clk`` trees start with delay chains that bring their
registers near the mean arrival of ``core_clk``. The ``core_clk`` tree
spans the whole 3.5 mm strip from the west pin. Its insertion delay and
skew, which the chip's clock plan must allow for, are listed by corner in
the following table. Each figure is taken from the project's clock report
named in its row, on the routed layout of run K (run record "routing
overflow and clock-skew margin") with extracted wires. The limits apply at
every corner. SRAM clock pins are timed on scaled typical views, so their
arrivals at the slow and fast corners are estimates.

================  =========  ==========  =========  ============================================
Corner            Insertion  Skew        Earliest   Source
                  (ns)       (ns)        sink (ns)
================  =========  ==========  =========  ============================================
ss_100C_1v60      3.277      0.346       2.931      ``build/flow/reports/clock_report_slow.rpt``
tt_025C_1v80      1.844      0.276       1.568      ``build/flow/reports/clock_report_typical.rpt``
ff_n40C_1v95      1.240      0.209       1.031      ``build/flow/reports/clock_report_fast.rpt``
Limit             3.5        0.6                    design specification, section 6
================  =========  ==========  =========  ============================================

The ECO revision keeps the clock tree of the base. Its insertion delay and
skew match the base within 20 ps, which ``make eco-clock`` checks (run
record "ECO revision, east symbols"), so the table serves both revisions.

The port budgets of section 6 count from the mean clock arrival at the
block's port registers, not from the clock pins. The Liberty views carry
the block's own clock insertion in their arcs, so a chip timer that uses
them sees the paths to and from the block as they are.

5 Resets
========

Each clock domain has its own active-low reset pin on the west edge. The
pin is sampled by two flops of its own domain, so the internal reset
asserts and releases on the second edge of that clock after the pin
changes, and the clock must run while the pin is low. The reset pins have
no timing relation to any clock, and each may be used alone. What each
reset alone does, and its shortest pulse, are listed in the following
table.

=============  ==========  ===============  =================================
Reset          Clock       Shortest low     Effect of this reset alone
                           pulse
=============  ==========  ===============  =================================
core_rst_n     core_clk    4 cycles         Clears the register file,
                           (53.3 ns)        capture, search, metric-store
                                            sequencing and tracking loop, and
                                            empties the sample FIFO. After
                                            release the metric store is
                                            cleared in 256 cycles
axi_aresetn    axi_aclk    4 cycles         Clears the AXI channel logic
                           (106.7 ns)       only. Settings, search and
                                            tracking run on
ddc_rst_n      ddc_clk     4 cycles         Clears the DDC side of the sample
                           (100.0 ns)       FIFO. The core sees the link go
                                            down, aborts the fill and drops
                                            a search that spans the gap
=============  ==========  ===============  =================================

No port accepts a transfer while the logic behind it is in reset. What
each port does while a reset is asserted is listed in the following
table (interface specification, sections 2 to 4 and 7).

==================  ==========================================================
Port                While in reset
==================  ==========================================================
AXI4-Lite           ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
                    are low while either ``axi_aresetn`` or ``core_rst_n``
                    is asserted. A transfer accepted before ``core_rst_n``
                    took effect completes with SLVERR, and one in progress at
                    ``axi_aresetn`` is abandoned with no response. Ready
                    returns within 4 ``axi_aclk`` cycles of the later release
Sample input        No sample is taken while the internal DDC reset or the
                    core reset is asserted. After either, samples are taken
                    again only once the FIFO link is up on both sides, from
                    the ``ddc_clk`` edge that the interface specification
                    gives (section 2). The DDC has no ready signal, so
                    samples offered before then are lost
Soft symbols        ``sym_valid``, ``sym_i``, ``sym_q`` and both lock flags
                    are low while the core is in reset
==================  ==========================================================

Because assertion waits two clock edges, a transfer can still be accepted
in those edges. A master that follows the AXI handshake sees it answered
with SLVERR, and a sample offered then is either taken or flushed.

With ``test_mode`` high each reset pin bypasses its synchronizer and
clears its registers directly, so in test the resets act asynchronously
(section 8).

6 Port budgets
==============

The constraints give each port a delay outside the block, counted from the
mean arrival of its clock at the block's port registers. The chip's side of
each path may take at most the outside delay, and must take at least 0 ns
for hold. The budgets of both revisions are listed in the following table
(``constraints/func.sdc`` for the base, ``constraints/func_eco.sdc`` for
the ECO revision, and ``constraints/shift.sdc``).

===============================  ==========  ====  ===========  ==========  ============
Ports                            Clock       Dir   Outside,     Outside,    Inside,
                                                   base (ns)    ECO (ns)    base / ECO
===============================  ==========  ====  ===========  ==========  ============
ddc_i, ddc_q, ddc_valid          ddc_clk     in    10.0         12.5        15.0 / 12.5
sym_*                            core_clk    out   5.3          7.3         8.0 / 6.0
s_axi_* inputs                   axi_aclk    in    13.3         13.3        13.4
s_axi_* outputs                  axi_aclk    out   13.3         13.3        13.4
scan_in[0..5], scan_out[0..5]    core_clk    both  5.3          5.3         8.0
scan_in[6], scan_out[6]          axi_aclk    both  10.7         10.7        16.0
scan_in[7], scan_out[7]          ddc_clk     both  10.0         10.0        15.0
every port, shift mode           its chain   both  16.0 of 40   16.0 of 40  24.0
===============================  ==========  ====  ===========  ==========  ============

The scan ports are held off by ``scan_en`` in functional mode and keep
40% of their clock's period outside, as the functional ports do. The
reset pins are asynchronous and have no budget. Inside the block every
path from them is bounded to 10 ns. ``test_mode`` and ``scan_en`` are
static in each mode (section 8).

Every input, clock pins included, is assumed to be driven by
``sky130_fd_sc_hd__buf_2``, and every output to carry 30 fF. The chip's
driver and wire at each input must give a transition no slower than that
cell driving the block's input directly, and its wire and receivers at
each output must stay within 30 fF. Every port but the clock pins has its
own buffer inside the block. The clock pins meet the first cells of their
trees.

7 Pins
======

The pin orders are written in ``flow/pin_order_base.txt`` and, for the
pins that the ECO revision moves, in ``eco/pin_order.txt``. The tables
below are generated from the routed DEFs by ``scripts/pin_table.py``
(``make pin-tables``), which fails on a DEF without a PINS section or with
a pin line that it cannot read (``make pin-table-bad``). The north and west
edges and the supply straps are the same in both revisions.

7.1 Base revision
-----------------

.. include:: generated/pins_base.rst

7.2 ECO revision
----------------

.. include:: generated/pins_eco.rst

8 Test
======

The block has full scan with mux-D scan flops in eight chains, each of one
clock domain, so no chain needs a lockup latch. The chains are listed in
the following table, with the lengths of the layout's scan report (8,481
flops, as in run K).

=====  ==========  =====  ============  =============
Chain  Clock       Flops  Input         Output
=====  ==========  =====  ============  =============
0      core_clk    1,366  scan_in[0]    scan_out[0]
1      core_clk    1,367  scan_in[1]    scan_out[1]
2      core_clk    1,366  scan_in[2]    scan_out[2]
3      core_clk    1,367  scan_in[3]    scan_out[3]
4      core_clk    1,366  scan_in[4]    scan_out[4]
5      core_clk    1,367  scan_in[5]    scan_out[5]
6      axi_aclk    104    scan_in[6]    scan_out[6]
7      ddc_clk     178    scan_in[7]    scan_out[7]
=====  ==========  =====  ============  =============

The test pins follow these rules:

- ``test_mode`` is static. It is set before a test starts and held for all
  of it, and tied low in functional use. It bypasses the reset
  synchronizers and holds the chip selects of every SRAM macro off.
- ``scan_en`` is high for shift and low in functional mode. The
  constraints time only these two settings, so ``scan_en`` must change
  only while the clocks are stopped. It also drives the test enable of
  every clock gate.
- Shift runs at 25 MHz (40 ns) on all three clock pins, with ``axi_aclk``
  at the ``core_clk`` rate and in phase with it, not divided.
- The three reset pins are held high during shift, because ``test_mode``
  takes them straight to every register's clear.
- ``scan_out[k]`` is the AND of ``test_mode`` and the last flop of chain
  ``k``, so it is low whenever ``test_mode`` is low, whatever ``scan_en``
  does.

Capture (``test_mode`` high, ``scan_en`` low) is not a mode of the
constraints, so its timing was not signed off. The SRAM macros are not
covered by scan, and the block has no memory test.

``scripts/scan_shift.sh`` shifts a pattern through every chain of the
routed base netlist, measures each chain's length and checks that
``scan_out`` stays low in functional mode (``make scan-shift-routed``, run
by ``make signoff``). The ECO revision's netlist was not simulated.
Sign-off found its logic unchanged from the base.

9 Hand-off views
================

``make handoff`` writes the views of the base revision to
``build/flow/handoff/``, and ``make eco-handoff`` those of the ECO revision
to ``build/eco/handoff/``. ``make signoff`` runs both after the two
sign-offs. Each folder holds the views listed in the following table, with
what was checked in each.

==============  ============================  ===================================
View            Files                         Checked by
==============  ============================  ===================================
GDS             ``acq.gds``                   sign-off DRC and LVS, on the same
                                              file (``6_final.gds``)
DEF             ``acq.def``                   sign-off placement, routing,
                                              antenna, grid, IR, extraction and
                                              timing, on the same file
Netlist         ``acq.v``                     routed scan flush (base only).
                                              Sign-off reads its own netlist
                                              from the DEF, proves it equal to
                                              the synthesized one, checks it
                                              against the RTL and runs the
                                              testbench on it
LEF             ``acq.lef``                   not checked
Liberty         ``acq_ss_100C_1v60.lib``,     not checked
                ``acq_tt_025C_1v80.lib``,
                ``acq_ff_n40C_1v95.lib``
SPEF            ``acq_slow.spef``,            read by the flow's repair, the
                ``acq_typical.spef``,         clock report and the Liberty
                ``acq_fast.spef``             views, not compared with sign-off
SDC             ``sdc/*.sdc``,                sign-off sdc, constrained and
                ``sdc_views/*.sdc``           exceptions checks, on
                                              ``constraints/``
Pin order       ``pin_order_base.txt``,       the floorplan check in CI, on the
                ``pin_order.txt`` (ECO)       placed base, and the tables of
                                              section 7
==============  ============================  ===================================

The views are written as follows, and leave these points unchecked:

- The GDS is merged by ``scripts/merge_gds.py`` from the final DEF and the
  cells' and macros' layouts, with each metal pin shape copied to the
  drawing datatype. DRC did not look inside the SRAM macros and did not
  check density.
- The DEF and the netlist are written by the router from the final
  database. The netlist has no supply pins and holds the fill and tap
  cells.
- The LEF is the router's abstract of the final database. It obstructs
  every layer over the whole outline and carries the pins' antenna data.
  No check compares it with the GDS or the DEF.
- Each Liberty view is written in a session of its own corner by
  ``scripts/write_views.tcl``, from the final database, that corner's SPEF
  and the functional constraints without their input drivers
  (``sdc_views/``). The ECO revision's views use ``func_eco.sdc``. They
  model functional mode only, no check compares them with the flat
  timing, and every SRAM arc in them is an estimate (section 10).
- The SPEF files come from the flow's own extraction, with the kit's
  maximum, nominal and minimum rules. Sign-off extracts its own and does
  not read them.
- ``sdc/`` holds copies of ``constraints/``, in both folders. The
  functional mode is ``func.sdc`` in the base and ``func_eco.sdc`` in the
  ECO revision, and ``shift.sdc`` serves both. ``func.sdc`` and
  ``shift.sdc`` source the sign-off command's helper
  (``/opt/signoff/sdc.tcl``) for the mean clock arrival that the port
  budgets count from. A chip team without that installation must replace
  those lines by a reference pin of its own.

10 SRAM timing and power assumptions
====================================

.. include:: sram_assumptions.rst
