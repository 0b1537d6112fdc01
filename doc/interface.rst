..  ===========================================================================
..  interface.rst : Hanko-ACQ ports, registers and transfer rules
..  ===========================================================================

=====================================
Hanko-ACQ interface specification
=====================================

1 Ports
=======

The ports of ``acq`` are listed in the following table. Every port is
synchronous to the clock named beside it, and the clocks and resets are
described in the design specification (Hanko-ACQ design specification,
section 7).

=======================  ===  =====  ==========  =====  =======================
Port                     Dir  Width  Clock       Edge   Function
=======================  ===  =====  ==========  =====  =======================
core_clk                 in   1      --          west   core clock, 75/90 MHz
axi_aclk                 in   1      --          west   AXI clock, 37.5/45 MHz
ddc_clk                  in   1      --          west   DDC clock, 40 MHz
core_rst_n               in   1      async       west   core reset, active low
axi_aresetn              in   1      async       west   AXI reset, active low
ddc_rst_n                in   1      async       west   DDC reset, active low
ddc_i                    in   8      ddc_clk     north  sample, in-phase
ddc_q                    in   8      ddc_clk     north  sample, quadrature
ddc_valid                in   1      ddc_clk     north  sample valid
sym_i                    out  6      core_clk    south  soft symbol, in-phase
sym_q                    out  6      core_clk    south  soft symbol, quadrature
sym_valid                out  1      core_clk    south  soft symbol valid
sym_carrier_lock         out  1      core_clk    south  carrier lock flag
sym_timing_lock          out  1      core_clk    south  timing lock flag
s_axi_aw*, w*, b*        --   --     axi_aclk    west   AXI4-Lite write channels
s_axi_ar*, r*            --   --     axi_aclk    west   AXI4-Lite read channels
test_mode                in   1      static      west   test mode
scan_en                  in   1      all         west   scan shift enable
scan_in                  in   8      all         west   scan chain inputs
scan_out                 out  8      all         west   scan chain outputs
=======================  ===  =====  ==========  =====  =======================

The AXI ports are ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection inputs are ignored.

In the ECO revision the soft-symbol ports and lock flags move to the south
end of the east edge. Every other pin keeps its place.

The block is delivered in two speed grades with the same ports and pins
(design specification, section 15). Their clocks are listed in the
following table.

==========  ================================  ================================
Clock       75 MHz grade                      90 MHz grade
==========  ================================  ================================
core_clk    13.333 ns (75 MHz)                11.111 ns (90 MHz)
axi_aclk    26.667 ns (37.5 MHz)              22.222 ns (45 MHz)
ddc_clk     25.0 ns (40 MHz)                  25.0 ns (40 MHz)
Levels      ``acq``, ``acq_eco`` and the      ``acq_fast``, ``acq_fast_eco``
            lock miss levels
==========  ================================  ================================

2 Sample input
==============

A sample is taken on each rising ``ddc_clk`` edge at which ``ddc_valid`` is
high, from 0 to 40 Msample/s. No sample is taken while the internal DDC
reset is asserted, which follows ``ddc_rst_n`` by two ``ddc_clk`` edges at
both ends, nor while the core is in reset. A sample in the two edges after
the pin falls can therefore still be taken or be flushed. The tracking loop
takes at most 8 Msample/s (Hanko-ACQ design specification, section 5.1).
The input budget is 10 ns of the 25 ns period (12.5 ns in the ECO
revision) in both grades.

After a reset, samples are taken again once the sample FIFO's link is up on
both sides (Hanko-ACQ design specification, section 7.3). The first sample
taken is the one offered at the ``ddc_clk`` edge given in the following
table, and a sample offered at an earlier edge is not taken. Edges are
counted from the pin's change, the first edge after it being edge 1. When
both resets were asserted, samples are taken from the later of the two
edges.

