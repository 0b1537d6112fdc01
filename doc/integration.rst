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
wide. The abstract declares ``SYMMETRY Y``, so a placer that takes the
allowed orientations from the LEF offers R0 and MY (N and FN in DEF) and
no other. Sign-off checked the block in R0 only.

2.2 Origin, keep-out and pin access
-----------------------------------

The abstract obstructs every layer from li1 to met4 over the whole outline
and leaves met5 to the supply straps (section 3.1), so the chip routes no
signal across the block and reaches each signal pin from outside, on the
pin's own layer. The pins lie on the block's routing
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
east to west across the whole outline, from x = 0 to x = 3552.58 um, and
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
abut every strap of both nets at the east and west edges of the outline.

In the abstract each strap is a pin shape from edge to edge, listed with
the two 1.6 um squares that the grid tool adds inside it at its ends. The
straps are all the met5 that the block contains, so the abstract has no
met5 obstruction and nothing stands between a pin and the outline. The
met5 between the straps is therefore open to the chip. A chip wire there
would pass over the block's met4 signal wiring, whose coupling to it was
not part of the block's sign-off, so chip signals must be kept off met5
over the block. Layers li1 to met4 are obstructed over the whole outline.

The figures of this section come from run R and its ECO revision. Their
abstracts passed ``make abstract-check`` and ``make eco-abstract-check``
(section 9), with 85 straps, 170 pins and 423 pin shapes compared in each
revision.

3.2 Static IR drop
------------------

The specification allows 3% static drop on each rail, shared between the
block and the chip, since their drops add. At tt_025C_1v80, where sign-off
measures it, 3% is 54 mV. The block may take at most half of it, 1.5%
(27 mV), and the chip keeps the rest. The chip's share runs from its
supply pads to the east and west ends of the block's straps.

The chip can feed the straps only at their east and west ends, because
met5 is the top metal and the straps of both nets alternate across the
whole outline. The drop in the block is therefore computed with each rail
fed at both ends of every met5 strap and nowhere else, by two analyses.
``make ir-feed`` runs the power-grid analysis of the layout tool, and
sign-off's ``ir`` check takes the same feed points from ``[power]`` of the
sign-off configuration. Both feed 84 points on ``VDD`` and 86 on ``VSS``,
squares as wide as the strap at its two ends. Both take the power of each
instance in the workload at tt_025C_1v80 and 10 mW more for each SRAM
macro, 173.80 mW (96.6 mA a rail) in all. In the 90 MHz grade (section 11)
they take 12 mW more for each macro, 203.35 mW (113.0 mA a rail) in all
on run U. Each rail carries the whole power at 1.80 V, so its current is
173.80 / 1.80 = 96.6 mA and 203.35 / 1.80 = 113.0 mA. Both take the sheet
resistance of each metal from the technology LEF and the kit's resistance
for each cut, from 9.3 ohm for mcon to 0.38 ohm for via4. Every figure is
an estimate, because the SRAM power is that of their typical Liberty plus
10 mW (12 mW in the 90 MHz grade) for each macro.

