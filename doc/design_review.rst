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


7 Review of the 90 MHz grade
============================

Section 15 of the design specification was worked through against the
requirements, with the grade's constraints, sign-off configurations and
locked limits, its design file, layout and ECO settings, its make include
and the generated table of run R's paths against the grade's budgets. The
testbench, the model's case generator and the four-state and scan benches
with their scripts were read for anything tied to the 75 MHz clock. Run F
of section 15.8 was read from its flow reports and logs. Its ECO revision
had no final database yet, so none was read. The sign-off runs of
``acq_fast`` and ``acq_fast_eco`` judge the earlier layout in
``build/fast`` and had written no report yet, so only their bench logs,
timing reports and IR results were read.

The layout that this section calls run F is the one that the run table
names run T2 (west pins held, routed repair at 10%). The letter F already
names a 75 MHz run, and the grade's runs were named T1, T2 and T after
this reading.

Static timing of run F's final DEF with its own extracted wires, at the
slow corner with maximum RC and the fast corner with minimum RC, gave
+0.584 ns of setup slack and +0.142 ns of hold slack in ``func``, with the
crossing from ``axi_aclk`` at +0.81 ns and the soft symbols at +3.86 ns.
``shift`` met at both corners (+1.294 ns setup, on the 10 ns bound of the
reset pins). The sign-off's bench of ``acq_fast`` was run for sum and
overrun at 13.333 ns and 11.111 ns, and the case generator's model was run
in a scratch copy at 90/40 core cycles a DDC cycle. ``make xcheck`` was run
on the grade's synthesized netlist, ``make scan-shift-routed`` on run F's
netlist (10 of 10 passed, 8,641 flops in eight chains at 40 ns, the shift
period of both grades) and ``make ir-feed`` on ``build/fast`` with the
power file of ``acq_fast``'s sign-off. Sign-off itself, gate simulation,
coverage and mutants at 11.111 ns, the ECO revision's timing and run F's IR
drop were not run. SRAM figures rest on scaled typical views and are
estimates.

The findings are listed in the following table.

====  ==============================================  ========  ============================================  ====================================
ID    Failing case                                    Severity  Fix                                           Covered by
====  ==============================================  ========  ============================================  ====================================
G1    The model times each sample at 75/40 core       high      The model takes the core period. The          Sign-off benches of acq_fast and
      cycles a DDC cycle, and its hand-over reading             spacing-1 streams of sum and overrun are      acq_fast_eco, which fail. None in
      (any latency from 2 to 6 cycles gives the same            made again so that no sample arrives within   CI.
      results) holds only while the sample after a              the hand-over at either period, by ending a
      full capture comes within 2 cycles. At 11.111             step at each capture's last sample or by
      ns it comes 2 or 3 cycles later. The                      spacing 2 in those steps. The generator's
      sign-off's bench of acq_fast fails sum (step              stamp assertions follow, and the case files
      12, PEAK_STAMP 0x1301c for 0x13020) and                   land only after both periods pass.
      overrun (step 1, PEAK_VALUE 0xef46b for
      0xef3c7), and the same binary passes both at
      13.333 ns. The model at 90/40 with a 2-cycle
      hand-over gives 0x13000, so at spacing 1 the
      outcome follows the DDC phase. acq_fast_eco
      fails the same two runs, so gate simulation
      and the mutants check, which repeat them,
      cannot pass either.
