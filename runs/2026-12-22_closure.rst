..  ===========================================================================
..  2026-12-22_closure.rst : routing overflow and skew margin, attempts
..  ===========================================================================

===================================================
Run record: routing overflow and clock-skew margin
===================================================

1 Purpose
=========

Run E is the signed-off layout of the frozen RTL inside the fixed outline
(3552.58 x 1185.92 um, 4,213,035 um2, within the specification's goal of
4,200,000 to 4,214,000 um2). Two of its figures are weak. Global routing
ends over the capacity that is left after the layer adjustments, and the
core_clk skew of 0.570 ns leaves 30 ps against the 0.6 ns limit at the
slow corner. This record gives the causes read from the reports, the
attempts made against each, and why run E stays the layout of record.
Every trial was judged at global route first, and only the placement that
improved there was taken to GDS.

2 Global-route overflow
=======================

2.1 Where and why
-----------------

In run E the global router's last pass, after the repair, ends 6,152
tracks over on 5,375 gcell edges. The figure of 5,575 given in earlier
records is that of the first pass, before the repair. Every overflowing
edge has free tracks against the real capacity, and detailed routing
closes with no marker. The overflow lies in the band, in blocks of 100 to
400 um within lanes 1 to 4, and lane 0 and the east region are nearly
clean (``runs/congestion_run_e.png``, which draws the overflowing gcell
edges of the last pass over the macros and the unit regions, and
``runs/congestion_run_k.png`` for run K). The blocks stand over the
port-0 pin fields of the bank macros (``din0`` and ``dout0`` of the
``bank_a`` above and the ``bank_b`` below), where the band's through
traffic meets the nets that turn into the pins.

The horizontal layers bind. Of the 5,575 overflowing tracks of the first
pass, 3,707 are on met1 and 1,618 on met3, and
met4 is 17% used. Counting the routed wires of run E that cross a
vertical line through the band gives about 700 tracks at x = 1,100 to
2,580 um (the column headings below, in um), against about 730 horizontal tracks that the adjusted capacity
leaves over the band's 247 um and its two 20 um channels. The crossings
at four lines are listed by the unit that drives each net, through its
buffers, in the following table.

======================  ======  ======  ======  ======
Source                  1,100   1,650   2,100   2,580
======================  ======  ======  ======  ======
Unnamed logic           115     115     67      176
AXI channel words       95      94      94      94
capture_ctrl            77      103     105     127
search_ctrl             35      68      100     133
Bank read words         172     131     64      49
Lane of the slot        106     125     142     66
Other                   83      52      57      66
Total                   683     688     629     711
======================  ======  ======  ======  ======

Three groups of these nets need not cross the band. search_ctrl holds
each lane's 32-bit frequency (``lane_freq``) in the east region, so at
x = 2,580 um four copies of a word cross, where one shared word
(``next_freq``) and a load enable for each lane would do. capture_ctrl
holds each bank's 9-bit address and its enables in the east region too.
The replay bus's select tree, which takes one sample from the eight read
words, joins lane 0's region by its input cone, so every bank's two
32-bit read words run west to lane 0.

2.2 Pin access
--------------

The layer adjustments (0.45, 0.35, 0.10, 0.10 on met1 to met4) had no
measured basis. ``scripts/measure_pin_access.py`` reads the routed DEF
and, in each gcell that holds cells, adds the wires that begin and end
in it and a pitch for each via pad, which the global router does not
see. Rails are not counted, since the router's track count already leaves
them out (met1 keeps 282,507 of 539,285 track-gcells after its 45%, and
539,285 is about three quarters of the met1 tracks outside the macros).
The share of the free tracks that this takes in the band of run E is
given in the following table.

=====  ======  ======  ======  ======  ==========
Layer  Mean    Median  p90     p99     Adjustment
                                       in run E
=====  ======  ======  ======  ======  ==========
met1   0.164   0.150   0.293   0.457   0.45
met2   0.156   0.144   0.276   0.427   0.35
met3   0.067   0.049   0.141   0.289   0.10
met4   0.034   0.018   0.101   0.220   0.10
=====  ======  ======  ======  ======  ==========

