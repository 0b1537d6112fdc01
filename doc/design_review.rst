..  ===========================================================================
..  design_review.rst : findings of the plan reviews
..  ===========================================================================

=====================================
Hanko-ACQ design review
=====================================

1 Scope
=======

The plan of the block was reviewed before design work, against the
requirements alone, by working concrete cases through it. A second review
worked further cases through the same plan, and its cases arrived once
design work had begun. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. The design and interface specifications contain every fix. Runs named
here are the bench runs of the verification plan (Hanko-ACQ verification
plan, section 3) and the layout runs kept under ``runs/``.

2 First review
==============

The findings of the first review are listed in the following table.

===  =========================================  ========  ====================================  ===================================
ID   Failing case                               Severity  Fix                                   Covered by
===  =========================================  ========  ====================================  ===================================
R1   After power-up the running-sum words hold  high      ``search_ctrl`` clears all 256        bench ``core_reset`` (search right
     random values, so the first peaks pick a             words after every core reset          after the clear, window SLVERR
     stale cell and saturated cells tie.                  release. The window answers SLVERR    during it), bench ``sum`` (tie on
                                                          until done. A restart command,        zeros), gate-level runs from random
                                                          CAPTURES and a lowest-address tie     and all-ones starts
                                                          rule are specified.
R2   Result writes and the peak search ignore   high      Only bins below the span are          bench ``span`` (32, 5 and 1),
     GRID_SPAN, so stale words from a longer              scored, written and searched. A       bench ``workload`` figures
     earlier span win, and a 33rd bin of 3                search is bounded by 4,096 cycles     ``search_cycles`` and
     lanes lands on the running sum.                      a pass plus 256.                      ``search_passes``
R3   The carrier loop ran through the timing    high      The carrier detector takes the        assertion in ``track_loop`` on the
     interpolator, which waits a whole sample,            filter output at the strobe,          round trip, bench ``track_exact``
     so the round trip exceeded the group                 ahead of the interpolator.            (model comparison of every symbol)
     delay plus 10 cycles.
R4   The metric macro in the middle of the      high      ``metric`` at the east end of the     floorplan picture and global-route
     east region closed the band's only exit              north row, above ``search_ctrl``.     congestion map of the first
     to about 500 nets.                                   ``track_loop`` in the south-east      placement
                                                          region.
R5   Clock gates in the east region gave a      high      One gate per lane and per macro       clock-tree report of insertion and
     3 mm detour of 3.8 to 4.1 ns insertion.              column, on the trunk at its           skew at the slow corner
                                                          column. Only registered enables
                                                          come from the east.
R6   Port-1 tie-offs and column 0's control     medium    20 um channels along the north and    routed database with no open on a
     pins faced the core edge with no room to             south core edges, a 40 um west        macro pin; floorplan check in CI
     route.                                               margin, 60 um gaps.
R7   A GRID_START write during the last pass    medium    Settings are copied at search         bench ``sum`` (write and restart
     moved the seed. An AXI reset alone                   start. The register file is in the    during a search), bench
     reverted the loop gains.                             core domain under ``core_rst_n``.     ``axi_reset``
R8   With 3 lanes or fast input the writer      medium    LANES is 4 to 6. A full fill bank     bench ``overrun``
     overwrote a bank or lost samples                     holds, skipped captures are
     silently.                                            counted, fast input sets OVERRUN.
R9   A DDC reset during a fill shifted the      medium    The fill aborts and restarts at       bench ``ddc_reset``
     capture's timing by the gap.                         word 0, a search across the gap is
                                                          discarded, flags are set.
R10  Every peak reseeded a locked loop.         medium    A peak seeds only while carrier       bench ``holdoff``
                                                          lock is low, or on request. Every
                                                          peak is reported.
R11  The cell-count limit of twice 38,000 was   rejected  The 38,000 is an estimate that        first synthesis count in ``runs/``
     read as relaxing a target.                           LANES approaches. The limit is a
                                                          ceiling against a runaway netlist.
R12  Shift-mode budgets would fail in the ECO   rejected  The functional budgets are given      ECO sign-off run
     revision if locked as shares of the                  in ns for ``func`` only, and the
     period.                                              shift budget separately.
R13  The budget table's "left inside" column    low       The column is headed "before          none needed
     left out the uncertainty.                            uncertainty".
===  =========================================  ========  ====================================  ===================================

3 Second review
===============

The findings of the second review are listed in the following table. Each
held for the plan as first written.

===  =========================================  ========  ====================================  ===================================
ID   Failing case                               Severity  Fix                                   Covered by
===  =========================================  ========  ====================================  ===================================
S1   With CAPTURES = 1 and loop gains that      high      A HOLDOFF register (symbols) blocks   bench ``holdoff`` (no seed inside
     need 3,000 symbols to lock, every peak               automatic seeding after each seed     the hold-off, a seed after it, a
     reseeds the loop 1,024 symbols after the             and after each loss of lock. A        seed request on a locked loop)
     previous seed, so lock never rises.                  seed request still seeds at once.
S2   A DDC reset of 1,002 samples shifts the    high      Every capture starts at a sample      bench ``ddc_reset`` (capture stamp
     capture start by 2 modulo 4, so the                  count that is a multiple of 4, and    2004 after an abort at 2002, new
     running sum adds phase 3 onto phase 1 and            the next search after the DDC link    sum after the link went down)
     seeds half a symbol off.                             went down starts a new sum.
S3   A GRID_START write and a sum restart       high      The restart request is taken at       bench ``sum`` (step 3 writes both
     during a search put old-grid scores into             search start with the other           during a search, step 4 must start
     the new sum.                                         copies. A change of any copied        a new sum on the new grid)
                                                          grid setting or METRIC_SHIFT starts
                                                          a new sum. The first capture of a
                                                          sum overwrites its words.
S4   An asynchronous reset of one domain        high      Every internal reset asserts and      bench ``core_reset``, ``axi_reset``
     clears its flops at any time against the             releases on its own clock edge, so    and ``ddc_reset`` in mid-traffic;
     running domains, so AXI handshakes go                the core to AXI paths stay timed.     unit test of ``sample_cdc`` with
     metastable and a cleared Gray pointer is             The FIFO sides exchange up flags      each reset alone at random phases
     read as a false fill level.                          with a four-phase handshake, and
                                                          the DDC side holds its pointer
                                                          until the core has seen it go down.
S5   A 10% derate of the typical SRAM view      medium    Slow and fast views of each macro     sign-off timing at the slow and
     hides the slow corner's real access                  are made from the typical view,       fast corners with these views;
     time, and the fast corner's hold.                    scaled by the standard cells' delay   figures marked as estimates
                                                          ratio in the pessimistic direction
                                                          of each check, and marked as
                                                          estimates.
===  =========================================  ========  ====================================  ===================================