==============================  ==============================================
Reset                           First ``ddc_clk`` edge whose sample is taken
==============================  ==============================================
``ddc_rst_n``, low at N         edge max(3, 11 - N) after the pin rises,
``ddc_clk`` edges               which is edge 7 for the shortest reset
                                (N = 4) and edge 3 for N of 8 or more
``core_rst_n``                  edge 2 after the 18th ``core_clk`` edge after
                                the pin rises, or edge 3 where the
                                synchronizer resolves late
==============================  ==============================================

The edge counts hold in both grades. The time from the rise of
``core_rst_n`` to the first sample taken follows from the core period, and
with it the count of samples offered at 40 Msample/s after the rise that
are lost (design specification, sections 7.3 and 15.2). Both are listed in
the following table.

==========  ============  ==================  ============
Grade       core_clk      First sample        Samples
            (ns)          taken (us)          lost
==========  ============  ==================  ============
75 MHz      13.333        0.25 to 0.32        10 to 12
90 MHz      11.111        0.21 to 0.28        8 to 10
==========  ============  ==================  ============

3 Soft-symbol output
====================

``sym_valid`` is high for one ``core_clk`` cycle for each soft symbol, with
``sym_i`` and ``sym_q`` valid in that cycle. The values hold until the next
symbol. ``sym_carrier_lock`` and ``sym_timing_lock`` are levels that change
only at the end of a 256-symbol lock window or at a reset. All five outputs
are low while the core is in reset. The output budget is 5.3 ns of the
13.333 ns period (7.3 ns in the ECO revision) at 75 MHz, and 4.44 ns of
the 11.111 ns period (6.11 ns in the ECO revision) at 90 MHz (design
specification, section 15.4).

Latencies are counted in ``core_clk`` edges from the edge at which the
tracking loop takes a sample, which is the ``core_clk`` edge after the one
at which the sample reaches the core (design specification, section 3.1),
that edge being edge 0, in both grades:

- ``sym_valid``, ``sym_i`` and ``sym_q`` are registered at edge 8 after the
  sample that produces the symbol, which is the sample after a strobe
  (design specification, section 5.3, step 2).
- ``sym_carrier_lock`` changes at edge 7 after the strobe sample that adds
  the window's 256th term, and ``sym_timing_lock`` at edge 10 after the
  sample that adds its window's 256th term, the sample after a strobe.

4 AXI4-Lite transfers
=====================

The slave follows AXI4-Lite. It takes one write and one read at a time.
The budget of its inputs and outputs is half the ``axi_aclk`` period,
rounded down to 0.1 ns, which gives 13.3 ns of 26.667 ns at 75 MHz and
11.1 ns of 22.222 ns at 90 MHz.

- ``s_axi_awready`` and ``s_axi_wready`` are high while no write is in
  progress and neither reset is asserted. The ready signals are registered,
  so they fall at the first ``axi_aclk`` edge after the core's internal
  reset asserts, and a transfer accepted in that gap is answered with
  SLVERR. The address and the data may come
  in either order or together. The response follows both.
- ``s_axi_arready`` is high while no read is in progress and neither reset
  is asserted.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high, with their payload
  stable, until the master takes them.
- ``s_axi_wstrb`` selects the bytes written. Bytes outside the strobes keep
  their values.
- Addresses are byte addresses of 32-bit words. ``s_axi_awaddr[1:0]`` and
  ``s_axi_araddr[1:0]`` are ignored.