The results of both analyses on the base layout of release 1.1 (run R)
and on the 90 MHz grade's base layout (run U) are listed in the following
table. Run R's come from the record run of release 1.4, and run U's from
its own sign-off (run record "bench cases, clock tree and correlation of
the 90 MHz grade"). Sign-off's figures come from its power and ir checks,
its worst standard cell from the voltage file of its ir check, macros
excluded, and the layout tool's figures from ``make ir-feed`` (run R) and
``make fast-ir-feed`` (run U) with the power file of that sign-off run.
What is left for the chip's grid is the 3% limit less the layout tool's
drop in the block (for run U on ``VDD``, 3 - 1.487 = 1.513%, or
54.0 - 26.76 = 27.2 mV).

=================================  ================  ================  ================  ================
Drop                               VDD, run R        VSS, run R        VDD, run U        VSS, run U
                                   (75 MHz)          (75 MHz)          (90 MHz)          (90 MHz)
=================================  ================  ================  ================  ================
Limit                              3% (54.0 mV)      3% (54.0 mV)      3% (54.0 mV)      3% (54.0 mV)
Block, at most                     1.5% (27.0 mV)    1.5% (27.0 mV)    1.5% (27.0 mV)    1.5% (27.0 mV)
Block, layout tool                 1.27% (22.9 mV)   1.25% (22.5 mV)   1.487% (26.8 mV)  1.457% (26.2 mV)
Block, sign-off                    0.741% (13.3 mV)  0.689% (12.4 mV)  0.867% (15.6 mV)  0.805% (14.5 mV)
Worst standard cell, layout tool   0.91% (16.4 mV)   0.90% (16.2 mV)   1.06% (19.0 mV)   1.04% (18.7 mV)
Worst standard cell, sign-off      0.70% (12.6 mV)   0.67% (12.0 mV)   0.81% (14.6 mV)   0.76% (13.7 mV)
Left for the chip's grid           1.73% (31.2 mV)   1.75% (31.5 mV)   1.513% (27.2 mV)  1.543% (27.8 mV)
=================================  ================  ================  ================  ================

Both analyses put the worst drop of each rail at the supply pins of the
SRAM macro ``g_bank[2].bank_a.u_sram``, in the middle of the north row,
1674 um from the nearer strap end. The one exception is sign-off's
``VDD`` on run U, whose worst pin is that of ``g_bank[2].bank_b.u_sram``
at the same x in the south row, 0.005 mV above ``bank_a``. In run R both
analyses put the worst standard cell at the trunk inverters of
``core_clk`` in the middle of the band. In run U sign-off puts it there
on both rails, and so does the layout tool on ``VDD``
(``clock_trunk_split_1_0_1``). The layout tool's worst ``VSS`` cell is a
tap cell near the north edge, at (1510.4, 1137.3) um.

The two analyses differ in how they feed the SRAM macros, and not in what
the project gives them. Run in plain OpenROAD on sign-off's copy of the
layout, ``scripts/ir_feed.tcl`` gives sign-off's figures with the
project's powers, feed points and resistances. Each SRAM supply pin is a
ring of two met4 sides, on which the met5 straps land, and two met3 sides.
The layout tool spreads the current of a macro over the four sides by
area, so 62% of it enters the met3 sides and runs along the ring to the
met4 sides. Sign-off's solver attaches each macro at one point on each
met4 side, level with the macro's centre, and leaves the met3 sides out.
On run R, with the macros' power alone, the worst drop on ``VDD`` is
20.0 mV in the layout tool and 11.1 mV in sign-off's solver, and with the
cells' power alone it is 7.0 mV and 6.5 mV. These parts were not computed
for the 90 MHz grade.

The SRAM layout also joins its internal supply to the met3 sides of the
ring (79 via3 cuts along the lower side of ``vccd1`` between the corners),
so part of the macro current does run along the ring, although the
abstract does not say how much. Sign-off leaves that path out, and the
larger figure of the layout tool stays the block's share. The block's own
powers and layout are the only inputs, so ``make signoff`` computes the
figures again after each sign-off run, for both grades. Run U leaves
0.013 points (0.24 mV) of the block's 1.5% on ``VDD``. For comparison,
run T, the grade's previous layout, left 0.021 points (0.37 mV) at
201.0 mW. A layout of the 90 MHz grade that passes 1.5% takes wider met5
straps (design specification, section 15.9).

Fed over the whole straps, as sign-off did before, the drop was 0.066%
(run K). Fed at the west ends alone (the last bad case of
``make ir-feed-bad``), the same layout drops 3.92% on ``VDD`` and 3.86% on
``VSS``, more than the whole limit, so every strap must be fed at both
ends. The chip carries both instances, 2 x 96.6 = 193 mA a rail at 75 MHz
and 2 x 113.0 = 226 mA at 90 MHz (run U).

4 Clocks
========

4.1 Clocks at the pins
----------------------

The three clocks enter on the west edge. What the constraints assume of
them at the pins is listed in the following table.

==========  ======================  ======================  ==========================================
Clock       75 MHz grade            90 MHz grade            At the pin
==========  ======================  ======================  ==========================================
core_clk    75 MHz (13.333 ns)      90 MHz (11.111 ns)      master
axi_aclk    37.5 MHz (26.667 ns)    45 MHz (22.222 ns)      ``core_clk`` divided by 2, rising with a
                                                            rising ``core_clk`` edge, 0 to +0.3 ns
                                                            after that edge at the block's pins
ddc_clk     40 MHz (25.0 ns)        40 MHz (25.0 ns)        asynchronous to both
==========  ======================  ======================  ==========================================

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
named in its row, on the routed layout of run R (run record "spare cells
and re-closure") with extracted wires. The limits apply at
every corner. SRAM clock pins are timed on scaled typical views, so their
arrivals at the slow and fast corners are estimates.

================  =========  ==========  =========  ============================================
Corner            Insertion  Skew        Earliest   Source
                  (ns)       (ns)        sink (ns)
================  =========  ==========  =========  ============================================
ss_100C_1v60      3.209      0.306       2.903      ``build/flow/reports/clock_report_slow.rpt``
tt_025C_1v80      1.817      0.233       1.583      ``build/flow/reports/clock_report_typical.rpt``
ff_n40C_1v95      1.234      0.182       1.052      ``build/flow/reports/clock_report_fast.rpt``
Limit             3.5        0.6                    design specification, section 11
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
                           (53.3 ns at      capture, search, metric-store
                           75 MHz, 44.4 ns  sequencing and tracking loop, and
                           at 90 MHz)       empties the sample FIFO. After
                                            release the metric store is
                                            cleared in 256 cycles
axi_aresetn    axi_aclk    4 cycles         Clears the AXI channel logic
                           (106.7 ns at     only. Settings, search and
                           75 MHz, 88.9 ns  tracking run on
                           at 90 MHz)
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
                    samples offered before then are lost, 10 to 12 after
                    a core reset at 75 MHz and 8 to 10 at 90 MHz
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
for hold. The budgets of both revisions of both grades are listed in the
following table (``constraints/func.sdc`` and ``constraints/func_eco.sdc``
for the 75 MHz grade's base and ECO revisions,
``constraints/func_fast.sdc`` and ``constraints/func_fast_eco.sdc`` for the
90 MHz grade's, and the shift constraints of each grade). The inside
figure is the period less the outside delay, to 0.1 ns, before
uncertainty. The 90 MHz grade keeps the 75 MHz grade's shares of the
period (design specification, section 15.4). Its soft-symbol budget is
0.40 x 11.111 = 4.444 ns, rounded down to 4.44 ns, and
0.55 x 11.111 = 6.111 ns, rounded down to 6.11 ns, in the ECO revision.
Its AXI budget is half of 22.222 ns, rounded down to 11.1 ns.

===============================  ==========  ====  ===========  ==========  ============  ===========  ==========  ============
Ports                            Clock       Dir   75 MHz       75 MHz      75 MHz        90 MHz       90 MHz      90 MHz
                                                   outside,     outside,    inside,       outside,     outside,    inside,
                                                   base (ns)    ECO (ns)    base / ECO    base (ns)    ECO (ns)    base / ECO
===============================  ==========  ====  ===========  ==========  ============  ===========  ==========  ============
ddc_i, ddc_q, ddc_valid          ddc_clk     in    10.0         12.5        15.0 / 12.5   10.0         12.5        15.0 / 12.5
sym_*                            core_clk    out   5.3          7.3         8.0 / 6.0     4.44         6.11        6.7 / 5.0
s_axi_* inputs                   axi_aclk    in    13.3         13.3        13.4          11.1         11.1        11.1
s_axi_* outputs                  axi_aclk    out   13.3         13.3        13.4          11.1         11.1        11.1
scan_in[0..5], scan_out[0..5]    core_clk    both  5.3          5.3         8.0           4.44         4.44        6.7
scan_in[6], scan_out[6]          axi_aclk    both  10.7         10.7        16.0          8.92         8.92        13.3
scan_in[7], scan_out[7]          ddc_clk     both  10.0         10.0        15.0          10.0         10.0        15.0
every port, shift mode           its chain   both  16.0 of 40   16.0 of 40  24.0          16.0 of 40   16.0 of 40  24.0
===============================  ==========  ====  ===========  ==========  ============  ===========  ==========  ============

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
the following table, with the lengths of the layout's scan report (8,626
flops in run R, of which 145 are spare flops in the ``core_clk`` chains,
design specification, section 10.1).

=====  ==========  =====  ============  =============
Chain  Clock       Flops  Input         Output
=====  ==========  =====  ============  =============
0      core_clk    1,390  scan_in[0]    scan_out[0]
1      core_clk    1,391  scan_in[1]    scan_out[1]
2      core_clk    1,391  scan_in[2]    scan_out[2]
3      core_clk    1,390  scan_in[3]    scan_out[3]
4      core_clk    1,391  scan_in[4]    scan_out[4]
5      core_clk    1,391  scan_in[5]    scan_out[5]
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
LEF             ``acq.lef``                   ``make abstract-check`` (base) and
                                              ``make eco-abstract-check`` (ECO),
                                              against the routed DEF
Liberty         ``acq_ss_100C_1v60.lib``,     ``make liberty-check`` (base) and
                ``acq_tt_025C_1v80.lib``,     ``make eco-liberty-check`` (ECO),
                ``acq_ff_n40C_1v95.lib``      against the flat timing
                                              (section 9.1)
SPEF            ``acq_slow.spef``,            read by the flow's repair, the
                ``acq_typical.spef``,         clock report and the Liberty
                ``acq_fast.spef``             views, not compared with sign-off
SDC             ``sdc/*.sdc``, one for each   ``make handoff-timing`` (base) and
                mode and corner               ``make eco-handoff-timing``
                                              (ECO), against the flow's timing
                                              (section 9.2). Sign-off's sdc,
                                              constrained and exceptions checks
                                              read ``constraints/``, from which
                                              they are written
SRAM Liberty    ``sram/*.lib``                sign-off timing, on the same
                                              views in ``build/views/``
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
- The LEF is the router's abstract of the final database, as edited by
  ``scripts/write_abstract.tcl``. It obstructs li1 to met4 over the whole
  outline, leaves met5 to the supply straps (section 3.1), declares
  ``SYMMETRY Y`` (section 2.1) and carries the pins' antenna data.
  ``scripts/check_abstract.py`` compares it with the routed DEF to the
  database unit. It checks the outline and origin, and the name,
  direction, use, layer and shapes of every pin. Each supply pin is
  compared with its net's met5 special wiring, and every strap must reach
  the east and west edges. The symmetry must allow R0 and MY alone. The
  obstructions must cover every layer that the DEF wires, but not the
  straps or the outline beyond their ends. Vias are not expanded into
  their metal, and the antenna data and the GDS are not compared.
- Each Liberty view is written in a session of its own corner by
  ``scripts/write_views.tcl``, from the final database, that corner's SPEF
  and the functional constraints without their input drivers (written to
  ``views_sdc/`` of the layout folder, outside the hand-off). The ECO
  revision's views use ``func_eco.sdc``. They
  model functional mode, with ``test_mode`` and ``scan_en`` held low, and
  every SRAM arc in them is an estimate (section 10).
- The SPEF files come from the flow's own extraction, with the kit's
  maximum, nominal and minimum rules. Sign-off extracts its own and does
  not read them.
- ``sdc/`` holds plain SDC that stands alone, one file for each mode and
  corner (section 9.2). The project's own constraints in ``constraints/``
  source the sign-off command's helper for the mean clock arrival that the
  port budgets count from, and they are not part of the hand-off.

The levels of release 1.2, ``acq_misses`` on the base and
``acq_eco_misses`` on the ECO revision (Hanko-ACQ design specification,
section 13), have the same outline, pins, pin orders, straps and clock
tree as their start revisions, and take the same placement rules. ``make
misses-checks`` writes their views to ``build/misses/base/handoff/`` and
``build/misses/eco/handoff/`` with the same scripts and files, and runs on
them the checks of the table above: the abstract, Liberty and stand-alone
constraint checks, the routed scan flush through all 8 chains (8,626
flops) and the four-state run of both netlists. Run on the databases of
the record run of release 1.2, every check passed on both levels: 170
pins and 423 pin shapes equal to the DEF's, 861 Liberty arcs within 15 ps
of the flat timing, and the plain SDC within 1 ps of the flow's timing
with the clock reconvergence credit off. Both levels fail sign-off's
electrical check, so they stand as listed misses with their figures
(section 13.3 of the design specification), and no chip takes them.

The all-layer levels of release 1.3, ``acq_misses_all`` on the base and
``acq_eco_misses_all`` on the ECO revision (section 13.4 of the design
specification), have the same outline, pins, pin orders, straps and clock
tree as their start revisions, with 37 more flops on existing core_clk
leaves. ``make misses-all-checks`` writes their views to
``build/misses_all/base/handoff/`` and ``build/misses_all/eco/handoff/``
and runs the same checks on them, with the chain report that the change
writes (chains 0 and 1 hold 1,398 and 1,420 flops, 8,663 flops in all).
A tapeout takes a signed-off level only, as listed in the following
table.

==========================  ===========================  ===========================
Decoder placement           Base layers frozen           Base layers open
==========================  ===========================  ===========================
South (base revision)       ``acq`` (release 1.1)        ``acq_misses_all``
East end (ECO revision)     ``acq_eco`` (release 1.1)    ``acq_eco_misses_all``
==========================  ===========================  ===========================

Where the base layers are frozen, the chip keeps release 1.1's function
without ``HOLDOFF.LOCK_MISSES``, whose field then reads 0, because the
metal-only levels are not signed off.

9.1 Liberty views against the flat timing
-----------------------------------------

Each Liberty view holds the block as one cell, ``acq``, at one corner. A
data input has a setup and a hold arc against the clock pin that captures
it, and a reset pin a setup arc against its own clock. An output has a
late and an early clock-to-output arc, each a table of the clock pin's
transition and the load. A clock pin carries its insertion delay and
minimum pulse width, and ``core_clk`` and ``ddc_clk`` a minimum period.
An input's capacitance is that of its wire inside the block. The scan
outputs, ``test_mode`` and ``scan_en`` have no arc, since the views hold
functional mode, and neither have the ten address and protection inputs
that the block does not read.

The setup and hold arcs include the block's 5% derates. The
clock-to-output arcs are not derated, so the chip's timing must derate the
cell delays of the ``acq`` instance by 5%, early and late, as the block's
own constraints do.

``make liberty-check`` and ``make eco-liberty-check`` compare each view
port by port with the flat timing of its layout at the same corner
(``scripts/check_liberty.tcl`` and ``scripts/compare_liberty.py``). The
flat run reads the final database with that corner's SPEF, and the model
run reads the view inside a wrapper netlist. Both read the revision's
functional constraints with propagated clocks. Each input, clock pins
included, is given the transition that the constraints' driving cell gave
it in the flat run, because the views are written without that cell. The
model run also takes each input's arrival from the flat run, because the
port budgets count from a register's clock arrival, which the view does
not have. Inputs are compared by their worst setup and hold slack, and
outputs by their late and early clock-to-output. The reset pins, which
the constraints bound without clock latency, are timed in both runs from
the clock that captures them. The check fails on a port that either run
lacks, on an arc that only one of them times, and on any difference over
the tolerance of 15 ps.

The tolerance is set by what the views can hold. Most arcs agree within
1 ps. The outputs differ by up to 8.0 ps, because their tables have few
index points and the model interpolates linearly between them. The
clock-transition axis has as few as three points (0, 0.63 and 0.75 ns at
the slow corner), and on some tables the 30 fF load lies between points
at 18 and 202 fF. The setup arcs of the sample inputs are up to 9 ps
optimistic (11 ps on run K), and stay close to that with the transitions
set to index points. These inputs reach their first buffer over the longest port
wires of the block, of 50 to 83 fF.

The check gave the results in the following table on run R and its ECO
revision. A difference is the
model's slack less the layout's, so a positive one is a model more
optimistic than the layout. The three clock pins are not compared, and
the untimed ports are untimed in both runs.

========  =======  =========  =======  ==========  ====================
Revision  Corner   Compared   Untimed  Worst (ps)  Port and arc
========  =======  =========  =======  ==========  ====================
base      slow     145        20       +8.7        ``ddc_q[6]`` setup
base      typical  145        20       +6.0        ``ddc_q[6]`` setup
base      fast     145        20       +4.9        ``ddc_q[6]`` setup
ECO       slow     145        20       +8.7        ``ddc_q[6]`` setup
ECO       typical  145        20       +6.0        ``ddc_q[6]`` setup
ECO       fast     145        20       +4.9        ``ddc_q[6]`` setup
========  =======  =========  =======  ==========  ====================

Views written with ``test_mode`` and ``scan_en`` free, as the layout
stages leave them, failed the check on run K. They carried the shift paths, so the
scan outputs had clock-to-output arcs and ``core_rst_n`` showed 6.2 ns
less setup slack than the layout at the slow corner.

9.2 Stand-alone constraints
---------------------------

``make handoff-sdc`` and ``make eco-handoff-sdc`` write one SDC for each
mode and corner into ``sdc/`` (``acq_func_ss_100C_1v60.sdc``
and so on) with ``scripts/handoff_sdc.tcl``. Each is written in a session
of the layout tool with its corner alone, from the final database, that
corner's SPEF and the committed SDC as sign-off reads it. Each reference
pin that the helper chose is then replaced by its clock arrival, so the
file holds SDC commands alone, with no ``source``, procedure or variable.
The header of each file names the reference pin of each clock with its
early and late arrival.

The arrivals are propagated through the extracted tree with the
constraints' derates, as the timer takes them for a reference pin. An
input's ``-max`` delay adds the late arrival and its ``-min`` delay the
early one. An output's ``-max`` delay subtracts the early arrival and its
``-min`` delay the late one.

The numbers carry no clock reconvergence credit. With a reference pin the
timer credits an output path with the reconvergence pessimism between the
launching register and the reference pin, because both hang from the same
branch of the block's clock tree. At the chip the capturing register is
outside the block and shares none of that tree, and no credit is due. The
numbers are therefore the form to give a chip team, and a delay that kept
the credit would be optimistic at the chip. Output paths have less slack
in the stand-alone files than in the flow, by the credit that the flow
gives them (second table below). Input paths get no credit in the flow
and time the same in both.

``sram/`` holds copies of the SRAM views that sign-off reads, with
``scripts/make_macro_views.py``, which wrote them. The kit has typical
views only, so the slow and fast views are estimates (section 10), and
each says so in its first lines.

``make handoff-timing`` and ``make eco-handoff-timing``
(``scripts/handoff_timing.py``) time every mode and corner in four
sessions of the layout tool, run one at a time with one corner each. The
flow's session reads the final database with its SPEF and the committed
SDC, with the sign-off modes' case analysis. The hand-off session reads
only ``acq.v``, ``acq_CORNER.spef``, the stand-alone SDC, the kit's
standard-cell Liberty and ``sram/``. Each of the two is run with the
timer's reconvergence credit on and off (OpenSTA's ``sta_crpr_enabled``
variable). The credit of a port path is the flow's slack with the credit
on less its slack with the credit off. The check fails on any of the
following:

- a missing file, an SDC line that is not a plain SDC command, or a
  warning while an SDC is read
- a session that did not run with the credit setting it was given, or a
  hand-off port path that carries any credit
- with the credit off, a worst setup or hold slack, or the slack of any
  input or output path, that differs by more than 1 ps
- with the credit on, a port path with more slack at hand-off than in the
  flow, or one whose slack differs from the flow's by other than its
  credit, within 1 ps
- with the credit on, a worst slack at hand-off that differs by more than
  1 ps from the lesser of the flow's worst slack and the least port slack
  without credit

``handoff_credit.rpt`` in the log folder lists the credit of every port
path, also as read from the reconvergence line of the flow's worst path
through the port. ``make handoff-timing-bad`` gives the check files that
still source the helper, and it must fail on that line. The 24 sessions
of one revision took 45 to 52 s on two threads.

The check passed on run R and on its ECO revision. Slacks at the slow and
fast corners are estimates, as they rest on the scaled SRAM views. With the
credit off, the two sessions agreed within 0.004 ps on every worst slack
and every port path, in every mode and corner of both revisions. The worst
slacks with the credit on, as the flow times them, are listed in the
following table. Where the hand-off differs, its worst path ends at an
output, and the difference is that path's credit.

========  =====  =======  =========  =========  =========  =========  =========================
Revision  Mode   Corner   Setup,     Setup,     Hold,      Hold,      Hand-off worst path
                          flow (ns)  hand-off   flow (ns)  hand-off
                                     (ns)                  (ns)
========  =====  =======  =========  =========  =========  =========  =========================
base      func   slow     0.5828     0.5828     0.5283     0.5283
base      func   typical  4.8730     4.8730     0.2833     0.2833
base      func   fast     5.7679     5.7679     0.1738     0.1577     hold at ``s_axi_rdata[23]``
base      shift  slow     0.5740     0.5740     0.5283     0.5283
base      shift  typical  4.6568     4.6568     0.2833     0.2833
base      shift  fast     6.4178     6.4178     0.1738     0.1577     hold at ``s_axi_rdata[23]``
ECO       func   slow     0.5828     0.5828     0.5277     0.5277
ECO       func   typical  4.5617     4.5022     0.2833     0.2833     setup at ``sym_q[4]``
ECO       func   fast     4.9409     4.9005     0.1738     0.1577     setup at ``sym_q[4]``, hold
                                                                      at ``s_axi_rdata[23]``
ECO       shift  slow     0.5641     0.5641     0.5277     0.5277
ECO       shift  typical  4.6512     4.6512     0.2833     0.2833
ECO       shift  fast     6.4136     6.4136     0.1738     0.1577     hold at ``s_axi_rdata[23]``
========  =====  =======  =========  =========  =========  =========  =========================

The largest credit that the flow gives an output path is 344.9, 191.5 and
128.2 ps at the slow, typical and fast corners in both revisions and
modes, on the AXI read outputs, whose registers share the delay chain at
the root of ``axi_aclk`` with the reference pin. The ECO revision's symbol
outputs get 59.5 and 40.4 ps at the typical and fast corners. The
reconvergence line of the flow's worst path gave the same credit as the
slack difference, within 1 ps, on every port path. Read by OpenSTA
instead of the layout tool, the base revision's hand-off files of run K
gave worst slacks up to 2.9 ps from the flow's, so the check times both
sessions in the same tool.

These slacks come from the flow's own SPEF. Sign-off extracts its own and
reported +0.508 ns of setup slack for run R at the slow corner, in shift
mode, where the flow's SPEF gives +0.574 ns.

10 SRAM timing and power assumptions
====================================

.. include:: sram_assumptions.rst

11 90 MHz grade
===============

The block is also delivered in a 90 MHz grade (design specification,
section 15) for a chip whose ``core_clk`` runs at 11.111 ns. Its two
revisions, ``acq_fast`` (soft symbols south) and ``acq_fast_eco`` (soft
symbols east), have the outline, straps, pin sides, pin orders and pin
places of the 75 MHz grade's two revisions: ``make fast-pin-compare``
finds every pin of both revisions where sections 7.1 and 7.2 put it. The
cell name stays ``acq``, so a chip takes one revision of one grade. The
grade carries release 1.1's function, without ``HOLDOFF.LOCK_MISSES``.

The clocks at the pins follow section 4.1, with ``core_clk`` at 90 MHz
and ``axi_aclk`` at 45 MHz (22.222 ns), still ``core_clk`` divided by 2
within 0 to +0.3 ns of its edge. ``ddc_clk`` stays at 40 MHz and shift at
25 MHz. The grade's port budgets are given in section 6, its supply
current and IR drop in section 3.2, its resets in section 5 and its SRAM
assumptions in section 10.

The ``core_clk`` tree of the grade's layout of record (run U) is listed
in the following table, from ``make fast-clock-report`` with extracted
wires. Run U's tree is aimed at a 0.14 ns slew at the registers, and it
replaces run T, which differed from it in the clock tree alone (run
record "bench cases, clock tree and correlation of the 90 MHz grade").
The ECO revision equals it at every corner (``make fast-eco-clock``).
SRAM clock pins are timed on scaled typical views, so their arrivals at
the slow and fast corners are estimates.

================  =========  ==========  =========
Corner            Insertion  Skew        Earliest
                  (ns)       (ns)        sink (ns)
================  =========  ==========  =========
ss_100C_1v60      3.297      0.358       2.939
tt_025C_1v80      1.866      0.275       1.591
ff_n40C_1v95      1.270      0.218       1.052
Limit             3.5        0.6
================  =========  ==========  =========

For comparison, run T's tree gave 3.432, 1.935 and 1.312 ns of insertion
and 0.371, 0.280 and 0.217 ns of skew at the same corners.

The chains hold 1,393 flops each in chains 0 to 4, 1,394 in chain 5, 104
in chain 6 and 178 in chain 7 (8,641 flops with 160 spare flops). The
hand-off views of both revisions are written by ``make fast-handoff`` and
``make fast-eco-handoff`` to ``build/fast/flow/handoff/`` and
``build/fast/eco/handoff/``, with the plain SDC at the grade's periods.
The views of run U and of its ECO revision passed the checks of section 9
in the release run of release 1.4 (run record "record and release runs of
release 1.4"), as run T's had before.

A tapeout takes a signed-off level only. Both levels of the grade passed
the whole sign-off on run U under the release bars, with the case files
that hold at both clock ratios (design review, section 7, finding G1).