Adjustments at the 90th percentile, rounded up (0.30, 0.28, 0.15, 0.11),
are the measured ones used below. They take capacity from met3 and give
it to met1 and met2.

2.3 Attempts
------------

Each attempt was placed and routed globally with 3 threads, from run E's
flow with the one change named. The overflow is that of the last pass,
after the repair, and WNS is the flow's slow-corner figure on the
global-route estimates. The results are listed in the following table.

====  ==================================================  ========  =======  =========
Run   Change from run E                                   Overflow  WNS      Wire
                                                          (tracks)  (ns)     (um)
====  ==================================================  ========  =======  =========
E3    none (run E's flow with 3 threads)                  6,152     +0.137   4,171,955
P1    routability-driven global placement                 8,922     +0.036   4,356,367
P2    placement density 0.50 instead of 0.58              13,383    -1.579   4,573,714
P3    lane slots widened into the west region (100 um)    12,722    -0.997   4,385,366
R1    per-lane and per-bank registers in their units'     8,509     -0.286   4,295,501
      regions, replay select tree out of lane 0's cone
R2    R1, and wide nets left out of the neighbour votes   4,729     +0.536   4,083,297
A1    measured layer adjustments alone                    4,688     -0.413   4,249,521
A2    R1 with the measured adjustments                    4,162     -0.264   4,289,870
A3    R2 with the measured adjustments                    2,906     -0.039   4,165,932
R3    run K with the select tree held to the middle lane  4,291     --       --
====  ==================================================  ========  =======  =========

Spreading the cells (P1 to P3) lengthened the wires and made the overflow
worse in every case, so density is not the cause. R1 took the through
traffic at x = 2,580 um from 744 to 504 nets (pin-to-pin boxes at global
route), but its select-tree cells were pulled by the replay bus's wide
select nets to one region, and the overflow moved west. R2 lets a cell
vote by its narrow nets first. It cut the overflow by 23% and the wire by
2%, and raised the global-route WNS from +0.137 to +0.536 ns. With the
measured adjustments as well (A3) the overflow fell by 53%, but none of
the attempts reached zero.

R3 was tried last, on run K's settings (section 4), because run K's
remaining overflow lies in lanes 1 and 2, where the read words of the
eastern banks run west to the select tree. Holding the tree to lane 2 gave
4,291 tracks against run K's 4,008, so it was not taken.

R2 was taken to GDS as run F (8 threads, whose global route gave the same
4,729 tracks). Detailed routing closed with no marker, and the sign-off's
slack check gave +0.522 ns of setup slack (run E: +0.218) and +0.128 ns of
hold slack (run E: +0.135). Its clock skew broke the limit (section 3),
which the inverter trees of run H then mended.

The measured adjustments were tried once more on the final clock and
repair settings (run J against run K, section 4). They gave 16% less
overflow (3,372 against 4,008 tracks) but +0.154 ns of sign-off setup
slack against +0.420 ns, below run E's +0.218 ns, so the adjustments of
run E stay. No attempt reached zero overflow, so the target stays open
with run K's 4,008 tracks (35% below run E), every edge with free tracks
and detailed routing clean.

3 Clock-skew margin
===================

3.1 Figures at every corner
---------------------------

The clock report now reads each corner in a session of its own, with that
corner's extracted wires. Run E's figures are given in the following
table (``make clock-report``, no derates; SRAM clock pins on scaled
typical views, so those arrivals are estimates).

========  =========  =======  ========  ======
Corner    Insertion  Skew     Earliest  Margin
          (ns)       (ns)     (ns)      (ps)
========  =========  =======  ========  ======
slow      3.311      0.570    2.742     30
typical   1.841      0.360    1.480     240
fast      1.231      0.255    0.975     345
========  =========  =======  ========  ======

3.2 Where and why
-----------------

At every corner both ends of the spread are bank columns behind their
clock gates. At the slow corner the earliest sinks are the read registers
of ``bank_a[2]`` (2.742 ns, leaf ``clkbuf_leaf_3__00581_``) and the latest
are ``bank_b[3]``'s read registers and its ``clk0`` pin (3.287 and 3.311
ns, gate net ``_00586_``). The free registers lie between 2.86 and
3.16 ns. The branches behind the bank gates took 1.08 to 1.55 ns from the
gate's clock pin (1.69 ns in run F), for sinks of the same count and
places, and ``bank_b[3]``'s was the slowest. The gate balancing can only add
delay, in steps of one inverter pair (about 0.16 ns) or one delay cell
(about 0.4 ns), and it foretells arrivals from placement estimates. A
branch that is slow even on its shortest feed therefore ends late, and a
coarse step leaves another one early.