- The response is OKAY, or SLVERR (``2'b10``) in the cases of section 6.
  Read data is 0 with SLVERR.

5 Registers
===========

The registers are listed in the following table. RW registers read back what
was written, within their fields. Unused bits read 0. Writes to RO registers
are ignored and answer OKAY.

======  ========================  ====  ============  =========================
Offset  Name                      Type  Reset         Fields
======  ========================  ====  ============  =========================
0x000   ID                        RO    0x41435100    ``[7:0]`` LANES
                                        + LANES
0x004   CTRL                      RW    0             ``[0]`` CAPTURE_EN,
                                                      ``[1]`` SEARCH_EN,
                                                      ``[2]`` TRACK_EN,
                                                      ``[3]`` QPSK
0x008   COMMAND                   WO    0             ``[0]`` SUM_RESTART,
                                                      ``[1]`` SEED_REQUEST;
                                                      reads 0
0x00C   STATUS                    W1C   0             see below
0x010   GRID_START                RW    0             ``[31:0]``
0x014   GRID_STEP                 RW    0             ``[31:0]``
0x018   GRID_SPAN                 RW    32            ``[5:0]``
0x01C   METRIC_SHIFT              RW    0             ``[4:0]``
0x020   CAPTURES                  RW    1             ``[7:0]``
0x024   DETECT_THRESHOLD          RW    0xFFFFFFFF    ``[31:0]``, unsigned
0x028   LOOP_GAIN                 RW    0             ``[4:0]`` CARRIER_KP,
                                                      ``[12:8]`` CARRIER_KI,
                                                      ``[20:16]`` CARRIER_KR,
                                                      ``[28:24]`` TIMING_KT
0x02C   CARRIER_LOCK_THRESHOLD    RW    0             ``[31:0]``, signed
0x030   TIMING_LOCK_THRESHOLD     RW    0             ``[31:0]``, signed
0x034   HOLDOFF                   RW    0             ``[15:0]``, symbols,
                                                      ``[19:16]``
                                                      LOCK_MISSES (note 1)
0x038   SOFT_SHIFT                RW    0             ``[2:0]``
0x040   PEAK_VALUE                RO    0             ``[31:0]``
0x044   PEAK_INFO                 RO    0             ``[4:0]`` bin,
                                                      ``[9:8]`` phase,
                                                      ``[16]`` detected,
                                                      ``[17]`` seeded
0x048   PEAK_STAMP                RO    0             ``[31:0]``
0x04C   PEAK_FREQ                 RO    0             ``[31:0]``
0x050   SEARCH_CYCLES             RO    0             ``[31:0]``
0x054   SEARCH_PASSES             RO    0             ``[3:0]``
0x058   SKIPPED_CAPTURES          RO    0             ``[15:0]``, saturating
0x05C   SAMPLE_COUNT              RO    0             ``[31:0]``
0x060   TRACK_FREQ                RO    0             ``[31:0]``, omega
0x064   TRACK_RATE                RO    0             ``[31:0]``, alpha
0x068   SEARCH_COUNT              RO    0             ``[15:0]``, searches
                                                      completed, wrapping; an
                                                      abandoned search is not
                                                      counted
0x400   METRIC[0..255]            RO    --            metric store word,
                                                      0x400 to 0x7FC
======  ========================  ====  ============  =========================

Note 1: ``HOLDOFF.LOCK_MISSES`` exists in the four lock miss levels, the
metal-only ``acq_misses`` and ``acq_eco_misses`` (release 1.2) and the
all-layer ``acq_misses_all`` and ``acq_eco_misses_all``, whose function is
the same. A window below is one whose sum is not
above its threshold, so a sum equal to the threshold counts as below. A
lock flag that is set falls only at the end of the (``LOCK_MISSES`` + 1)th
consecutive window below since the last seed, and a window above keeps it
set and restarts the count (design specification, section 5.4). A seed
restarts the count and leaves the flags as they are. Both lock detectors
use the field. ``STATUS.LOCK_LOST`` and the hold-off load come with the
fall of the carrier flag only. With
``LOCK_MISSES`` = 0 the flags behave as in release 1.1. In ``acq`` and
``acq_eco``, and in the 90 MHz grade's ``acq_fast`` and ``acq_fast_eco``,
the bits read 0 and writes to them are ignored.
``HOLDOFF[31:20]`` reads 0 in every level. Each byte of HOLDOFF is written
under its own strobe, so ``LOCK_MISSES`` changes only with ``WSTRB[2]``.

The bits of STATUS are listed in the following table. Sticky bits are set by
their event and cleared by writing 1. Live bits ignore writes.

=====  ===============  ======  ==============================================
Bit    Name             Kind    Set by
=====  ===============  ======  ==============================================
0      OVERRUN          sticky  a sample dropped by the tracking loop
1      CAPTURE_ABORT    sticky  a fill that had taken a sample, aborted by the
                                DDC link going down
2      SEARCH_DISCARD   sticky  a search abandoned by the DDC link going down
3      PEAK_DONE        sticky  a peak reported
4      SEEDED           sticky  a seed of the tracking loop
5      LOCK_LOST        sticky  a fall of the carrier lock flag
8      CARRIER_LOCK     live    carrier lock flag
9      TIMING_LOCK      live    timing lock flag
10     SEARCH_BUSY      live    a search is running
11     CLEAR_BUSY       live    the metric store is being cleared
12     SEED_PENDING     live    a seed request waits for a detected peak
=====  ===============  ======  ==============================================

``PEAK_INFO.seeded`` tells whether that peak seeded the loop.

6 Error responses
=================

SLVERR is returned in these cases, and the access has no other effect:

- an address that the register map does not list,
- a write to the metric window,
- a metric window read while ``STATUS.CLEAR_BUSY`` is set,
- a transfer that was accepted before ``core_rst_n`` was asserted (a write
  whose address or data was accepted before it, even if its other half
  comes after the reset) and has not been answered.

7 Requests that meet
====================

The outcome of requests that meet on one register or resource is listed in
the following table.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Write to GRID_*, METRIC_SHIFT or CAPTURES   Takes effect at the next search
during a search                             start (design specification,
                                            section 4.4)
COMMAND.SUM_RESTART during a search         Taken at the next search start
Write and read accepted in the same         The write is applied first, and
``axi_aclk`` cycle, same address            the read returns the new value
Write and read of one register accepted     Applied in the order of
in different ``axi_aclk`` cycles            acceptance. A write is accepted
                                            with the later of its address
                                            and data
STATUS write 1 in the cycle that sets the   The bit stays set
same bit
Metric window read during a pass            Waits for a free cycle of the
                                            metric store. The value is the
                                            word before or after an update
                                            in the same pass (order free)
COMMAND.SEED_REQUEST and a detected peak    Order free: the peak takes the
in the same cycle                           request, or it stays pending for
                                            the next detected peak
Search start while a search runs            Not possible: a full bank waits
                                            (design specification, 3.3)
``axi_aresetn`` during a transfer           The transfer is abandoned with no
                                            response. A write that reached
                                            the register file stays applied
``core_rst_n`` during a transfer            SLVERR, then ready low until the
                                            core is out of reset
Access in the first cycle after a reset     Accepted once ready is high,
                                            within 4 ``axi_aclk`` cycles of
                                            the later release
Write of ``LOCK_MISSES`` while a lock       The count is kept. The new value
flag holds through a fade                   is compared from the next window
                                            end on, so a value at or below
                                            the count makes the flag fall at
                                            the next window below
Write of ``LOCK_MISSES`` near a             Order free: a window that ends
window end                                  between the acceptance of the
                                            write's address and data and the
                                            rise of ``s_axi_bvalid`` is
                                            judged with the old or the new
                                            value. An earlier window takes
                                            the old value, a later one the
                                            new
Seed in the cycle of a window end           Not possible: a seed waits until
                                            no processed sample is in the
                                            tracking loop, and a window ends
                                            while its last sample is in it
                                            (design specification, section
                                            5.4)
``core_rst_n`` during a fade                The flags, the counts and
                                            ``LOCK_MISSES`` are zero. The
                                            first window after the reset
                                            judges with ``LOCK_MISSES`` = 0
                                            unless it is written again
==========================================  ==================================
