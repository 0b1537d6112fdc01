..  ===========================================================================
..  2026-12-24_power_recovery.rst : power recovery of the 90 MHz grade
..  ===========================================================================

====================================================
Run record: power recovery of the 90 MHz grade
====================================================

1 Breakdown of run U
====================

Run U was rebuilt from the release 1.4 sources and judged by ``signoff run
signoff/acq_fast.toml --only power`` (7 min 50 s). Its workload power is
203.345 mW at tt_025C_1v80, of which 108 mW are the specification's 12 mW
a macro. ``make fast-power-units`` splits the other 95.345 mW by unit and
class, and ``make activity-shares`` counts the register loads of the
workload run on the RTL. The lines that decided the plan are these:

.. code-block:: text

   class          macro 34.561  clock network 18.614  sequential 30.315
                  combinational 11.704  leakage 0.152   total 95.345 mW
   bank_a, each   clk0/clk1 edges 507,105 of 611,405 toggles (82.94%)  4.123 mW
   bank_b, each   clk0/clk1 edges 449,414 (73.51%)                      3.654 mW
   u_metric       clk0/clk1 edges 611,405 (100%)                        3.452 mW
   each capture macro  selected 12,288 (10,752 reads, 1,536 writes),
                       read register loads 10,752, of 305,702 edges
   u_metric            selected 2,049, read register loads 256

Every capture macro was clocked in 73 to 83% of the edges and accessed in
4%, and the Liberty power of the macros is their clock pins' alone
(13.808 pJ an edge at each of clk0 and clk1, 9.589 pJ for the metric
macro). The figures rest on typical-only SRAM views and are estimates.

2 Trial layouts
===============

The plan of the design specification, section 15.10, was laid out in
scratch build folders on run U's floorplan, pins and spare plan. The
trials that decided the design are listed in the following table, with
the south-east corner tap's mean arrival and the gated registers' middle
arrival at the clock-tree stage (slow corner) and the kept global route's
overflow.

=====  ======================================  ===========  =============  ===========  ==========================
Run    Change                                  Corner tap   East gates     Overflow     Outcome
                                               (ns)         (ns)           (tracks)
=====  ======================================  ===========  =============  ===========  ==========================
U      release 1.4                             3.143        --             4,196        reference
X1     M1 to M5, release 1.4 flow              3.295        not balanced   4,868        global route over 4,215
X2     X1, the corner tap kept out of the      --           --             4,818        global route over 4,215
       gates' first feeds
X3     X2 without M3                           3.268        3.43 to 3.55   1,720        corner late, east late
X4     X3, east gates fed through inverters    3.252        3.67 to 4.24   --           the gates drove their
       and their trees' root inverters                                                  trees alone, slower
       taken out
X5     X3, east gates first fed from the       3.144        3.35 to 3.48   --           M4 and M5 late
       straight trunk
X6     X5 without M4 and M5, a clkinv_16 as    3.135        3.213          2,652        routed; sign-off failed
       the east feeders' first cell                                                     the electrical check
X7     X6, the north port loads moved under    3.135        3.213          2,245        insertion 3.520 ns
       their pins
X      X7, lane 4's gate fed as an east gate,  3.129        3.283          3,382        signed off but for the
       and the other cells held while the                                               record check
       port loads are legalized
=====  ======================================  ===========  =============  ===========  ==========================

The free registers' middle was 3.07 to 3.13 ns in every trial. The rise
of X1's and X2's overflow lay between x = 750 and 1750 um, in lanes 1 and
2, where the five gates of the lane frequency words and their feeds stand,
so M3 was dropped. In X1 the east gates of M2, M4 and M5 were hung on the
corner tap's own net, joined its leaf tree and escaped the balancing, and
their spurs made the corner tap, which sets every tap's target, 152 ps
later. The east region lies past the straight trunk, and its nearest
trunk nets belong to the corner branch, about 2.2 ns into the tree. Fed
from there, or from the straight trunk through the default clkinv_4, the
gates of M4 and M5 could not bring their registers within 0.15 ns of the
free ones, so both were dropped. The metric gate, fed from the straight
trunk's easternmost inverting net through a clkinv_16 from the first
round, lands inside the free registers' spread.

3 Sign-off of X6
================