3.3 Attempts
------------

Reading the clock paths of run E at the slow corner showed why one gated
branch was slow. Behind ``bank_b[3]``'s gate the tree builder had chosen
``clkbuf_16``, ``clkinv_8``, ``buf_16`` and ``clkbuf_16`` before the
leaves (1.24 ns from the gate's output), and behind ``bank_b[2]``'s gate
three inverters (0.75 ns), for the same sinks in the same places. A
buffer is two stages, so a tree with buffers in it took up to half a
nanosecond longer, and the gate balancing cannot take delay away. The
attempts are listed in the following table (slow corner, extracted
wires).

====  ================================================  =========  =======
Run   Change                                            Insertion  Skew
                                                        (ns)       (ns)
====  ================================================  =========  =======
E     none                                              3.311      0.570
F     placement of R2 (section 2.3)                     3.366      0.716
G     run F with tap chains of clkbuf_2 steps (about    3.400      0.745
      0.12 ns, up to 9) and gate feeds of up to 5
      inverters
I1    run E's placement, leaf trees of clock            3.344      0.333
      inverters alone (clkinv_2 to clkinv_16)
H     run F's placement with the inverter trees         3.245      0.314
====  ================================================  =========  =======

Finer steps (run G) did not help, since the late end was a gated branch
that no feed could make earlier. With the tree builder held to clock
inverters, every gated branch took 0.7 to 0.9 ns and the balancing met
its targets on both placements (I1 with 3 threads, H with 8).

4 Decision
==========

Run H gave 0.535 ns of setup slack but 0.129 ns of hold slack, on an
input port of the AXI channel at the fast corner, and three pins 3 ps
over the 0.75 ns slew limit, on the net of an antenna buffer that global
routing's antenna repair had added. The hold margin of the repair before
routing was raised from 0.15 to 0.18 ns and the routed repair's slew
margin from 5% to 10%. Run K is run H with these two settings, and run J
is run K with the measured layer adjustments. The figures of run E and of
the two runs are listed in the following table (sign-off slack, clocks
and electrical checks, and the project's clock report).

==============================  ==========  ==========  ==========
Figure                          Run E       Run J       Run K
==============================  ==========  ==========  ==========
Global-route overflow (tracks)  6,152       3,372       4,008
Setup slack (ns)                +0.218      +0.154      +0.420
Hold slack (ns)                 +0.135      +0.145      +0.140
Slew, capacitance, fanout       met         met         met
Skew, slow (ns)                 0.570       0.409       0.346
Insertion, slow (ns)            3.311       3.321       3.277
Router DRC markers              0           0           0
==============================  ==========  ==========  ==========

Run K is taken: every margin of run E is equal or better. Run J's setup
slack is below run E's, so the measured adjustments were not taken. The
figures of run K at every corner, and the whole sign-off of both
revisions, are in the run record "whole sign-off and release 1.0".

5 Not checked
=============

The attempts P1 to A3 were not routed in detail, and no sign-off was run
on them. Runs F, G, H, I1 and J had the sign-off's slack, clocks and
electrical checks alone, or only the project's clock report. The
measured adjustments come from run E's own routing.