G2    make fast-bench runs scripts/run_bench.sh,      medium    CI adds the grade's sign-off with --only      make fast-bench and the grade's
      which passes no period, so both simulators run            lock,design,bench. run_bench.sh passes the    sign-off of the sources (lock,
      the bench at its default 13.333 ns and pass.              first clock's period of the design file that  design, bench, coverage, mutants),
      CI takes the grade through scan, its floorplan            fast.mk names.                                both in CI.
      check and the early sign-off alone. No landing
      runs the bench at 11.111 ns, and G1 shows only
      in a whole sign-off.
G3    Section 15 scales the macro power to 12 mW but  medium    Section 15 gives the grade's drop, supply     make fast-ir-feed in make signoff.
      derives no IR drop. make ir-feed on the                   current and chip share, and the integration   None in CI.
      grade's layout in build/fast with the power               notes list them. Run F's drop is computed
      file of acq_fast's sign-off (201.21 mW, 111.8             once its sign-off has a power file. A layout
      mA a rail) gives 26.64 mV (1.480%) on VDD at              past 1.50% takes wider met5 straps, since
      the supply pins of g_bank[2].bank_a, against              the outline and the feed points are fixed.
      the block's share of 1.50% (27.0 mV). That
      leaves 0.36 mV, where run R had 22.9 mV. The
      check then stopped, because sign-off had not
      yet written its power total. The integration
      notes still give the chip 1.73% and 96.6 mA a
      rail, which become 1.52% and 111.8 mA. Every
      figure is an estimate.
G4    Section 15.8 holds the west pins to run R's     medium    The grade's floorplan check compares each     None.
      met3 tracks so that both grades fit one slot,             pin's edge, layer and place with run R's
      but only the floorplan stage sets them. The               final DEF and fails on any difference.
      floorplan check holds pins to the band, not to            build/fast is built again with the pin span
      run R's tracks, and no other check compares               before its sign-off counts.
      them. In build/fast, the layout that sign-off
      is judging and the ECO's frozen start,
      core_clk stands at y = 640.90 um against
      609.62 um in run R and run F, 31.28 um off,
      and every check passes it.
G5    fast.mk moves every folder with FAST_BUILD,     medium    The configurations take the build folder      None.
      but acq_fast.toml and acq_fast_eco.toml name              from a [vars] entry that fast.mk sets with
      build/fast in their files and in the frozen               -D, and the IR power file follows the same
      start, and fast-ir-feed always takes the power            folder. Until then run F's figures are
      file of build/signoff/acq_fast. Run F was                 marked as not signed off.
      built with FAST_BUILD=build/fast_pins, so no
      configuration of the project can sign it off.
      Its ECO revision would be held against
      build/fast's start, and its IR check would
      pair run F's instances with another netlist's
      power.
G6    tb/xcheck_tb.sv fixes CORE_HALF at 6.6665 ns,   low       The four-state bench takes its half period    None at 11.111 ns.
      and xcheck.sh reads only the RTL list from the            from a plusarg that xcheck.sh reads from the
      design file. make xcheck on the grade's                   design file's first clock, as a change of
      netlist with design_fast.json passed 22 of 22             the locked testbench.
      at 13.333 ns. The run never meets the grade's
      2.25 core cycles a DDC cycle, so the grade has
      no four-state result of its own.
G7    Section 15.8 asks a grade above run R's 45.7%   low       The grade's global-route step fails above     None.
      to show a global route no more over capacity              4,014 tracks or on a short edge, or section
      than run R's 4,014 tracks, with no edge short,            15.8 states a tolerance and its reason.
      before detailed routing. Run F measures 46.3%,
      ended 4,015 tracks over, and was routed in
      detail. No script holds the rule.
G8    shift_fast.sdc sets the crossing bound to       low       Shift takes one bound in both grades, with a  Sign-off shift timing of acq_fast,
      11.111 ns, which section 15.2 derives from the            reason written for shift mode.                which meets the bound.
      faster clock, but every clock runs at 40 ns in
      shift mode. The same shift mode is bounded at
      13.333 ns in acq and at 11.111 ns in acq_fast.
      In run F's shift timing the DDC up-flag
      synchronizer must settle by 10.41 ns on a 40
      ns clock. The bound only tightens, but its
      written reason does not hold in shift.
