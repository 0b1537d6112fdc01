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
written. For release 1.3, the all-layer change and the checks of release
1.2's lock miss levels were read once more, as sections 5 and 6 describe. Each finding below gives the failing case, its severity, the fix or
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
L1   With a threshold of 0 and a fade of zero   low       A window below is one whose sum is    bench fade_max (zero input at
     input, each whole window of the fade sums            not above the threshold, so a sum     thresholds of 0 and -1, windows
     to exactly 0. Section 5.4 and note 1                 equal to it counts as below (section  equal to the threshold, F2)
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

5 Review of the all-layer change
================================

Section 13 of the design specification, with the first text of section
13.4, and the first version of the all-layer stage (its scripts, settings,
make include and sign-off files) were worked through against the request
for the change, together with that version's reports and final DEFs of
both revisions. The stage had been written and run once by then, so the
review read a running stage, not a plan alone. The DEFs were parsed for
cells, fill, connections, wiring, scan links, leaves, islands and ties.
Sign-off and the own checks were not run in the review. No release 1.1
cell had moved or changed size, every removed fill cell lay under a new
cell, met5 and via4 were unchanged, and the chain report agreed with the
scan connections of both DEFs.

The findings are listed in the following table. Each failing case holds
for the first version, and the fix column gives what release 1.3 changed.

====  ==============================================  ========  ============================================  ====================================
ID    Failing case                                    Severity  Fix                                           Covered by
====  ==============================================  ========  ============================================  ====================================
A1    Held nets whose li1 or met1 wiring lay within   high      Only shapes on the same layer count, within   The stage's stop. The comparison of
      0.14 um of a new cell's pin or obstruction                0.17 um. A new cell may not stand within      nets_changed.txt with
      gave way whatever their layer and use. In both            that spacing of a held clock wire, and the    flops_added.rpt was made once on
      revisions five clock nets that gained no flop             stage stops if a clock net would give way.    both revisions (run record of
      were rerouted, one of them a ddc_clk leaf, and            The changed clock nets are now exactly the    release 1.3).
      27 of 195 displaced nets came back with their             ten leaves that gained a flop in each
      old wiring.                                               revision, and 58 and 59 nets give way.
A2    Leaves were handed out in name order, three     high      Distance is taken to the leaf's nearest       The core_clk insertion and skew
      new flops at most on one, by distance to the              sink, the flops nearest a leaf choose first,  comparison, within 20 ps at every
      leaf's driver. 19 of 37 new flops were not on             and a leaf takes up to eight new flops.       corner.
      their nearest leaf, one 103.9 um from its                 Every new flop now stands within 16.4 um of
      leaf's driver.                                            a sink of its leaf, and flops_added.rpt
                                                                gives the chosen and the nearest distance.
A3    The next flop of a chain insertion was the      medium    A new flop goes ahead of the nearest chain    Sign-off's shift-mode hold at every
      nearest chain flop on any leaf, so nine scan              flop on its own leaf where the leaf has one.  corner, and the scan flush.
      hops joined flops on different trunks. An                 Hold buffers and chain heads are not checked
      insertion ahead of a flop whose scan input                by the stage.
      comes through a hold buffer or from the scan-
      in port is not refused.
A4    The goals bounded only cells moved and          medium    Goals bound cells added at the stage's 216    The goals check of both levels.
      resized, and section 13.4 let a driver be                 and cells removed, moved and resized at
      resized while the goal held resized cells at              zero. Section 13.4 states that no net of the
      zero.                                                     change called for a new size.
A5    A resized or buffered release 1.1 driver was    medium    Before the repair the stage reports slew and  The moved and resized goals at zero.
      not listed with the report line that called               capacitance of every changed net that a
      for it, and the report before repair used the             release 1.1 cell drives, and
      bare limit while repair works to its margins.             cells_changed.rpt repeats those lines for
                                                                each resized cell. No release 1.1 cell
                                                                changed in either revision. No stage check
                                                                fails on a resized cell without lines.
A6    A release 1.1 flop that drives a changed scan   medium    Release 1.1 flops are held in the repair. A   The moved and resized goals.
      net could be resized, which changes its clock             resized cell may still move, and would then
      leaf's load. A resized cell is free in the                be listed and fail the moved goal.
      second legalization.
A7    The final databases carry no dont_touch,        medium    Not mended. Sign-off and the hand-off views   None. Listed in the run record.
      because the finish step builds them from the              read the DEF and netlist. A later change on
      DEF. A later repair on them could resize clock            these databases must set dont_touch on the
      cells and spare gates.                                    clock cells and spares again.
A8    The island check measured straight-line         low       The check uses Manhattan distance between     The stage's island check.
      distance, while the stage uses Manhattan                  cell centres: 45.0, 44.0 and 40.6 um. The
      distance, and each island's anchor is a single            anchors stay single flops, as section 10.1
      flop.                                                     names them.
A9    The buf_4 and buf_8 added to the east and       low       Not mended.                                   None. Listed in the run record.
      corner islands end up to 60.5 um from their
      tie cell, with no bound.
A10   A new flop's reset may come from a net inside   low       Not mended. Repair buffered the nets that     Recovery and removal slack at sign-
      the reset buffer tree, not a leaf. One such               needed it.                                    off.
      net gained eight loads.
A11   Adding the strong buffers touched both tie      low       A tie net is touched only when a pin joins    The stage's net list.
      nets of each east and corner island, so 16                it.
      tie-high nets were rerouted with no pin
      changed.
A12   Section 13.4 allowed diodes on new cells'       low       Section 13.4 states that bridges mend the     The antenna check of the make
      inputs, which the stage cannot insert.                    antennas and no diode is inserted.            include.
A13   flops_added.rpt gave chain positions at         low       Positions are written from the final chain    The report itself.
      insertion time, which later insertions shift.             order.
A14   The legalizer and the pin access step move new  low       Not mended.                                   Slew, capacitance and slack at sign-
      cells up to about 95 um from the mean place of                                                          off.
      what they connect to, with no report or bound.
A15   A split moves every load of the old net, and    low       Not mended. The moved loads follow the        The equivalence check against the
      the moved loads are listed nowhere. A load on             intent of section 13.1.                       patched synthesis.
      a dont_touch cell or net would stop the stage.
A16   Chain 1 grows from 1,391 to 1,420 flops and     low       Not rebalanced. The lengths are given in the  The scan flush, which reads the
      chain 0 from 1,390 to 1,398, so the longest               run record.                                   lengths.
      chain sets a longer shift.
A17   The base's chain report was not a prerequisite  low       The report is now a prerequisite. No check    The scan flush of both levels.
      of the stage, and the stage does not check it             against the database was added.
      against the start database.
A18   Determinism between runs was not shown.         low       Two runs of the base stage, with 8 and 7      None in make.
                                                                session threads and the router's pinned 8,
                                                                gave the same routed DEF (SHA-256
                                                                88eb3361...). No make target repeats this.
====  ==============================================  ========  ============================================  ====================================


6 Second reading of the lock miss checks
========================================

The fade runs of the testbench and the model's lock miss tests were read
in full against section 5.4 of the design specification and the interface
specification (notes and the table of requests that meet), together with
the make file of the lock miss levels' own checks and the rules that it
calls. Three RTL mutants of the lock detector were run against every bench
run of release 1.2. A late ``LOCK_MISSES`` (6 cycles) and a flag that
holds only below the threshold passed all 16 runs, and ``>=`` for ``>``
failed core_reset alone. The mended bench fails on the first two and
passes on the patched RTL in both simulators. The proposed make-file
guards were tried on the use lists and GDS reports of both levels and on
bad inputs. ``handoff_timing.py``, ``check_abstract.py``,
``compare_liberty.py``, ``check_liberty.tcl`` and ``scan_shift.sh`` were
read only as far as their input checks.

The findings are listed in the following table. The three weaknesses that
release 1.2 listed were confirmed: fade_write does not check the exact
cycle of section 5.4, no run makes a seed meet a window end, and the clock
comparison labelled its columns base and eco for the start revision and
the new level, which now read start and new.

===  ==============================================  ========  ============================================  ====================================
ID   Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ====================================
F1   fade_write moved a write of LOCK_MISSES across  medium    The bench records the core cycles of the      bench fade_write, which fails on the
     a window end and checked only that the judged             write's acceptance and of the rise of         late mutant. The exact cycle of
     value changes once. An RTL that applies the               s_axi_bvalid. A window judged with the new    section 5.4 stays unchecked at the
     write 6 cycles late, after s_axi_bvalid has               value must end after the acceptance, and one  ports.
     risen, passed every run.                                  judged with the old value before bvalid
                                                               rises, with 3 cycles of margin.
F2   No fade window summed to exactly its            medium    fade_max ends with zero input at LOCK_MISSES  bench fade_max, which fails on the
     threshold. A detector that drops a set flag at            = 1 and thresholds of 0 and -1, so windows    mutant.
     a window equal to its threshold passed all 16             equal to the threshold hold the flag and
     runs, and row L1 named fade_one, which has no             then drop it. Row L1 names fade_max.
     such window.
F3   misses-gds passed a GDS equal to its start (no  medium    The report must name one or more changed      misses-checks-bad.
     layer changed), so a stale or unchanged GDS of            layers, and misses-checks-bad compares the
     a level passed the metal-only check.                      base's start GDS with itself, which must
                                                               fail.
F4   misses-spares passed with any set of used       low       The used spares must match the mapping's      misses-checks-bad.
     spares, none included, and with spares of                 count of each cell (117), and no spare of
     island east_1.                                            east_1 may be used. misses-checks-bad runs
                                                               the use on the base's start against itself,
                                                               which must fail on the counts.
F5   misses-scan ran the four-state check of the     low       The four-state script takes the design file,  xcheck-bad (the forced unknown).
     RTL from the checkout's design file, which                and the lock miss levels give the patched
     names the RTL of release 1.1, so the patched              copy's.
     RTL was never checked for unknown outputs.
F6   spare-use checks the ties of free spares only,  low       Not mended, since the reset tree's nets       Gate simulation of fade_core_reset
     so a used sdfrtp_1 whose RESET_B stayed on its            carry no common name to trace to.             on the final netlists at sign-off.
     island's high tie passes it.
===  ==============================================  ========  ============================================  ====================================