Both revisions of X6 were judged in full with ``signoff run
signoff/acq_fast.toml -D grade_build=build/fast_gates -D
grade_design=design_fast.json`` and its ECO counterpart. Every check
passed but the electrical one (and the record check, which compares a
trial's figures with the committed record). The failing lines were these:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 5 pins over; worst antbuf50253/A 0.7818 ns
       (at most 0.75), ANTENNA_20/DIODE 0.7818 ns (at most 0.75)
   antbuf50253/A       0.750000    0.781770   -0.031770 (VIOLATED)
   ddc_i[5]            0.750000    0.781581   -0.031581 (VIOLATED)
   ddc_i[7]            0.750000    0.766074   -0.016074 (VIOLATED)

The sample pins stand in the gap between bank_a[3] and the metric macro,
and their first loads sat in the band 473 um below them, as in run U,
because every legalization holds the gap's rows closed. The port's own
wire, driven by the constraints' buf_2, carries about 75 fF, and run U's
loads (a clkbuf_4) left it just under the limit. In X6 the global route's
antenna repair gave ddc_i[5] a buf_6 and a diode, and timing repair gave
ddc_i[7] a larger buffer, which took both over. The flow's routed repair
did not see them, because the flow reads the port's wire below its 20%
margin. In X7 each sample pin's single load is moved 10 um under its pin
after the placement stage's legalization, legalized onto the gap's rows
and held there, fixed in place and size.

In X7 the sample ports passed, but the plain legalization of the moved
loads also moved tie cells, and seven of port 1's tied address pins went
over the SRAM views' 0.04 ns limit (0.104 ns at worst on
``g_bank[0].bank_a.u_sram/addr1[1]``). Run X holds every other cell while
the moved loads are legalized, and X7's sign-off was stopped after that check.

X6's sign-off figures were 169.28 mW of workload power (run U 203.35 mW),
setup and hold met, and strap-end IR drops of 1.186% on VDD and 1.174% on
VSS (``make ir-feed`` with its power file). Its clock report gave 3.464 ns
of insertion at the slow corner, set by lane 4's gate, which the balancing
had left on the corner branch's net with no feeder.

4 Run X
=======

Run X holds lane 4's gate to the straight trunk as well, so that only the
two east gates share its easternmost net, and legalizes the moved port
loads with every other cell held in place. Both revisions were judged in
full, with ``-D grade_build=build/fast_gates3 -D
grade_design=design_fast.json``, and passed 29 and 30 checks. Only the
record check failed, on the figures that the change moves:

.. code-block:: text

   FAIL  record       15 of 18 items passed
     fail excepted_endpoints: 11010, recorded as 11008 (within 0.02)
     fail power_mw: 169.73, recorded as 203.34 (within 4.07)
     fail wire_length_um: 3.0895e+06, recorded as 2.9786e+06 (within 5.96e+04)
   SIGNOFF FAIL acq_fast (not signed off): 29 passed; failed: record

Two more endpoints are excepted than in run U. Which two was not read,
and the record run will say whether the count holds. The figures of both revisions against run U's are listed in
the following table.

==============================  ===============  ===============  ===============
Figure                          Run U            Run X            Run X, ECO
==============================  ===============  ===============  ===============
Power (mW, estimate)            203.35           169.73           169.74
Setup, hold (ns)                +0.725, +0.170   +0.746, +0.169   +0.746, +0.169
IR drop, sign-off               0.867%           0.713%           0.713%
Strap-end IR, VDD / VSS         1.487 / 1.457%   1.188 / 1.176%   1.188 / 1.176%
Insertion, slow/typ/fast (ns)   3.297/1.866/     3.402/1.922/     +0 ps
                                1.270            1.307
Skew, slow/typ/fast (ns)        0.358/0.275/     0.514/0.358/     +0 ps
                                0.218            0.278
Flow setup, hold (ns)           +0.603, +0.168   +0.634, +0.154   --
Overflow (tracks)               4,196            3,382            --
ECO changes                     17               --               21 (6 resized,
                                                                  15 moved)
==============================  ===============  ===============  ===============

The macros' clock pins took 3.144 mW in run X against 31.252 mW in run U
(``make fast-power-units`` and ``make fast-power-units-x``), and the tree below the
column gates 0.159 mW against 1.671 mW. The design specification, section
15.10.9, lists every measured saving beside the planned one.

Run X was then rebuilt in ``build/fast`` with the grade's own settings,
into which the trial's were folded, and ``make signoff`` now builds it for
``acq_fast`` and ``acq_fast_eco``.

The layout scripts that changed here were checked against the 75 MHz
grade: ``make cts`` from a checkout of ``8964627`` and from this tree gave
byte-identical ``5_place.def`` and ``6_1_cts.def`` (md5 ``ee22e0de`` and
``eb6dd758``). Later stages were not compared.

5 Open
======

- The record of ``acq_fast`` and ``acq_fast_eco`` still holds run U's
  figures, so neither level passes sign-off until a record run renews it.
  The release run of all eight levels was not made.
- Run X's insertion delay keeps 98 ps below the 3.5 ns limit at the slow
  corner (run U 203 ps) and its skew 86 ps below 0.6 ns.
- The tracking loop stays ungated. M3 to M5 were dropped after the trials
  of section 2.
- A check of run X's global route for edges short of tracks was not made.