G9    Section 15.4 keeps the 75 MHz grade's shares,   low       8.92 ns in the grade's scan port budgets and  Sign-off port check, met at either
      but scan_in[6] and scan_out[6] fall from                  section 15.4, or section 15.4 states that     value (+10.556 ns expected on that
      40.13% (10.7 of 26.666 ns) to 39.96% (8.88 of             the 75 MHz round-up is not kept.              chain's input).
      22.222 ns), the only ports whose outside share
      shrinks. A budget of 8.92 ns keeps the share.
G10   Section 15.8 gives run F's figures and cites    low       The grade's run takes a letter of its own, a  None.
      section 15.9, which does not exist. The                   run record and a table row, and section 15.9
      grade's run has no run record and no row in               gives its routed figures.
      the run table, and run F already names a 75
      MHz run (Run record: routing overflow and
      clock-skew margin). The routed answer to
      section 15.7's open question, the crossing
      from axi_aclk, is +0.81 ns in run F but is
      recorded nowhere.
G11   The hand-off documents describe the 75 MHz      low       Each of these documents gives the grade's     None.
      grade alone. The interface specification gives            figures beside the 75 MHz ones, as section
      75 MHz and 5.3 ns of 13.333 ns, the                       15.4 does for the port budgets.
      integration notes give the 75 MHz port budgets
      and IR split, and the SRAM assumptions give a
      6.667 ns read and 10 mW a macro. Section 7.3's
      0.25 to 0.32 us and 10 to 12 samples lost
      after a core reset become about 0.21 to 0.28
      us and 8 to 11 samples at 90 MHz, and section
      15 does not restate them.
====  ==============================================  ========  ============================================  ====================================

The points on the grade's limits are judged in the following table.

====  ==============================  ========================================================  ========================================
ID    Point                           Judgement                                                 Covered by
====  ==============================  ========================================================  ========================================
L1    Soft-symbol budget of 4.44 ns,  Right. 40% and 55% of 11.111 ns are 4.444 and 6.111 ns.   Sign-off sdc and port checks of acq_fast
      6.11 ns in the ECO revision     Rounding the outside delay down to 10 ps takes 4 ps and   and acq_fast_eco, which read 4.44 and
                                      1 ps from the decoder, but the shares of 39.96% and       6.11 ns (no verdict yet). Run F's
                                      54.99% stay above those of the required 5.3 ns (39.75%)   outputs meet 4.44 ns by +3.86 ns.
                                      and 7.3 ns (54.75%), so no target is relaxed.
L2    AXI budget of 11.1 ns           Right. Half of 22.222 ns is 11.111 ns, rounded down to    Sign-off sdc check of acq_fast. Run F's
                                      0.1 ns as 13.3 ns was for 13.333 ns, a share of 49.95%    AXI inputs +5.29 ns, outputs +9.02 ns.
                                      against 49.88%. The step is coarser than the soft
                                      symbols' 10 ps, but 11.11 ns would change no result.
L3    Loss by clock relation          Right. Every row was worked again. Both crossings         make budget-paths on run R, and the
      (section 15.5)                  between core_clk and axi_aclk have one core period, the   timing of run F in this review, in which
                                      half-cycle reads lose 1.111 ns because the macro views    every relation met.
                                      launch dout0 on the falling edge, and no AXI port
                                      reaches a core_clk register directly, so no relation is
                                      missing.
L4    design_fast.json at 11.111 and  Right. The periods match func_fast.sdc and the locked     Sign-off design and bench checks of
      22.222 ns, design.json at       limits, and the released levels keep design.json. The     acq_fast.
      13.333 ns                       bench that the grade's file drives fails at 11.111 ns
                                      (G1).
L5    Frozen start of the ECO         Right. acq_fast_eco.toml starts from the grade's own      Frozen check of acq_fast_eco, whose
      revision                        routed DEF, not the 75 MHz base. The path is fixed to     start log reads
                                      build/fast (G5), and that layout's pins are off (G4).     build/fast/flow/6_final.def.
L6    Utilization bound of 47%        Right as a bound. It is the top of the 75 MHz grade's     make fast-check-floorplan in CI, and run
      (section 15.8)                  accepted 46% within 1 point, and run F measures 46.31%    F's floorplan report.
                                      (520,151.37 um2 in 1,123,142.97 um2 of rows). Alone it
                                      admits a netlist that section 15.8 expects at 56.7%
                                      after repair, so it rests on the global-route rule that
                                      no script holds (G7).
====  ==============================  ========================================================  ========================================

After this reading, the layout of the grade was built again as run T
(routed repair at 20%, pins held), and four findings were mended: G2 by
``make fast-bench``, which runs every testbench run at 11.111 ns in both
simulators and passes only when exactly test=sum and test=overrun fail
(in CI), G4 by ``make fast-pin-compare``, which compares both revisions'
pin tables with the 75 MHz grade's, G5 because run T stands in
``build/fast``, which the sign-off configurations name, and G10 by the run
record "layout of the 90 MHz grade", section 15.9 of the specification and
the run names. G1, G3, G6 to G9 and G11 stay open, and G1 keeps the grade
from sign-off.

For release 1.4 the remaining findings were worked as follows.

- G1 is mended. The model was run on the captures that the RTL took at
  11.111 ns, with the samples that the capture wrote and the loop took
  forced from the simulation, and gave every figure that the RTL gave
  (PEAK_STAMP 0x1301c in sum, PEAK_VALUE 0xef46b in overrun), so the grade
  has no design fault. The model now takes the core and DDC periods, and
  the case generator stops where a checked figure differs between 1.875
  and 2.25 core cycles a DDC cycle or between hand-over latencies of 2 to 6
  cycles. sum and overrun were written again, and the checks that timing
  decides are dropped and listed in the verification plan (sections 5.1
  and 5.2). Every run passes in both simulators at both periods, and
  ``make fast-bench`` expects no miss.
- G3 and G11 are mended. The interface specification, the integration
  notes, the SRAM assumptions and section 15 give the grade's periods,
  port budgets, reset loss (8 to 10 samples, 0.21 to 0.28 us, worked from
  the edge counts of section 7.3, where this finding gave 8 to 11), supply
  current, IR share, read window and macro power beside the 75 MHz
  grade's.
- G7 is mended. The grade's global-route step fails above 4,215 tracks,
  run R's 4,014 plus 5%, with the reason taken from the congestion map
  (section 15.8).
- G8 is mended. Both grades take one shift constraint file, with a
  crossing bound of 13.333 ns and a reason written for shift mode.
- G9 is mended. The AXI chain's scan ports take 8.92 ns, which keeps the
  75 MHz grade's outside share.
- G6 stays open as a weakness of the four-state bench, which runs at
  13.333 ns in both grades.

8 Review of the power recovery
==============================

Section 15.10 of the design specification, the plan to cut the 90 MHz
grade's workload power by 15%, was read by two reviewers who had no part
in it and who got only the requirements and the specification. One worked
the enable rules through ordinary operation, limits, errors, resets and
modes, cycle by cycle. The other recomputed the power, IR, clock-tree,
timing and routing budgets. Neither read the RTL, ran a tool or saw a
layout. The plan's figures come from the sign-off's power check on run U
and the register-load counts of the workload run at 11.111 ns. The plan
was corrected as listed below before the RTL was written.

The findings are listed in the following table.

====  ==============================================  ========  ============================================  ====================================
ID    Failing case                                    Severity  Fix                                           Covered by
====  ==============================================  ========  ============================================  ====================================
P1    After a core reset the metric clear's first     medium    None needed. The clear loads ``metric_csb``   Gate assertion in every run of
      write would find the metric gate closed,                  low and ``metric_gate_en`` high at the same   ``make fast-bench`` (a macro
      since the reset clears ``metric_gate_en``,                edge, one edge before the macro writes word   selected behind a closed gate
      and word 0 would keep a stale sum.                        0, so the gate is open for that write. The    fails), the bench's core_reset run
                                                                plan now says so edge by edge (section        and the four-state run after each
                                                                15.10.5).                                     reset.
P2    A gated result or peak register that must       high      None needed in the design. ``best_valid``,    Bench runs span, sum, core_reset
      start afresh at ``take``, a sum restart or an             ``previous_scored``, ``candidate_valid`` and  and ddc_reset against the model,
      abandon (for example ``best_value`` of an                 ``new_sum`` start each sum and stay on the    and the gate assertion.
      earlier sum) would keep its old value and                 free clock, and every gated register loads
      report a stale peak.                                      within the open edges before it is read.
                                                                The plan now lists this register by
                                                                register (section 15.10.3).
P3    A window read foreseen a cycle ahead either     medium    The window read loads ``metric_csb`` low one  Bench runs span and regs, which
      misses the metric gate or adds a cycle, and               edge before the macro reads, and              read the window, and the gate
      section 15.10.6 said window reads cannot be               ``metric_gate_en`` is loaded from the same    assertion.
      foreseen.                                                 terms at that edge, so the latency is kept.
                                                                The reason given for the window read data
                                                                register was replaced by its small saving.
P4    The plan counted seven new gates.               low       Eight new gates, 21 in all.                   Activity check of the workload
                                                                                                              (one count a gate).
P5    The activity check bounds open edges from       medium    The gate assertion fails on every missed      make fast-power-checks-bad, which
      above only, so a missed edge passes it.                   edge of M1 to M3 and on every load of a       narrows an enable and must fail.
                                                                gated register outside its gate's open
                                                                edges. Outputs are checked against the
                                                                model by the locked bench.
B1    M1's saving was scaled from an assumed access   medium    The plan takes the measured toggle counts of  Sign-off power check of the new
      rate, and M3 to M5 counted a leaf-tree share              each macro's clock pins in run U (6.26        layout.
      that spreads the whole clock tree over every              macro-cycles a cycle, 31.11 mW) and the
      sink, so the margin was overstated.                       flops' own power alone. About 170.5 mW is
                                                                expected, 2.3 mW below the target, and M1
                                                                and M2 alone give 172.2 mW.
