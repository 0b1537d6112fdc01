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
design work had begun. The lock miss change of release 1.2 was reviewed in
the same way, from its specification and mapping plan, before its RTL was
written. Each finding below gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. The design and
interface specifications contain every fix. Runs named here are the bench
runs of the verification plan (Hanko-ACQ verification plan, section 3) and
the layout runs kept under ``runs/``.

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

4 Review of the lock miss change
================================

The lock miss change was worked through against the frozen RTL of release
1.1 and the routed netlists and spare places of run R. Section numbers in
the table are those of the design specification, and note 1 and the table
of requests that meet belong to the interface specification (Hanko-ACQ
interface specification, sections 5 and 7). Slews are read from the kit's
Liberty. Wire loads are estimates from the cell places of run R, at
0.136 fF/um (the flow's value for met2, taken as a lower bound) or at
0.23 fF/um (the median of run R's slow extraction on nets longer than
150 um).

The findings of this review are listed in the following table. Each holds
for the specification and mapping plan as first written.

===  =========================================  ========  ====================================  ===================================
ID   Failing case                               Severity  Fix                                   Covered by
===  =========================================  ========  ====================================  ===================================
L1   With a threshold of 0 and a fade of zero   low       A window below is one whose sum is    bench fade_one (zero input over two
     input, each whole window of the fade sums            not above the threshold, so a sum     whole windows at a threshold of 0,
     to exactly 0. Section 5.4 and note 1                 equal to it counts as below (section  both flags fall at the second)
     count only windows below the threshold,              5.4 and note 1).
     so such a window neither counts nor keeps
     the flag, while the rule of section 5.4
     counts it as a miss.
L2   Section 5.5 lists what a seed sets and     medium    Section 5.5 adds ``miss_c`` =         bench fade_seed (seed request at
     leaves out ``miss_c`` and ``miss_t``, so             ``miss_t`` = 0 to the assignments of  ``miss_c`` = 14, ``LOCK_MISSES`` =
     a model written from it keeps the count              a seed.                               15)
     across a seed. With ``LOCK_MISSES`` = 15
     and a seed at ``miss_c`` = 14 during a
     fade, that model drops the flag at the
     second window after the seed and the rule
     of section 5.4 at the sixteenth.
L3   Section 5.4 and note 1 say that a set      medium    Windows below are counted since the   bench fade_seed, and bench fade_one
     flag falls at the end of the                         last seed, and note 1 says that a     with HOLDOFF = 0 and a detected
     (``LOCK_MISSES`` + 1)th consecutive                  seed restarts the count.              peak just after the carrier fall
     window below. A seed clears the count, so
     with ``LOCK_MISSES`` = 15 and a seed
     after 14 windows below, the flag falls at
     the 30th. An automatic seed after a
     carrier fall restarts a held timing count
     in the same way.
L4   A seed and a window end never meet. A      low       The table of requests that meet       sign-off equivalence check (the
     seed waits until no processed sample is              gives the case as not possible, with  next-state functions include the
     in the loop, and a window ends in the                the reason. The order of the two is   case)
     cycle after its last term is added, while            then free, and the RTL takes the
     that sample is still in the loop. The                window end first (section 5.4).
     outcome that section 5.4 and the table of
     requests that meet give for the case
     cannot be made by any bench run.
L5   The testbench sees only the ports. A       medium    The order is free for a window that   bench fade_write (either outcome in
     window end that a flag holds through                 ends between the acceptance of the    that interval), sign-off
     changes no port, and no document gives               write's address and data and the      equivalence check for the exact
     the core cycle in which a write is                   rise of ``s_axi_bvalid``. Earlier     cycle
     applied after its AXI handshake. The                 windows use the old value and later
     outcome given for a window end in that               ones the new.
     cycle can therefore be neither set up nor
     checked.
L6   The timing detector of run R has no net    low       The new logic takes ``D`` itself,     sign-off equivalence check
     that carries ``above``. Its flag D is one            which equals above at a window end:
     o22ai_1 fed by two terms of the compare,             the flag's new D is ``G or D`` and
     so ``F`` cannot be made as ``J`` and                 the count's last gate reads ``D``
     ``L`` and not ``above`` from the nand2_1             (section 13.1).
     and nor2_1 of the plan without a third
     gate.
L7   Each island holds one a21oi_1, so the      high      The read takes a mux2_1 a bit, since  sign-off electrical check of
     four read gates of ``HOLDOFF[19:16]``                the read value of HOLDOFF is 0 in     acq_misses and acq_eco_misses:
     stand in four east islands and share one             these bits, and both four-pin         open, see L8
     select. Over the islands of run R that               selects get a buf_2 repeater
     select needs at least 386 um of wire,                (section 13.1).
     0.062 pF with its pins even at the lower
     bound. A nor2_1 allows 0.050 pF at the
     slow corner and gives 1.8, 1.1 and 0.76
     ns of slew at the slow, typical and fast
     corners, against 0.75 ns. A nor2_1 on the
     four write selects, which span two
     islands (137 um), gives 0.94 ns. No cell
     can be resized afterwards.
L8   At 0.23 fF/um, several nets that the plan  medium    ``D`` goes through a buf_2 beside     sign-off electrical check of
     taps are driven by cells of drive 1 and              its driver, ``LOCK_MISSES`` through   acq_misses and acq_eco_misses:
     must reach islands 97 to 202 um away. The            a buf_2 a bit, and wide nets get      fails, and stays open (section
     timing flag's D (o22ai_1) gives 0.87 ns              buf_2 repeaters. The islands hold     13.3 and the run record of release
     of slew at the slow corner to the nearest            too few buf_2 for every net between   1.2)
     inv_1 (97 um), the carrier fall (nor2_1)             islands, so the fault is confirmed
     1.02 ns to its nand2_1 and mux2_1 (136               and not fixed.
     um), and each bit of ``LOCK_MISSES``
     (sdfrtp_1) 0.80 ns (202 um), against 0.75
     ns.
===  =========================================  ========  ====================================  ===================================