B2    Run U's global route leaves 19 tracks below     medium    The layout is judged at global route first,   The grade's global-route bound in
      the bound of 4,215, and the five M3 gates add             M3 is dropped if the bound is passed and the  the flow, and the congestion map.
      feeds in the crowded lanes. No edge short of              map puts the cause in its feeds, and edges
      tracks was checked.                                       short of tracks are a target.
B3    The east gates may take their feed from the     medium    The tree stage's report must show the corner  make fast-clock-report and the tree
      branch that also drives the south-east corner             tap at or before run U's arrival at every     stage's report of the new layout.
      tap and delay it, and that tap sets every                 corner, else the east gates are fed below
      tap's target (0.203 ns left at the slow                   the east tap's driver, and M4 and M5 go back
      corner).                                                  on the free clock if that is not enough.
B4    The reasons for leaving the tracking loop and   low       Section 15.10.6 gives the loop's state-load   None. The loop stays ungated while
      the sample FIFO ungated did not hold: each                share and the corner tap's risk, and keeps    the other measures meet the target.
      state register of the loop loads once a                   the loop as a reserve worth about 2.3 mW.
      sample (1 in 11.25 cycles), not in 8 of                   The FIFO's reason is its small saving (0.26
      11.25.                                                    mW) and the first gate on ``ddc_clk``.
====  ==============================================  ========  ============================================  ====================================

The trial layouts that followed settled three findings by measurement.
B2 held: with the five gates of the lane frequency words, global routing
ended 4,868 tracks over capacity, and 1,720 without them, so those gates
were dropped. B3 held as well: the east gates, hung on the corner branch
while the taps were balanced, made the corner tap 125 ps later, and even
fed from the straight trunk the result and peak gates left their registers
0.15 to 0.28 ns after the free ones. Those two gates were dropped, which
also removes the registers that P2 was about, and the metric gate is fed
through a ``clkinv_16`` from the straight trunk from the start, which
brings the corner tap back to run U's arrival (3.135 ns against 3.143 ns)
and the metric registers inside the free registers' spread. The design
keeps M1 and M2, which the breakdown credits with about 34.1 mW (design
specification, section 15.10.3).
