..  ===========================================================================
..  specification.rst : Hanko-ACQ design specification
..  ===========================================================================

=====================================
Hanko-ACQ design specification
=====================================

1 Design
========

Hanko-ACQ is the Doppler and timing acquisition and tracking block of one
telemetry receive channel. It captures blocks of 4,096 baseband samples from
the DDC, scores each block over a grid of up to 32 Doppler bins and 4 timing
phases, seeds a carrier and timing tracking loop from the best cell of the
grid, and delivers 6-bit soft symbols with lock flags to the channel decoder.
The input is BPSK or QPSK at 4 samples per symbol and up to 2 Msymbol/s.

The block is one flat hardened level, ``acq``, in sky130hd at 75 MHz. It
holds nine SRAM macros: two capture banks of four 512 x 32 macros and one
256 x 32 metric store. It is placed twice on the chip, once for each
polarization.

Samples enter on the north edge, cross into the core clock domain and are
written into the fill bank. The other bank is replayed into ``LANES`` grid
lanes at one sample a cycle. The lanes' scores go to the metric store, the
peak search picks the best cell, and the tracking loop runs on the live
sample stream and drives the soft-symbol outputs. Software controls the
block through an AXI4-Lite slave. Ports, registers and their timing are
specified in the interface specification (Hanko-ACQ interface
specification).

1.1 Parameters
--------------

The block has one sizing parameter, listed in the following table.

=========  =======  ==========================================================
Parameter  Value    Meaning
=========  =======  ==========================================================
LANES      5        Doppler bins scored a pass; 4 to 6 are allowed
=========  =======  ==========================================================

LANES is the value from 4 to 6 whose synthesized cell count lies nearest
the planned 38,000 cells. The first synthesis of the complete RTL gave the
counts in the following table, so LANES is 5, and a 32-bin search takes 7
passes.

=====  ==========  ============================
LANES  Cells       Passes for 32 bins
=====  ==========  ============================
4      34,204      8
5      38,923      7
6      44,366      6
=====  ==========  ============================

Three lanes are not allowed. A 32-bin search would take 11 passes (45,056
cycles), which misses the 32,768-cycle search time and cannot keep up with a
fill at 8 Msample/s (38,400 cycles).

1.2 RTL freeze
--------------

The RTL is frozen at commit ``d7e6025`` (LANES set to 5), the last commit
that changed ``rtl/``. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, named in its commit message and listed
here. No RTL change has been made since the freeze.

At the freeze the standard-cell area after scan replacement was
512,891.90 um2, with 8,481 flops replaced (floorplan report of the layout
flow, ``reports/floorplan_band.rpt``). The outline derived from it at 46%
utilization, as the floorplan defines utilization, is listed in the
following table. The flow's settings fix the band at this height.

==========================  ==========================
Figure                      Value
==========================  ==========================
Band height                 247.26 um (242.90 um derived, raised to the macro grid)
Core                        3532.34 x 1164.16 um
Die                         3552.58 x 1185.92 um
Die area                    4.213 mm2
Aspect ratio                3.0 : 1
Utilization                 45.7%
==========================  ==========================

2 Numeric formats
=================

All arithmetic is two's complement. A right shift of a signed value (written
``>>>``) rounds toward minus infinity. Phases and frequencies are 32-bit
words in units of 2^-32 cycles and wrap modulo 2^32. ``sat(x, n)`` clamps
``x`` to the signed ``n``-bit range.

The formats are listed in the following table.

==========================  =====================  ===========================
Quantity                    Format                 Range
==========================  =====================  ===========================
Input sample I, Q           signed 8 bits          -128 to 127
Sine and cosine             signed 9 bits          -255 to 255
Derotated sample            signed 9 bits          -255 to 255
Filter output               signed 12 bits         -1,301 to 1,300
Lane power                  unsigned 22 bits       0 to 3,385,202
Phase sum                   unsigned 32 bits       no overflow in 1,024 terms
Metric word                 unsigned 32 bits       saturating
NCO phase, frequency, rate  32 bits                modulo 2^32
Timing phase                unsigned 16 bits       modulo 2^16
Soft symbol                 signed 6 bits          -32 to 31
==========================  =====================  ===========================

2.1 Sine and cosine table
-------------------------

The table is indexed by the top 8 bits of a phase word, ``k = phase[31:24]``.
Each entry is rounded half up:

::

    cos_table[k] = floor(255 * cos(2 * pi * k / 256) + 0.5)
    sin_table[k] = floor(255 * sin(2 * pi * k / 256) + 0.5)

The grid lanes and the tracking loop use the same table.

2.2 Derotator
-------------

A sample ``(i, q)`` is rotated by minus the phase ``theta``, with
``c = cos_table[theta[31:24]]`` and ``s = sin_table[theta[31:24]]``:

::

    di = (i * c + q * s) >>> 8
    dq = (q * c - i * s) >>> 8

2.3 Matched filter
------------------

The matched filter is a root-raised-cosine filter with a roll-off of 0.35 at
4 samples per symbol, spanning 4 symbols in 17 taps. The taps are the
continuous response sampled at ``t = n / 4`` symbols for ``n = -8 .. 8``,
scaled so that the centre tap is 127, and rounded to the nearest integer:

::

    h = [7, -3, -16, -22, -10, 24, 70, 111, 127, 111, 70, 24, -10, -22, -16, -3, 7]

The taps are symmetric, so the filter has a group delay of exactly 8
samples. The sum of their magnitudes is 653. For a derotated input stream
``d``, the filter output at sample ``n`` is

::

    y[n] = (sum over k = 0 .. 16 of h[k] * d[n - k]) >>> 7

applied to I and Q alike. With ``|d| <= 255``, ``y`` lies within -1,301 to
1,300.

3 Capture
=========

3.1 Sample stream and sample counter
------------------------------------

``sample_cdc`` registers ``ddc_i`` and ``ddc_q`` on each ``ddc_clk`` edge at
which ``ddc_valid`` is high, and passes them through an 8-entry FIFO with
Gray-coded pointers into the core domain. The core side pops one sample a
cycle whenever the FIFO is not empty, so a sample reaches the core at the
4th to 6th ``core_clk`` edge after its ``ddc_clk`` edge in the 75 MHz grade
and at the 5th to 7th in the 90 MHz grade, counting the first ``core_clk``
edge after it as the 1st, the last when a synchronizer resolves late. The
FIFO cannot fill, because the core side is faster than the DDC side. Should it fill, the DDC side drops the
sample.

The sample counter ``smp_count`` is a 32-bit count in the core domain of the
samples popped from the FIFO since the core reset. Each popped sample carries
the counter's value, starting at 0. The counter stamps captures, and its low
two bits give the timing phase of the tracking loop.

3.2 Banks and packing
---------------------

Each bank holds one capture of 4,096 samples in 2,048 words. Word ``w`` of a
capture holds samples ``2w`` and ``2w + 1``:

::

    word[7:0]   = I of sample 2w
    word[15:8]  = Q of sample 2w
    word[23:16] = I of sample 2w + 1
    word[31:24] = Q of sample 2w + 1

Word ``w`` is stored in column ``w[10:9]`` at macro address ``w[8:0]``. The
columns of bank A are ``bank_a[0..3]`` and those of bank B
``bank_b[0..3]``. A word is written once its second sample has arrived.

3.3 Fill, swap and skipped captures
-----------------------------------

After the core reset both banks are empty and bank A is the fill bank. While
``CTRL.CAPTURE_EN`` is set and the DDC link is up (section 7), the fill bank
takes every sample. A capture starts only at a sample whose ``smp_count`` is
a multiple of 4, so that the four timing phases of every capture line up with
the sample counter. The stamp of a capture is the ``smp_count`` of its first
sample.

A full fill bank is handed to the search as soon as the search is idle and
``CTRL.SEARCH_EN`` is set. The swap comes two core cycles after the
capture's last sample at the earliest, and a sample that arrives before it
is discarded, so at 40 Msample/s the next capture starts 4 samples late.
The hand-over (swap) makes the full bank the replay bank and the other bank
the fill bank, which starts its next capture at the next sample whose count
is a multiple of 4. When the fill bank is full while the replay bank is
still being searched, the fill bank holds its capture and samples are
discarded until the swap. ``SKIPPED_CAPTURES`` counts each such wait once.

Clearing ``CTRL.CAPTURE_EN`` stops the fill at once and discards the partial
capture. A full bank is kept.

3.4 Clock gating
----------------

Each macro column has its own clock gate in its ``capture_ram`` wrapper. The
gates of a bank are enabled while it fills or replays, and are off while the
bank is idle or holds a full capture that waits for the search. The enables
are registered in ``capture_ctrl``.

4 Grid search
=============

4.1 Passes
----------

A search takes ``P = ceil(SPAN / LANES)`` passes, where ``SPAN`` is the
search's copy of ``GRID_SPAN`` (section 4.4). Pass ``k`` (from 0) scores the
bins ``b = k * LANES + l`` for lanes ``l = 0 .. LANES - 1``. Only bins below
``SPAN`` are scored. A lane whose bin is ``SPAN`` or more has its clock gate
off for that pass and writes nothing.

A pass replays the 4,096 samples of the replay bank in order, one a cycle, in
4,096 cycles. The passes run back to back. A pass-start tag travels with the
first sample, and each lane clears its NCO phase, filter delay line and
accumulators on it, so no pass needs a flush. ``replay_bus`` registers the
sample once for each lane along the strip, so lane ``l`` sees a sample
``l + 1`` cycles after the bus has it.

4.2 Lane function
-----------------

For bin ``b`` the lane frequency is

::

    freq_b = (GRID_START + b * GRID_STEP) mod 2^32

using the search's copies. For sample ``n = 0 .. 4095`` of the pass:

::

    theta[n]  = (n * freq_b) mod 2^32
    (di, dq)  = derotate(x[n], theta[n])                (section 2.2)
    (yi, yq)  = filter(di, dq)[n]                        (section 2.3, d[m] = 0 for m < 0)
    p[n]      = yi * yi + yq * yq
    S[b][f]   = sum of p[n] over n = 0 .. 4095 with n mod 4 = f,  f = 0 .. 3

The sum ``S[b][f]`` is the non-data-aided log-likelihood of timing phase
``f`` at Doppler bin ``b``. Because the filter's group delay is 8 samples, a
large ``S[b][f]`` means symbol centres at samples whose count is ``f``
modulo 4. ``S`` is below 2^32 for every input.

The metric of a cell is ``M[b][f] = S[b][f] >> METRIC_SHIFT``, using the
search's copy of ``METRIC_SHIFT``.

4.3 Metric store
----------------

The metric store holds the grid of the current capture and the running sum
across captures, as listed in the following table.

=============  ============================  =================================
Words          Contents                      Written
=============  ============================  =================================
0 to 127       grid, ``4 * b + f``           ``M[b][f]``, for each scored bin
128 to 255     running sum, ``128 + 4b+f``   ``R[b][f]``, for each scored bin
=============  ============================  =================================

For each scored cell, the running sum is updated as

::

    R[b][f] = M[b][f]                            for the first capture of a sum
    R[b][f] = min(R[b][f] + M[b][f], 2^32 - 1)   otherwise

Words of bins at or above ``SPAN`` are not written, so they keep older
values. The lanes send their sums to ``search_ctrl`` through a result chain
that shifts while the next pass runs. The store makes 12 accesses for each
lane and pass (a grid write, and a read and write of the running sum, for
each of four phases).

After every release of the core reset, ``search_ctrl`` writes zero to all
256 words, one a cycle. No search starts, and metric window reads answer
SLVERR, until the clear is done (``STATUS.CLEAR_BUSY`` low).

4.4 Search start and settings copies
------------------------------------

A search starts when a full bank is ready, ``CTRL.SEARCH_EN`` is set and the
clear is done. At its start ``search_ctrl`` copies ``GRID_START``,
``GRID_STEP``, ``GRID_SPAN``, ``METRIC_SHIFT`` and ``CAPTURES``, and takes a
pending sum restart request. The search uses only these copies, the seed
included, so a register write during a search takes effect at the next
search. ``GRID_SPAN`` is used as ``SPAN = min(max(GRID_SPAN, 1), 32)`` and
``CAPTURES`` as ``max(CAPTURES, 1)``. Clearing ``CTRL.SEARCH_EN`` stops no
running search.

A new running sum starts (its first capture overwrites, section 4.3) at a
search whose start finds any of these conditions:

- it is the first search after the core reset,
- the previous sum was completed and its peak taken (section 4.5),
- ``COMMAND.SUM_RESTART`` was written with 1 since the previous search start,
- the copy of ``GRID_START``, ``GRID_STEP``, ``SPAN`` or ``METRIC_SHIFT``
  differs from the previous search's copy,
- the DDC link went down since the previous search start (section 7.3).

4.5 Peak search and detection
-----------------------------

Each completed search adds one capture to the running sum. When the sum holds
at least ``CAPTURES`` captures (the search's copy), the peak search takes the
largest ``R[b][f]`` over ``b < SPAN`` and ``f = 0 .. 3``. A tie goes to the
lowest word address. The sum is then complete, and the next search starts a
new one.

The peak is reported in ``PEAK_VALUE``, ``PEAK_INFO``, ``PEAK_FREQ`` and
``PEAK_STAMP``, and sets ``STATUS.PEAK_DONE``. ``PEAK_FREQ`` is
``freq_b`` of the winning bin, and ``PEAK_STAMP`` is the stamp of the
capture that completed the sum. The peak is detected when
``R > DETECT_THRESHOLD`` (unsigned). Every peak is reported, detected or
not.

4.6 Search time
---------------

A search of ``SPAN`` bins takes at most ``4096 * P + 256`` cycles, counted
from the first replay read of pass 0 to the cycle in which the peak is
reported (or, for a search that does not complete a sum, in which its last
running-sum word is written). The 256 cycles cover the lane pipeline, the
last result chain, the last metric updates and the peak search. A 32-bin
search with 5 lanes therefore takes at most 28,928 cycles. ``SEARCH_CYCLES``
and ``SEARCH_PASSES`` report the last completed search.

5 Tracking loop
===============

5.1 Overview
------------

The tracking loop runs on the live sample stream from ``sample_cdc`` while
``CTRL.TRACK_EN`` is set. It holds a derotator whose NCO is driven by a
second-order phase and frequency loop with a Doppler-rate integrator, a
matched filter, a timing loop with a linear interpolator and a Gardner
detector, two lock detectors and the soft-symbol quantizer. Every processed
sample runs through the whole loop before the next is taken, so the loop is
defined sample by sample as below.

A sample that arrives fewer than 8 core cycles after the previous processed
sample is dropped by the loop and sets ``STATUS.OVERRUN``. At 8 Msample/s
samples arrive 9.375 cycles apart on average. A dropped sample still
advances ``smp_count`` and still goes to the capture. While
``CTRL.TRACK_EN`` is clear the loop holds its state and takes no sample.

5.2 Loop state
--------------

The state is listed in the following table. All of it is zero after the core
reset.

============  =========  =====================================================
State         Width      Meaning
============  =========  =====================================================
theta         32         carrier NCO phase
omega         32         carrier NCO frequency, per sample
alpha         32         Doppler rate, per sample squared
tau           16         timing phase: ``tau[15:14]`` sample of the symbol,
                         ``tau[13:0]`` fraction of a sample
y1, y2, y3    2 x 12     filter outputs of the three previous samples
strobe_prev   1          the previous processed sample was a strobe
since         2          processed samples since the last strobe, held at 3
z_prev        2 x 12     previous on-time value
hold          16         seeding hold-off, in symbols
win_c, win_t  8 each     lock window counters
acc_c, acc_t  32 each    lock accumulators
miss_c,       4 each     windows below the threshold held by the lock flag
miss_t                   (the lock miss levels ``acq_misses``,
                         ``acq_eco_misses``, ``acq_misses_all`` and
                         ``acq_eco_misses_all``)
============  =========  =====================================================

5.3 Processing of one sample
----------------------------

A processed sample ``x`` with counter value ``n`` runs through these steps
in order. ``shl(e, K)`` is 0 for ``K = 0`` and otherwise
``(sign-extended e) << (K - 1)`` modulo 2^32. ``sgn(v)`` is +1 for
``v >= 0`` and -1 otherwise.

1. **Derotate and filter.** ``d = derotate(x, theta)`` and ``y`` is the
   filter output for ``d`` (section 2.3), the delay line holding the
   derotated samples that the loop processed before.

2. **Interpolate and detect timing**, if ``strobe_prev`` is set. With
   ``mu = tau[13:0]``:

   ::

       z  = y1 + (((y  - y1) * mu) >>> 14)     on-time value, per rail
       m  = y3 + (((y2 - y3) * mu) >>> 14)     mid-point value, per rail
       et = mi * (z_prev_i - zi) + mq * (z_prev_q - zq)
       tau = (tau + sat(et >>> TIMING_KT, 13)) mod 2^16     (tau unchanged for TIMING_KT = 0)
       z_prev = z

   The soft symbol ``sym = sat(z >>> SOFT_SHIFT, 6)`` (per rail) is sent
   with ``sym_valid``. The timing lock detector adds
   ``(|zi| + |zq|) - (|mi| + |mq|)`` to ``acc_t``.

3. **Strobe decision.** The sample is a strobe when ``n mod 4 = tau[15:14]``
   and ``since >= 2``. A strobe sets ``since`` to 0, and any other sample
   increments it (held at 3).

4. **Carrier detector**, at a strobe, on ``y``:

   ::

       BPSK: ec = sgn(yi) * yq
       QPSK: ec = sgn(yi) * yq - sgn(yq) * yi

   The carrier lock detector adds ``|yi| - |yq|`` (BPSK) or
   ``2 * min(|yi|, |yq|) - max(|yi|, |yq|)`` (QPSK) to ``acc_c``.

5. **NCO update.** With ``ec = 0`` on samples that are not strobes:

   ::

       alpha = alpha + shl(ec, CARRIER_KR)
       omega = omega + alpha + shl(ec, CARRIER_KI)
       theta = theta + omega + shl(ec, CARRIER_KP)

   each using the values just computed. The next processed sample is
   derotated with the new ``theta``.

6. **Shift the filter history**: ``y3 = y2``, ``y2 = y1``, ``y1 = y``, and
   ``strobe_prev`` takes the strobe decision of step 3.

The loop therefore corrects the phase of the sample after a strobe, with the
matched filter's group delay of 8 samples inside the loop. In core cycles,
the carrier update of a strobe reaches the NCO at most 7 cycles after the
strobe sample was taken, so the round trip is the group delay plus at most
7 cycles, within the limit of the group delay plus 10. The NCO update of
step 5 completes in one cycle at 32 bits. The timing detector and the
interpolator are outside the carrier loop.

5.4 Lock detectors and hold-off
-------------------------------

Each lock detector sums 256 symbols. ``win_c`` counts strobes and ``win_t``
counts interpolations. A window ends in the core cycle after its 256th term
is added, and the 256th term is included in it. When a window ends, the
flag is set if the accumulator is above its threshold (signed), and the
accumulator restarts from zero:

::

    above_c = acc_c > CARRIER_LOCK_THRESHOLD
    above_t = acc_t > TIMING_LOCK_THRESHOLD

A flag that is set rides through short fades. A window below is one whose
accumulator is not above its threshold, so a sum equal to the threshold
counts as below. The flag falls only at the end of the (``LOCK_MISSES`` +
1)th consecutive window below since the last seed, and each window below
that it holds through is counted in ``miss_c`` or ``miss_t``. At each window
end, with ``lock`` the flag and ``miss`` its count:

::

    if above:                          lock = 1, miss = 0
    elif lock and miss < LOCK_MISSES:  lock = 1, miss = miss + 1
    else:                              lock = 0, miss = 0

A flag that is clear therefore rises at the first window above, and a
window above restarts the count. With ``LOCK_MISSES`` = 0 the flag follows
each window alone, as in release 1.1. The rule is the same for both
detectors, which share ``LOCK_MISSES`` (``HOLDOFF[19:16]``). The count
is compared with the value of ``LOCK_MISSES`` at each window end, so a
write during a fade applies from the next window end on, and a value at or
below the count makes the flag fall at the next window below. The compare
and the count's increment are registered, because a count changes only at
a window end or a seed and is next judged at least 256 terms later. A
window that ends in the core cycle in which a write is applied, or in the
cycle after, is therefore judged with the old value. A seed clears the
counts, as it clears the windows, and leaves the flags as they are
(section 5.5), so a flag that holds through a fade waits for
``LOCK_MISSES`` + 1 further windows below after a seed. A seed never comes
in the cycle of a window end, because a seed waits until no processed
sample is in the loop, and a window ends while its last sample is still in
it, so the order of the two is free. The core reset clears the flags, the
counts and
``LOCK_MISSES``. The counts and ``LOCK_MISSES`` exist in the four lock
miss levels: the metal-only ``acq_misses`` and ``acq_eco_misses`` (section
13) and the all-layer ``acq_misses_all`` and ``acq_eco_misses_all``, whose
function is the same (section 13.4). In ``acq`` and ``acq_eco``, and in
the 90 MHz grade's ``acq_fast`` and ``acq_fast_eco``, the flag follows each
window alone and ``HOLDOFF[19:16]`` reads 0.

A fall of ``carrier_lock`` sets
``STATUS.LOCK_LOST`` and loads ``hold`` with ``HOLDOFF``. A window below
that the flag holds through does neither, so both come with the delayed
fall, and the flag that stays set keeps automatic seeding off during the
fade (section 5.5). ``hold`` counts
down by one at each strobe and stops at zero. When a fall and a strobe come
together, the reload wins. The accumulators wrap at 32 bits, which no window
of 256 terms reaches.

5.5 Seeding
-----------

A reported peak (section 4.5) seeds the loop when ``CTRL.TRACK_EN`` is set,
the peak is detected, and either the seed request is pending
(``COMMAND.SEED_REQUEST``) or ``carrier_lock`` is low and ``hold`` is zero.
The seed takes effect between two processed samples:

::

    omega = PEAK_FREQ,  alpha = 0,  tau = f << 14   (f: the winning phase)
    since = 3, strobe_prev = 0, z_prev = 0
    win_c = win_t = 0, acc_c = acc_t = 0, hold = HOLDOFF
    miss_c = miss_t = 0                         (the four lock miss levels)

``theta``, the filter delay line, ``y1`` to ``y3`` and the lock flags keep
their values. A seed clears the seed request and sets ``STATUS.SEEDED``. The
seed condition is tested when the seed would be applied. A peak that is not
detected, or that fails the condition, is dropped and does not wait for a
later chance. After the core reset the filter delay line and ``since`` are
zero, so the earliest strobe is the third processed sample. The hold-off keeps
automatic seeding away while a seeded loop pulls in, so that a loop which
needs several captures to lock is not reseeded at every peak.

6 Control port
==============

The AXI4-Lite slave runs on ``axi_aclk``, which is ``core_clk`` divided by 2
and timed synchronously to it. The register file lives in the core domain
and is reset by ``core_rst_n``. The register map and the transfer rules are
given in the interface specification.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed in the following table. Clock names in the SDC equal
the port names.

==========  ======================  ==========================================
Clock       Frequency               Relation
==========  ======================  ==========================================
core_clk    75 MHz (13.333 ns)      master
axi_aclk    37.5 MHz (26.667 ns)    ``core_clk`` divided by 2, rising with a
                                    rising ``core_clk`` edge, within 0.3 ns
ddc_clk     40 MHz (25.0 ns)        asynchronous to both
==========  ======================  ==========================================

7.2 Resets
----------

Each domain has its own active-low reset pin. ``reset_sync`` samples the pin
in two flops of its own domain, so the internal reset both asserts and
releases on a clock edge of that domain, two edges after the pin. Each pin
must be held low for at least 4 cycles of its clock, with the clock running.
Because every internal reset changes state on its own clock edge, the
crossings between ``core_clk`` and ``axi_aclk`` stay timed through a reset,
and no flop of a running domain samples a register that is clearing at an
arbitrary time.

The effect of each reset alone is listed in the following table.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
core_rst_n     Clears the register file, capture, search, metric-store
               sequencing and tracking loop. ``sym_valid`` is low. The AXI
               port holds its ready signals low, and a transfer accepted
               before the assertion completes with SLVERR. The sample FIFO is
               emptied. On release the metric store is cleared (section 4.3).
axi_aresetn    Clears the AXI channel logic only. Settings, search and
               tracking run on. A transfer in progress is abandoned with no
               response. The ready signals are low while in reset.
ddc_rst_n      Clears the DDC side of ``sample_cdc``. The core sees the DDC
               link go down (section 7.3). No sample is taken while in reset.
=============  ===============================================================

7.3 Sample FIFO across resets
-----------------------------

Each side of the FIFO holds an "up" flag, which is low while that side is in
reset, and the other side sees it through ``sync_2ff``. The FIFO moves
samples only while both sides are up, and each side clears its pointer while
the other side is down. A side that leaves reset stays down until it has
seen the other side's acknowledgement, so a short reset cannot be missed.
The DDC side freezes its write pointer for two ``ddc_clk`` cycles after its
up flag falls before it clears the pointer, so the core sees the link go
down before any pointer bit changes and never pops a stale entry.

The link-up time follows from the counts of the two sides. The DDC side
raises its flag at the first ``ddc_clk`` edge after its internal reset
releases, but not before the ninth edge after that reset asserted, because
all eight entries of the flag's history must be low. The core acknowledges a
DDC reset at the seventh ``core_clk`` edge after the DDC flag falls, which
the DDC side sees by the seventh ``ddc_clk`` edge after its reset asserted,
so the acknowledgement does not set the time. The core side raises its flag
at the 16th ``core_clk`` edge after its internal reset releases, when its
count of 15 has ended. The DDC side acknowledges a core reset at its fifth
edge after the core flag falls, which the core sees at least four cycles
before the count ends for any reset of 4 cycles or more (section 7.2). The
DDC side sees the core flag at the second ``ddc_clk`` edge after it rises,
or the third where ``sync_2ff`` resolves late, and the sample offered at
that edge is the first written.

Counted from the pins, the DDC side is up from the 11th ``ddc_clk`` edge
after ``ddc_rst_n`` falls and the 3rd after it rises. The core side is seen
up from the 2nd ``ddc_clk`` edge after the 18th ``core_clk`` edge after
``core_rst_n`` rises. When both sides were reset, the later of the two
applies. The DDC side acknowledges a core reset while it is itself in reset,
because its pointer-clear logic has no reset, and the core's acknowledgement
of a DDC reset comes 11 cycles before its own flag rises. A DDC reset that
asserts while the core counts drops the DDC side's acknowledgement for three
``ddc_clk`` edges. This can delay the core side, but not past the DDC side's
own time. These edges give the sample-input rule (Hanko-ACQ interface
specification, section 2). After a core reset the first sample is taken 0.25
to 0.32 us after the pin rises, so 10 to 12 samples offered at 40 Msample/s
after the rise are lost. The 90 MHz grade's figures are given in section 15.2.

``ddc_link_up`` is the core side's view. Its fall, with the core up, has
these effects:

- the fill in progress (from its first sample on) is aborted, and the fill
  restarts at word 0 with the next aligned sample once the link is up
  (``STATUS.CAPTURE_ABORT``),
- a running search is abandoned, writes no more metric words, reports no
  peak and its capture is not searched again (``STATUS.SEARCH_DISCARD``).
  ``SEARCH_BUSY`` stays high until the pass in progress ends, at most
  4,096 + 256 cycles after the drop,
- the next search starts a new running sum, so captures taken across the gap
  are never summed with earlier ones.

A full bank waiting for the search was captured before the gap and is kept.

7.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and every clock pin runs at 25 MHz (40 ns).

Full scan uses mux-D scan flops in eight chains of one clock domain each:
six of ``core_clk``, one of ``axi_aclk`` and one of ``ddc_clk``. No chain
mixes domains, so no lockup latch is needed. ``scan_out[k]`` is the AND of
``test_mode`` and the last flop of chain ``k``, so it is constant in
functional mode. ``test_mode`` bypasses every reset synchronizer to its pin
and holds the chip selects of all macros off. ``scan_en`` drives the test
enable of every clock gate.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` in ``clock_gate``) stop idle lanes
(no search, or a bin at or above ``SPAN``) and the idle capture bank. Each
gate sits on the clock trunk at its own lane or macro column, and only
registered enables come from ``search_ctrl`` and ``capture_ctrl``.

8 Units
=======

The RTL units are listed in the following table, one module per file.

=============  ===============================================================
Unit           Function
=============  ===============================================================
acq            Top level, wiring only
sample_cdc     Input registers, 8-entry Gray-pointer FIFO, sample counter
capture_ctrl   Packing, fill and replay banks, swap, bank clock-gate enables
capture_ram    One 512 x 32 macro, its read register and its column's gate
replay_bus     Replay addresses, word to sample, one register stage a lane
grid_lane      Clock gate, NCO, derotator, matched filter, power, phase sums
search_ctrl    Settings copies, passes, lane frequencies and enables, result
               chain, metric clear and update, peak search
metric_ram     The 256 x 32 macro and its read register
track_loop     Tracking loop of section 5
axi_regs       AXI4-Lite channels, register file, status, metric window
sincos_table   Sine and cosine table of section 2.1
derotator      Complex rotation of section 2.2
rrc_filter     Matched filter of section 2.3
reset_sync     Reset synchronizer with test bypass
sync_2ff       Two-flop synchronizer
clock_gate     Wrapper of ``sky130_fd_sc_hd__sdlclkp``
=============  ===============================================================

9 Memories
==========

The nine macros are listed in the following table. A capture bank is never
written and read in the same cycle, and the metric store makes at most
``12 * LANES`` accesses a pass plus its clear and the window reads, so every
macro uses port 0 alone. Port 1 is disabled (``csb1`` high, ``addr1``
low). Its clock pin takes port 0's clock, because a tied clock pin is
reported as an unclocked register by static timing.

=============  =====================================  =======================
Instances      Macro                                  Use
=============  =====================================  =======================
bank_a[0..3]   sky130_sram_2kbyte_1rw1r_32x512_8      capture bank A
bank_b[0..3]   sky130_sram_2kbyte_1rw1r_32x512_8      capture bank B
metric         sky130_sram_1kbyte_1rw1r_32x256_8      grid and running sum
=============  =====================================  =======================

The macros give read data after the falling edge of their clock. Every read
is captured by a register beside the macro's output pins on the next rising
edge, and nothing else loads those pins. The kit ships typical Liberty only.
For the slow and fast corners the flow uses copies of the typical view whose
delays and constraints are scaled by the standard cells' delay ratio between
typical and that corner, in the pessimistic direction for each check. Every
macro timing figure is therefore an estimate. The views limit the slew at
the address and mask pins to 0.04 ns, which is also the end of their
tables' slew axis. No cell of the kit meets that limit at the slow corner,
even beside the pin, so the port-0 address pins are held to the design's
0.75 ns instead, and the macro setup and hold at the routed slews are read beyond
the tables. The figures are given in the integration notes (Hanko-ACQ
integration notes, section 10). For IR drop each active macro is taken as
10 mW.

10 Floorplan
============

The block is a rectangle of 3552.58 x 1185.92 um (section 1.2) between the
DDC in the north and the channel decoder in the south. The capture banks
stand in two rows of four macros, ``bank_a`` along the north edge and
``bank_b`` mirrored along the south edge, each column 60 um apart and each
macro's top edge 1.2 um above a multiple of 6.9 um. The metric macro stands at the east end
of the north row. The logic fills the 247.26 um band between the rows and
the south-east corner beside ``bank_b[3]``. The cells of each unit are held
to a region while they are placed, as listed in the following table.

=========  =======================  ==========================================
Region     x (um)                   Units
=========  =======================  ==========================================
west       10 to 260                AXI channel, AXI reset synchronizer
lane_0..4  260 to 3002, 5 slots     grid lanes in order, their replay stages
                                    and frequency words (``lane_freq``,
                                    ``lane_en``), bank read registers and
                                    each bank's address and enable
                                    registers, the core reset synchronizer
                                    in lane_2
east       3002 to 3542             register file, search and capture
                                    control, sample FIFO, DDC reset
                                    synchronizer
corner     2982 to 3542, y < 450    tracking loop and soft-symbol outputs
=========  =======================  ==========================================

A register of search or capture control that serves one lane or one bank
stands with that lane or bank, so that one shared word crosses the band
instead of a copy for each destination. The replay bus's select tree, which
takes one sample from the eight read words, is not held to lane_0 with its
first stage, and its cells join the region that most of their narrow nets
lead to. Logic that several units share joins its neighbours' region in
the same way, and wide nets such as select lines count only where a cell
has no other neighbour.

The pins are placed by edge, as listed in the following table, in the order
of ``flow/pin_order_base.txt``. Pins are on met3 on the east and west edges
and on met2 on the north and south edges.

=====  ===========================================  ==========================
Edge   Pins                                         Place
=====  ===========================================  ==========================
north  ``ddc_i``, ``ddc_q``, ``ddc_valid``          gap between ``bank_a[3]``
                                                    and the metric macro
south  ``sym_*``                                    last 200 um at the east end
west   AXI, clocks, resets, test and scan ports     along the band
=====  ===========================================  ==========================

Signals are routed on met1 to met4. The grid has met1 rails, met4 straps of
1.6 um at a 27.14 um pitch and met5 straps of 1.6 um at a 27.2 um pitch.
The met5 straps are the supply pins and run out to the east and west edges
of the die, where the chip's straps abut and feed them.

10.1 Spare cells
----------------

The base contains islands of spare cells, so that a late functional change
can be made in the metal layers alone while the cell layers stay as they
are. Each island holds the cells listed in the following table. The flops
are mux-D scan flops of the kinds that the units use, and the gates cover
the increment, compare, set and clear, and read-select logic of a small
change. A flop with an asynchronous set is made from an ``sdfrtp`` with an
inverter at its input and its output.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
``sdfrtp_1``        3      flop with asynchronous clear, as most registers
``sdfxtp_1``        1      flop without reset, as pipeline registers
``sedfxtp_1``       1      flop with data enable, as setting registers
``nand2_1``         2      carry and decode terms
``nor2_1``          2      carry and decode terms
``a21oi_1``         1      set and clear of a status bit (AOI)
``o21ai_1``         1      set and clear of a status bit (OAI)
``mux2_1``          2      read path, hold or load select
``xor2_1``          2      increment and compare
``inv_1``           2      polarity
``buf_2``           2      repeaters
``conb_1``          1      the island's own tie cell
==================  =====  ==============================================

The count is sized from a typical late change in one unit: an 8-bit
counter with a compare and a new status bit with its read path. It takes
nine flops with a clear, about 13 gates for the increment, 7 to 15 for the
compare against a constant or a register field, one or two for the status
bit and one for the read path, so about 35 cells, or two to three islands.
The control units (register file, search and capture control, tracking
loop and lock detectors, AXI channel) stand in the west, east and corner
regions, which get the most islands. A change in a grid lane is repeated in
every lane, so each lane has two islands of its own (10 flops and 28
gates), which hold the counter with a compare against a constant. The lanes
are the most crowded part of global routing. With three islands in each
lane the first global route ended 542 tracks over the same flow without
spares (run L against run L0), and with two it ended 398 tracks under it
(run M). The islands of each region stand at the centres of an
even grid over its box, as listed in the following table. A region of one
row alternates its islands between a quarter and three quarters of its
height, away from the clock trunk on the band's centre line.

=========  =======  ==========================================
Region     Islands  Grid
=========  =======  ==========================================
west       3        3 columns, 1 row
east       8        4 columns, 2 rows
corner     8        4 columns, 2 rows
lane_0..4  2 each   2 columns, 1 row
=========  =======  ==========================================

The spares are added by ``flow/spares.tcl`` after global placement and
before the chains are stitched. Every input is tied by the island's own
tie cell, data and select inputs low and clears high, and every gate
output is left open. The gates, tie cells and tie nets are dont_touch,
so repair leaves them alone. The flops are not, because the tree builder
stops on a dont_touch sink, so repair may give one a stronger drive, which
leaves it a spare of its kind. They take ``core_clk`` at their clock pin and
``scan_en`` at their scan enable, so the tree builder gives them a leaf of
the nearest tap, and they are stitched by location into the six
``core_clk`` chains, which the scan shift check then covers. A new flop of
a change must join an existing clock leaf and chain, and a metal-only
change cannot restitch a chain, so a change uses a spare flop by moving its
``D`` from the tie net to the new logic and leaves its scan connections as
they are.

The spares by kind and region in the routed base of run R, which placed
them, are listed in the following table, written by
``scripts/spare_list.py`` (``make spare-list``) from the final DEF, which
also checks every island's cells, ties, clock leaf and chain. The same
script writes the list of every spare with its master, place and region to
``doc/generated/spares.csv``.

.. include:: generated/spares_by_region.rst

The spares add 580 cells, 7,039 um2 of cell area and 145 flops to the
base, 1.2% of the 49,505 instances of run R (fill and taps excluded). The
utilization of section 1.2 rises from 45.7% without them to 46.3% with
them, both as the floorplan check measures it in run R.

The all-layer levels of section 13.4 add three islands and stronger
buffers, as listed in the following table.

===============  ============================================  ============================
Island           Anchor flop                                   Cells
===============  ============================================  ============================
``carrier_0``    carrier lock flag (``u_carrier_lock.lock``)   base island, buf_4, buf_8
``timing_0``     timing lock flag (``u_timing_lock.lock``)     base island, buf_4, buf_8
``regs_0``       ``u_registers.holdoff_q[0]``                  base island, buf_4, buf_8
east and corner  the island's tie cell                         one buf_4 and one buf_8 each
===============  ============================================  ============================

The spares of those levels by kind and region, written by the same script
(``make misses-all-spare-list-update``) from the final DEF of
``acq_misses_all``, are listed in the following table. The levels use no
spare, so every spare of both is free, and ``acq_eco_misses_all`` has the
same spares in the same places.

.. include:: generated/spares_all_by_region.rst

11 Clock trees
==============

``core_clk`` enters at the west pin and runs on a trunk of ``clkinv_16``
stages, at most 1.2 mm apart, along the band's centre line. The trunk feeds
east to the middle of the core and splits there twice into four taps, so
every tap has the same wire and stage count from the pin, and a fifth tap
branches from the last split into the south-east corner. Leaf trees are
built below each tap and below each clock gate, of clock inverters alone,
because a tree with buffers in some levels took up to 0.5 ns longer than
an inverter tree for the same sinks. A tap whose registers
clock early gets ``clkbuf_2`` delay cells and a ``clkinv_4`` and
``clkinv_16`` pair ahead of its leaf tree,
and each gate takes its clock from the trunk net and the count of
inverters and delay cells whose measured arrival lies nearest the middle
of the free registers' spread. ``axi_aclk`` and ``ddc_clk`` get delay
chains at their pins that bring their registers near the mean arrival of
``core_clk``, which keeps hold repair across the synchronous AXI crossing
small.

The limits of ``core_clk`` hold at every corner. The routed figures of
run R (``make clock-report``, one corner a session with its extracted
wires, SRAM clock pins on scaled typical views and counted in the skew)
are listed in the following table.

======================  ======  ============  ============  ============
Figure                  Limit   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
======================  ======  ============  ============  ============
Insertion delay (ns)    3.5     3.209         1.817         1.234
Skew (ns)               0.6     0.306         0.233         0.182
======================  ======  ============  ============  ============

12 ECO revision
===============

The ECO revision follows a floorplan change of the chip that puts the
channel decoder at the east end of the strip. Its soft-symbol ports and
lock flags move to the lowest 200 um of the east edge, on met3, in the
order of ``eco/pin_order.txt``, and every other pin stays. The sample-input
budget grows to 12.5 ns and the soft-symbol budget to 7.3 ns. The RTL and
the clock tree are frozen, and at most 3% of the instances may be added,
resized or moved.

The revision is made by ``eco/eco.tcl`` on the base's routed database. It
holds every clock cell and net, moves the pins and their port buffers,
routes their nets again, repairs on extracted wires and checks antennas
as sign-off does. A buffer that drives a moved port buffer from 400 um or
more away takes a ``buf_6``, because the longer wire broke the slew limit
on run K. The changes and figures of the revision on run R, as the
sign-off's frozen check counts them, are listed in the following table.

==============================  ================================
Figure                          ECO revision
==============================  ================================
Instances moved                 21, the 15 port buffers among
                                them
Drivers resized                 12
Instances added, removed        31 buffers on the rerouted nets,
                                none removed
Share of 49,602 instances       0.13% (64 changes)
core_clk insertion, skew        equal to the base at every corner
Soft-symbol output slack        +3.719 ns at 7.3 ns (flow's
                                extraction, slow corner)
==============================  ================================

13 Lock miss change
===================

Release 1.2 lets the lock flags ride through short fades, as section 5.4
describes, with the new field ``HOLDOFF.LOCK_MISSES``. The change is made
after the masks of the cell layers are fixed, so it is made in the metal
layers alone, with the spare cells of section 10.1, on both revisions. The
levels are listed in the following table.

======================  ==================================  ======================
Level                   Start database                      Pins and budgets
======================  ==================================  ======================
``acq_misses``          release 1.1 base (run R)            as ``acq``
``acq_eco_misses``      release 1.1 ECO revision (run R)    as ``acq_eco``
``acq_misses_all``      release 1.1 base (run R)            as ``acq``
``acq_eco_misses_all``  release 1.1 ECO revision (run R)    as ``acq_eco``
======================  ==================================  ======================

The first two levels change the metal layers alone (sections 13.1 to
13.3). The last two make the same change with new cells in every layer
(section 13.4), for a chip whose base layers are not yet fixed.

The frozen RTL, the flow scripts and ``eco/eco.tcl`` are not changed, so
make still builds both release 1.1 databases. The RTL, model and testbench
of the change are patches in ``eco/`` that make applies to a copy of the
sources. That copy is synthesized only to give the reference netlist for
the equivalence check and the cones from which the mapping below is
derived.

13.1 Mapping to spare cells
---------------------------

No cell is added, removed, moved or resized, and the fill stays. A spare's
inputs move from its island's tie net to the new logic, a spare flop takes
the new D and the core reset at ``RESET_B``, and it keeps its clock leaf
and its scan connections. Every other cell keeps its place, so only li1
and the contacts, vias and metal above it can change.

The patched RTL registers the compare ``miss < LOCK_MISSES`` and the
count's increment, and orders the window end ahead of the seed (section
5.4). Its synthesis gives the registers and cones that the mapping
follows, and sign-off's equivalence check compares the mapped netlist with
that synthesis. The functions and the spares that serve them are listed in
the following table. ``J`` is the window end (the detector's ``judge``
register), ``L`` the flag, ``D`` the flag register's present D input,
which equals above at a window end, and ``M`` is ``LOCK_MISSES``.

=================================  ================================  =====
Function                           Spares                            Count
=================================  ================================  =====
``LOCK_MISSES[3:0]`` register      sdfrtp_1                          4
Write enable (HOLDOFF, WSTRB[2])   inv_1, nor2_1                     2
Write data select                  mux2_1                            4
Read of ``HOLDOFF[19:16]``         mux2_1 a bit, inv_1 and nor2_1    6
                                   for the select
``M`` to the detectors             buf_2                             4
Count ``miss``, per detector       sdfrtp_1                          4
``miss < M``, registered           xor2_1 x3, mux2_1 x4, sdfrtp_1    8
``miss + 1``, registered           inv_1 x3, xor2_1 x3, nand2_1,     12
                                   nor2_1, sdfrtp_1 x4
``G`` = ``J`` and ``L`` and        nand2_1, inv_1, nor2_1            3
``miss < M``
Count's next value                 nand2_1 x4, a21oi_1 x4,           14
                                   o21ai_1 x4, nor2_1, buf_2
                                   (seed)
Flag D, ``G or D``                 inv_1 x2, nand2_1, buf_2 (``D``)  4
Carrier fall, which sets           mux2_1                            1
``STATUS.LOCK_LOST`` and loads
the hold-off: the fall of release
1.1 and not ``miss < M``
Repeaters on the wide selects      buf_2                             6
=================================  ================================  =====

A count bit's next value is ``not ((q or D) and k)``, with ``q = not (G
and (miss + 1))`` and ``k = not (miss and not J and not seed)``, so that
``D`` passes one gate before the count's flop. Per detector the rows from
``miss`` to flag D are taken twice, so the
change takes 117 spares: 22 sdfrtp_1, 17 mux2_1, 14 each of nand2_1,
inv_1 and buf_2, 12 xor2_1 and 8 each of nor2_1, a21oi_1 and o21ai_1. The
stage ``eco/misses/change.tcl`` places them by the table of
``eco/misses/map.tcl``. The detectors draw on the corner region and the
islands ``east_2`` and ``east_3``, and the register on the rest of the east
region. The gates after the 32-bit compare (flag D, the count's last gate
and its flop) take the islands nearest each detector, and every other gate
the spare nearest the mean place of the cells it connects to. Island
``east_1`` is left out, because every route into it left router markers
under the register file's wiring, and one buf_2 whose pin the held wires
shut in is left out too. The spares taken, by island, are in the stage's
report ``spares_used.rpt`` and in the run record of release 1.2.

13.2 Routing
------------

Only the nets whose pins changed get new wiring: the new nets, the nets
that gained or lost a pin, and the tie nets of the islands used, 172 nets
in each revision. Every other net keeps its wires, the clock nets in full,
and met5 and via4 are not changed. The stage routes the changed nets in
the database of release 1.1, after a global route of them alone, with
every other net's wiring turned into fixed special wiring, so that the
router neither moves nor rips it up. It then puts the new wiring of the
changed nets into the release 1.1 DEF, whose every other line stays as it
was, and reads that DEF back as the new database. A new wire cannot get a
diode, so the router mends antenna violations by metal bridges alone.

13.3 Results
------------

The figures of both revisions are given in the run record of release 1.2.
The change meets every target of sign-off but the slew limit. Each net
between two islands is driven by a drive-1 spare or by a drive-1 cell of
release 1.1, and the islands stand 100 um or more apart and 80 um or more
from the detectors, so these nets reach 0.8 to 1.6 ns of slew at the slow
corner against 0.75 ns. Each island holds two buf_2, too few to repeat
every such net. The item stays open for both levels.

13.4 All-layer change
---------------------

The levels ``acq_misses_all`` and ``acq_eco_misses_all`` make the lock miss
change with new cells in free sites, on the same two release 1.1
databases. Their function, patched RTL, model and testbench are those of
the metal-only levels, and so is the reference netlist of the equivalence
check. The stage ``eco/misses_all/change.tcl`` builds both.

The new logic is the gate list of section 13.1 (``eco/misses/map.tcl``)
without its repeaters, each gate a new cell of its kind named ``misses_``
and its function, 111 cells in all. The list was derived from the patched
RTL's synthesis and changes only the seven release 1.1 nets that it
splits, so the compare, flag and read logic of release 1.1 and its timing
stay as they are. Copying the synthesis's own cones in full would have
replaced the 32-bit compares and the read multiplexer of both detectors
and the register file as well. Constant inputs take one new ``conb_1`` for
each detector.

Each new gate starts at the mean place of the cells that it connects to,
found in six rounds, and the detailed placer then makes it legal while
every release 1.1 cell is locked. The fill of release 1.1 is taken out
first. Afterwards each fill cell that no new cell covers goes back under
its own name, master and place, and the gaps beside the new cells get new
fill (prefix ``misses_fill_``). The wiring of release 1.1 is held, so a new
cell must not stand where held li1 or met1 wiring, or a via on either,
covers every point of one of its pins, since the router would then find no
way onto that pin. It must not stand within the layer's spacing of a held
clock wire either, since clock nets keep their wiring. A new cell in such a
place moves to the nearest place that is free and open, within 20 rows and
60 um. Other held nets whose li1 or met1 wiring then lies within 0.17 um of
a new cell's pin or obstruction on the same layer give way: their wires
are removed and they are routed again with the changed nets. The nets with
wiring in one area west of the register file (x from 3,228 to 3,236 um, y
from 505 to 510 um) give way as well, clock nets excepted, because every
route round there left a net of the ``LOCK_MISSES`` register shorted to its
repair buffer's output on met1.

New flops take ``core_clk`` from the free leaf (a ``clknet_leaf_*`` net
below a trunk tap, not below a clock gate) with the nearest sink, at most
eight new flops on one leaf, and no clock cell is added. The flops nearest
a leaf choose first. Each new flop joins a ``core_clk`` chain ahead of the
nearest chain flop on its own leaf, or on any leaf where its leaf holds
none. It takes that flop's scan input and scan enable, and its ``Q`` drives
that flop's scan input. The stage writes the new chain report, which the
scan flush reads. Resets come from the net of the core reset's buffer tree
nearest each flop, as in section 13.1.

The changed nets are repaired for slew, capacitance and fanout with every
other net, every clock net, every release 1.1 flop and every cell that
drives none of them held, so that only new cells and the drivers of
changed nets can change. The margins are 35% of the slew limit and 20% of
the capacitance limit, above the flow's 20% and 10%, because the routes of
the changed nets must detour round the held wiring. Before the repair the
stage reports the slew and capacitance of every changed net that a release
1.1 cell drives, and each release 1.1 cell that is resized or moved is
listed in ``cells_changed.rpt`` with those lines. The changed nets, those
that give way and the tie nets that gained a pin are then routed as in
section 13.2, with every other net held, in up to three rounds with
seeds 0, 1 and 2 until no marker is left. Clock nets keep their wiring,
apart from the leaves that gained a flop. met5 and via4 are not used.
Antenna violations on the new wires are mended by metal bridges, and the
antenna check of the make include must find none. No diode was needed, so
the stage inserts none.

Section 10.1's islands stood too far from the logic of this change and
held too few and too weak buffers, so these levels also add spares in
free sites, placed by the same stage without moving a cell: an island of
the base's kind with one ``buf_4`` and one ``buf_8`` beside each lock
detector and beside the register file, each cell within 50 um of its
anchor flop (Manhattan distance between cell centres), and one ``buf_4``
and one ``buf_8`` beside the tie cell of every east and corner island.
The spare flops of the new islands take a clock leaf and a chain place as
the new flops do. The islands and the spares by kind and region of these
levels are listed in section 10.1.

The sign-off configurations hold the clock tree (the new flops excepted),
the pins, their order, the outline, met5 and via4. Their goals bound the
cells added at the stage's count, and the release 1.1 cells removed,
moved and resized at zero, since no net of the change called for a new
size. The figures of both levels are given in the run record of release
1.3.

14 Integration
==============

The rules for placing the block on the chip are given in the integration
notes (Hanko-ACQ integration notes): orientation, keep-out, supply straps
and IR budget, clocks and resets at the pins, port budgets, edge pin
orders, test and the hand-off views of both revisions.

15 90 MHz grade
===============

The block is also offered in a faster grade, ``acq_fast``, for a chip whose
core clock runs at 90 MHz. The grade has the function of release 1.1 (the
frozen RTL, without the lock miss change of section 13), the outline of
section 1.2, and the macros, regions, edges and pin sides of section 10.
``axi_aclk`` stays ``core_clk`` divided by 2, ``ddc_clk`` stays at 40 MHz
and asynchronous, and scan shift stays at 25 MHz. Its ECO revision,
``acq_fast_eco``, moves the soft symbols and lock flags to the east edge as
section 12 does. The grade is constrained by ``constraints/func_fast.sdc``,
``constraints/func_fast_eco.sdc`` and, in shift mode, the 75 MHz grade's
``constraints/shift.sdc``, and
signed off by ``signoff/acq_fast.toml`` and ``signoff/acq_fast_eco.toml``.

15.1 Clocks and search time
---------------------------

The periods of both grades are listed in the following table. The SDC
derives ``axi_aclk`` from ``core_clk`` by a division by 2, so static timing
takes its period as twice the core period, 26.666 ns in the 75 MHz grade
rather than the 26.667 ns of section 7.1.

==========  ============  ============  ==========
Clock       75 MHz (ns)   90 MHz (ns)   Shift (ns)
==========  ============  ============  ==========
core_clk    13.333        11.111        40.0
axi_aclk    26.666        22.222        40.0
ddc_clk     25.0          25.0          40.0
==========  ============  ============  ==========

The RTL is the same, so every count in cycles stands. A 32-bin search takes
7 passes of 4,096 cycles and 152 cycles of overhead in the bench's workload
run, 28,824 cycles in all, which is 320 us at 11.111 ns against 384 us at
75 MHz. The bound of section 4.6, 28,928 cycles, gives 321 us. A fill at
8 Msample/s takes 512 us, or 46,080 cycles at 90 MHz, so the search keeps
ahead of the fill with more room than at 75 MHz (38,400 cycles). At
8 Msample/s the tracking loop sees a sample every 11.25 cycles on average,
against 9.375, and the 8-cycle spacing of section 5.1 is met with more room
as well. Each active macro is taken as 12 mW for IR drop, the 10 mW of
section 9 scaled with the access rate.

15.2 Reads, crossings and resets
--------------------------------

The macros give read data after the falling edge of their clock, and the
read register captures it at the next rising edge (section 9). A read
therefore has half a period, 5.556 ns at 90 MHz against 6.667 ns, which is
1.111 ns less. The scaled slow views give the 512-word macro a minimum
period of 3.55 ns and a minimum pulse width of 1.77 ns, both estimates,
well inside 11.111 ns and 5.556 ns.

The crossings between ``ddc_clk`` and ``core_clk`` are bounded by one
period of the faster clock, so that the bits of a Gray pointer reach their
synchronizers within one period of either clock. ``core_clk`` is still the
faster clock, and the grade's functional constraints set the bound to its
period, 11.111 ns. In shift mode every clock runs at 40 ns in both grades,
so both take the same shift constraints and the same bound, 13.333 ns, a
third of a shift cycle.

The reset pins are bounded by a 10.0 ns ``set_max_delay`` in
``constraints/common.sdc``. The bound stands at 90 MHz, because no
``core_clk`` period enters it. In functional mode it covers only the path
from each pin to the first flop of its ``reset_sync``, which samples an
asynchronous input and resolves it in its own domain. In shift mode
``test_mode`` passes the pins straight to every register's clear, and the
bound keeps that tree within a quarter of the 40 ns shift period, which the
grade keeps. The internal resets leave their synchronizers on a clock edge
and are timed as recovery and removal in their own domain, so inside
``core_clk`` they lose the same 2.222 ns as any other path (section 15.5).

The link-up counts of section 7.3 are in clock edges and hold in both
grades, but the time that a core reset takes from the sample stream
shrinks with the core period. The core side is seen up from the 2nd
``ddc_clk`` edge after the 18th ``core_clk`` edge after ``core_rst_n``
rises, or from the 3rd where ``sync_2ff`` resolves late. The 18th edge
comes 17 to 18 core periods after the rise, and the 2nd or 3rd DDC edge
after it 25 to 75 ns later. DDC edge ``n`` after the rise comes
25(n - 1) to 25n ns after it, and the samples offered at the edges before
the first edge taken are lost. The figures of both grades are listed in
the following table.

=====================================  ======================  ======================
Figure                                 75 MHz                  90 MHz
=====================================  ======================  ======================
18th ``core_clk`` edge (ns)            17 x 13.333 to          17 x 11.111 to
                                       18 x 13.333,            18 x 11.111,
                                       226.7 to 240.0          188.9 to 200.0
First sample taken (ns)                226.7 + 25 to           188.9 + 25 to
                                       240.0 + 75,             200.0 + 75,
                                       251.7 to 315.0          213.9 to 275.0
First sample taken (us)                0.25 to 0.32            0.21 to 0.28
First edge taken                       11th to 13th            9th to 11th
Samples lost at 40 Msample/s           10 to 12                8 to 10
=====================================  ======================  ======================

A DDC reset alone is counted in ``ddc_clk`` edges. The core acknowledges
it at the seventh ``core_clk`` edge after the DDC flag falls, which comes
sooner at 90 MHz, so the acknowledgement still does not set the time, and
the rule of the interface specification (Hanko-ACQ interface
specification, section 2) holds in both grades.

15.3 NCO update and loop round trip
-----------------------------------

The NCO update of section 5.3 computes rate into frequency into phase at
32 bits, with a carry-save stage and one prefix adder, in one cycle. The
carrier loop's round trip is the matched filter's group delay of 8 samples
plus at most 7 cycles, against a limit of the group delay plus 10 cycles.
Neither may be pipelined away. At 90 MHz the NCO update must therefore
complete within one cycle of 11.111 ns, 2.222 ns less than at 75 MHz, and
the round trip keeps its 7 cycles (77.8 ns) within the limit of 10 cycles
(111.1 ns). The RTL is unchanged, so the grade has the same register stages
and the same margin of 3 cycles. No stage may be added to either path to
meet the shorter period, and both must close by synthesis and layout alone.

15.4 Port budgets
-----------------

The port budgets keep the shares of the 75 MHz grade and are listed in the
following table. The delay is the share of the period taken outside the
block, counted from the mean clock arrival at the port registers, and the
time inside is the period less that delay, before uncertainty. The ECO rows
apply to ``acq_eco`` and ``acq_fast_eco``.

==========================  =====  ===================  ===================  ============  ============
Ports                       Mode   75 MHz delay, share  90 MHz delay, share  Inside 75     Inside 90
                                                                             MHz (ns)      MHz (ns)
==========================  =====  ===================  ===================  ============  ============
``ddc_*`` input             func   10.0 of 25.0, 40%    10.0 of 25.0, 40%    15.0          15.0
``ddc_*`` input, ECO        func   12.5 of 25.0, 50%    12.5 of 25.0, 50%    12.5          12.5
``sym_*`` output            func   5.3 of 13.333,       4.44 of 11.111,      8.033         6.671
                                   39.75%               39.96%
``sym_*`` output, ECO       func   7.3 of 13.333,       6.11 of 11.111,      6.033         5.001
                                   54.75%               54.99%
``s_axi_*`` in and out      func   13.3 of 26.666,      11.1 of 22.222,      13.366        11.122
                                   49.88%               49.95%
``scan_*[0..5]``            func   5.3 of 13.333,       4.44 of 11.111,      8.033         6.671
                                   39.75%               39.96%
``scan_*[6]``               func   10.7 of 26.666,      8.92 of 22.222,      15.966        13.302
                                   40.13%               40.14%
``scan_*[7]``               func   10.0 of 25.0, 40%    10.0 of 25.0, 40%    15.0          15.0
every port                  shift  16.0 of 40.0, 40%    16.0 of 40.0, 40%    24.0          24.0
reset pins                  both   10.0 ns bound        10.0 ns bound        10.0          10.0
==========================  =====  ===================  ===================  ============  ============

At 90 MHz the soft-symbol and core-chain scan shares are rounded down to
10 ps and the AXI share to 0.1 ns. At 75 MHz the soft-symbol and AXI shares
were rounded down to 0.1 ns, and the ``axi_aclk`` chain's scan budget
(10.7 ns for 10.667 ns) was rounded up. That chain's ports keep the 75 MHz
share at 90 MHz, 8.92 of 22.222 ns, since 8.88 ns would be the only outside
share that shrinks between the grades. The other shares differ slightly
between the grades. The scan ports are held off by ``scan_en`` in functional mode, and
only the scan inputs stay timed there, into their chains' first flops.

15.5 Time lost by clock relation
--------------------------------

The time that each clock relation loses from 75 MHz to 90 MHz is listed in
the following table. The window is the time between the launching and the
capturing edge, less the delays outside the block, or the bound where a
``set_max_delay`` sets it. The loss is the difference of the two windows.

=======================================  ==========  ==========  =========
Relation                                 75 MHz      90 MHz      Loss (ns)
                                         (ns)        (ns)
=======================================  ==========  ==========  =========
``core_clk`` to ``core_clk``             13.333      11.111      2.222
Inside ``axi_aclk``                      26.666      22.222      4.444
``core_clk`` and ``axi_aclk`` crossings  13.333      11.111      2.222
AXI inputs and outputs                   13.366      11.122      2.244
Soft-symbol outputs, base revision       8.033       6.671       1.362
Soft-symbol outputs, ECO revision        6.033       5.001       1.032
Half-cycle SRAM reads                    6.6665      5.5555      1.111
Inside ``ddc_clk``                       25.0        25.0        0
Sample inputs, both revisions            15.0, 12.5  15.0, 12.5  0
``ddc_clk`` and ``core_clk`` crossings   13.333      11.111      2.222
Reset pins                               10.0        10.0        0
Scan ports, ``core_clk`` chains          8.033       6.671       1.362
Scan ports, ``axi_aclk`` chain           15.966      13.302      2.664
Scan ports, ``ddc_clk`` chain            15.0        15.0        0
Shift mode, every path and port          40.0, 24.0  40.0, 24.0  0
=======================================  ==========  ==========  =========

A synchronous crossing between ``core_clk`` and ``axi_aclk`` has one core
period between its edges in both directions, so it loses what a path inside
``core_clk`` loses. A port loses less than the period of its clock,
because the delay outside shrinks with the period. The AXI ports lose
(26.666 - 13.3) - (22.222 - 11.1) = 13.366 - 11.122 = 2.244 ns, not the
2.222 ns of a core period, and with the 26.667 ns of section 7.1 the figure
would be 2.245 ns. The soft-symbol outputs lose
(13.333 - 5.3) - (11.111 - 4.44) = 8.033 - 6.671 = 1.362 ns in the base
revision and (13.333 - 7.3) - (11.111 - 6.11) = 6.033 - 5.001 = 1.032 ns in
the ECO revision. The ``axi_aclk`` chain's scan ports lose
(26.666 - 10.7) - (22.222 - 8.92) = 2.664 ns, more than the other ports,
because they keep the 75 MHz grade's rounded-up share.

15.6 Paths of run R against the grade's budgets
-----------------------------------------------

The paths of run R that would keep less than 0.5 ns at 90 MHz are listed in
the following table, by unit (the top-level instance of the endpoint) and
by relation. An endpoint is listed when its slack at the slow corner lies
below its relation's loss of section 15.5 plus 0.5 ns, and its expected
slack at 90 MHz is the slack at 75 MHz less the loss. The table is written
by ``make budget-paths`` (``scripts/budget.mk``) from run R's final DEF, its
slow-corner SPEF and the sign-off's slow views, with ``constraints/func.sdc``
and propagated clocks, as run R was closed. Each endpoint is judged on the
worst path of each launching clock and edge and of the input ports
separately, so that an endpoint reached in two relations is listed in each
where it falls short. The SRAM figures rest on the scaled typical views and
are estimates.

.. include:: generated/fast_budget_paths.rst

Every listed endpoint lies on a path inside ``core_clk`` or on the crossing
from ``axi_aclk`` into ``core_clk``. No half-cycle read, port, bounded
crossing, reset or ``ddc_clk`` path comes within 0.5 ns of its budget at
90 MHz. The ECO revision's soft-symbol outputs, +3.719 ns at 7.3 ns in the
flow's extraction (section 12), are expected at +2.687 ns.

15.7 Plan by unit
-----------------

The first placement of the grade, synthesized at 11.111 ns, has 41,770
cells against 38,923 at 75 MHz, and a placed slow-corner slack of
+0.110 ns, its worst path in ``u_track_loop.u_filter_i``, the matched
filter. The plan for each unit and relation of section 15.6 is listed in
the following table. No unit gets an RTL change, because the grade keeps
the frozen RTL and its function.

=======================  ================  ========================================  ============================================
Unit                     Relation          Paths in run R                            Plan
=======================  ================  ========================================  ============================================
``g_lane[0..4].u_lane``  ``core_clk`` to   Matched filter adder trees, derotator     Synthesis at the grade's clock, then sizing
                         ``core_clk``      products, the 32-bit lane phase, squares  in the flow's repair. Placement stays,
                                           and phase sums                            because the lanes are the most crowded part
                                                                                     of the global route.
``u_track_loop``         ``core_clk`` to   Matched filter, derotator, timing         Synthesis at the grade's clock, then sizing
                         ``core_clk``      interpolator, carrier detector and the    and placement in the corner region. The NCO
                                           NCO update (``u_nco.omega[31]``, +1.413   update and the loop keep their stages
                                           ns, expected -0.809 ns)                   (section 15.3).
``u_capture_ctrl``       ``core_clk`` to   Bank address and gate-enable registers,   Sizing, with repeaters on these nets along
                         ``core_clk``      which stand with their banks, loaded      the band. The registers stay with their
                                           from ``CTRL``, ``pass_start`` and         banks.
                                           ``replay_bank`` in the east
``u_search_ctrl``        ``core_clk`` to   Running-sum words, peak compare, 32-bit   Synthesis at the grade's clock.
                         ``core_clk``      frequency sums, lane enables
``u_axi_regs``           ``axi_aclk`` to   Write strobe from the AXI channel in the  Sizing, with repeaters across the band, and
                         ``core_clk``      west region to the register file in the   the clock tree. The ``axi_aclk`` pin delay
                                           east region, about 6 ns of repeated wire  chain puts the channel's registers 0.78 ns
                                           with 0.7 ns of uncertainty                after ``core_clk`` at the register file, and
                                                                                     the grade's tree must balance them. The
                                                                                     floorplan stays (section 15.8).
``u_replay_bus``         ``core_clk`` to   Replay read counter and its enable        Synthesis at the grade's clock.
                         ``core_clk``
``u_sample_cdc``         ``core_clk`` to   32-bit sample counter                     Synthesis at the grade's clock.
                         ``core_clk``
``u_axi_regs``           ``core_clk`` to   Register-file writes from the write       Synthesis at the grade's clock.
                         ``core_clk``      acknowledgement
=======================  ================  ========================================  ============================================

The first placement of the grade is timed with ideal clocks and estimated
wires. Its positive slack shows that synthesis at the grade's clock
recovers the paths inside the units, but it does not yet hold the skew that
the tree adds to the crossing from ``axi_aclk``. The routed figures decide
whether sizing and the clock tree close that crossing.

15.8 Floorplan and utilization
------------------------------

The grade keeps the outline of section 1.2 (3552.58 x 1185.92 um,
4.213 mm2), the macros and their orientations, the regions of section 10
and the pin sides and orders of both revisions. None of the paths of
section 15.6 calls for a move. The only one that crosses the band is the
write strobe from the AXI channel to the register file. Moving the channel
east would put the same 6 ns of wire on the AXI inputs, whose worst path is
expected at +6.209 ns, and leave them about 0.2 ns, below the 0.5 ns aim.
The regions therefore stay, and sizing and the clock tree close the
crossing (section 15.7).

On the fixed outline utilization follows from the netlist, so the 46% of
section 1.2, which sized the outline, does not bind the grade. The
floorplan check bounds it from above at 47%, the upper edge of the range
that the 75 MHz grade's check accepts (46% within 1 point). Run R, the
densest database routed on this outline, measures 45.7% in the check
(512,891.90 um2 after scan replacement in 1,123,142.97 um2 of free rows)
and grew by a factor of 1.207 to 619,098 um2 after repair, 55.1% of the
rows, with a global route 4,014 tracks over the adjusted capacity, no edge
short of tracks and no marker after detailed routing. A netlist at the
bound that grows as run R's did reaches 56.7%, 1.6 points above anything
routed on this outline, so a grade above run R's 45.7% must also show its
routability in its own global route, no more over capacity than run R's
and no edge short of tracks, before detailed routing starts.

The grade's netlist measures 46.3% (520,151.37 um2) and grew by a factor
of 1.191 to 619,528 um2 after repair in run U (section 15.9), 0.07% over
run R's area. Run T, with the tree builder's default slew aim, ended its
global route 4,015 tracks over the adjusted capacity. Run U aims the clock
trees at 0.14 ns (section 15.9), which adds about 300 clock inverters, and
ended 4,196 tracks over, 182 more than run R. Edges that carry clock nets
hold 1,582 tracks of run U's overflow against 1,324 in run T, and most of
the rise lies in the band between x = 500 and 1500 um, where run R's
overflow lies too. Detailed routing ended with no marker, and run U was
not checked for edges short of tracks. The grade's global-route step therefore fails above 4,215
tracks, run R's figure with 5% for the sharper clock trees, and a later
layout that needs more must show the cause in its own congestion map.

The west pins take the same met3 tracks as in the 75 MHz grade (562.70 to
654.50 um), so both grades fit the same slot with every pin in place. Left
to the pin placer, the group landed 31.28 um higher on the grade's
netlist.

15.9 Results
------------

Run U is the grade's layout (run record "bench cases, clock tree and
correlation of the 90 MHz grade"). Synthesis at 11.111 ns, with no RTL
patch, sizing, floorplan or placement change, closed every path that
section 15.6 lists. The routed repair of the grade keeps 20% of the slew
and capacitance limits in hand, not 10%, because the flow's extraction
read one SRAM address pin 16% below sign-off in run T. Run U differs from
run T only in its clock trees, which are aimed at a 0.14 ns slew at the
registers instead of the tree builder's 162.8 ps. With the default aim the
south-east corner's tree, whose tap sets the target of every other tap,
was built of smaller leaf cells on the grade's placement and ended 131 ps
later than run R's, and the whole tree followed it. The sign-off figures
of both revisions on run U are listed in the following table.

==============================  ============  ==================  ==================
Figure                          Target        ``acq_fast``        ``acq_fast_eco``
==============================  ============  ==================  ==================
Setup slack, ss_100C_1v60 (ns)  0 or more     +0.725              +0.725
Hold slack, ff_n40C_1v95 (ns)   0 or more     +0.170              +0.170
core_clk insertion, slow (ns)   3.5           3.297               3.297
core_clk skew, slow (ns)        0.6           0.358               0.358
IR drop (estimate)              3%            0.867%              0.867%
Power (mW, estimate)            reported      203.3               203.3
Changed instances               3%            --                  17 (0.03%)
==============================  ============  ==================  ==================

The clock figures come from ``make fast-clock-report`` (one corner a
session, no derates, as section 11). They are listed for every corner in
the following table, beside run R's and run T's.

======================  ===========  ===========  ===========
Figure (ns)             Run R        Run T        Run U
======================  ===========  ===========  ===========
Insertion, slow         3.209        3.432        3.297
Insertion, typical      1.817        1.935        1.866
Insertion, fast         1.234        1.312        1.270
Skew, slow              0.306        0.371        0.358
Skew, typical           0.233        0.280        0.275
Skew, fast              0.182        0.217        0.218
Sign-off's latency      3.420        3.697        3.425
======================  ===========  ===========  ===========

Run U stays 88 ps above run R's insertion at the slow corner. The last row
is sign-off's own latency figure, with the constraints' derates and the
SRAM clock pins, which the project's target does not use.

The flow's final setup slack is read on its own extraction, which gives
nets under 2 fF about 37% more capacitance than the sign-off's extraction
and charges no resistance to vias. On the routed layouts of runs R and T,
with every other setting equal, the flow read up to 162 ps more slack than
sign-off at a register, 95 ps at a reset pin and 246 ps at an SRAM data
input, and up to 362 ps less on the adder paths of the lanes and the track
loop. The flow therefore keeps at least 0.25 ns of its own setup slack at
the slow corner on every endpoint, and its lower reading of register paths
is not counted as margin. Run R keeps +0.574 ns, run T +0.583 ns and run U
+0.603 ns.

The grade's supply figures are listed in the following table beside those
of the 75 MHz grade, run U's against run R's, run R's from the record run
of release 1.4 and run U's from the sign-off of its record. Power and the sign-off drop come from the sign-off's power
and ir checks. The strap-end drop comes from ``make fast-ir-feed`` and
``make ir-feed``, which feed every met5 strap at its two ends alone with
the power file of that sign-off (Hanko-ACQ integration notes, section
3.2). Each rail carries the whole power at 1.80 V, and the chip's share is
the 3% limit (54.0 mV at tt_025C_1v80) less the block's strap-end drop.
The power takes the SRAMs' typical Liberty plus 12 mW a macro at 90 MHz
and 10 mW at 75 MHz (section 15.1), so every figure is an estimate.

==================================  ========================  ========================
Figure                              Run R, 75 MHz             Run U, 90 MHz
==================================  ========================  ========================
Power, workload (mW)                173.8                     203.3
Of it in the nine macros (mW)       120.6, 9 x 10 added       142.7, 9 x 12 added
Current a rail (mA)                 173.8 / 1.80 = 96.6       203.3 / 1.80 = 113.0
Current a rail, two instances (mA)  193                       226
IR drop, sign-off, VDD              0.741% (13.3 mV)          0.867% (15.6 mV)
IR drop, sign-off, VSS              0.689% (12.4 mV)          0.805% (14.5 mV)
IR drop, strap ends, VDD            1.269% (22.85 mV)         1.487% (26.76 mV)
IR drop, strap ends, VSS            1.249% (22.48 mV)         1.457% (26.22 mV)
Block's share, each rail            1.50% (27.0 mV)           1.50% (27.0 mV)
Left in the block's share, VDD      0.231 points (4.15 mV)    0.013 points (0.24 mV)
Chip's share, VDD                   3 - 1.269 = 1.731%        3 - 1.487 = 1.513%
Chip's share, VSS                   3 - 1.249 = 1.751%        3 - 1.457 = 1.543%
==================================  ========================  ========================

The worst strap-end drop of both grades lies at the supply pins of
``g_bank[2].bank_a.u_sram``, 1674.3 um from the nearer strap end. Run U
leaves 0.24 mV of the block's share on ``VDD`` (run T left 0.37 mV at
201.0 mW). A layout of the grade whose
strap-end drop passes 1.50% takes wider met5 straps, because the outline
and the feed points are fixed, and ``make signoff`` computes the drop
again after each sign-off run of the grade.

15.10 Power recovery
--------------------

The grade's workload power on run U is 203.35 mW at tt_025C_1v80 (the
sign-off's power check on run U, ``signoff run signoff/acq_fast.toml
--only power``). Of it, 108 mW are the 12 mW a macro that the
specification adds for the SRAMs, which no design measure touches, and
95.35 mW come from Liberty. The grade's power must fall to 172.8 mW or
less, 15% below run U, so 30.55 mW of the 95.35 mW must go. The strap-end
IR drop must fall from 1.487% to 1.30% or less on each rail, which gives
the chip's grid its share back.

Run U's Liberty power is split by class in the following table.

=====================  ==========  =========================================
Class                  Power (mW)  Of it
=====================  ==========  =========================================
SRAM macros            34.56       31.11 on the capture macros' clock pins,
                                   3.45 on the metric macro's
Clock network          18.61       11.04 in the ``core_clk`` trunk, taps and
                                   free leaves, 1.67 below the bank gates,
                                   5.44 below the lane gates, 0.38 on
                                   ``axi_aclk`` and ``ddc_clk``
Flip-flops             30.32       4.25 uW a free flop at 90 MHz
Combinational cells    11.70       3.04 of it in repair and hold buffers
Leakage                0.15
Total                  95.35
=====================  ==========  =========================================

The split by unit and class is generated from the sign-off's file of
instance powers by ``make fast-power-units``.
The capture macros, the flops of the five lanes (15.0 mW) and of the
tracking loop (6.4 mW) and the clock tree carry most of the power. The
macro figures rest on typical-only Liberty views and are estimates.

15.10.1 Macro clocks
^^^^^^^^^^^^^^^^^^^^

A 512-word macro charges 13.808 pJ on each rise and each fall of ``clk0``
and of ``clk1``, whether ``csb0`` selects it or not, and the 256-word
metric macro charges 9.59 pJ. Port 1 takes port 0's clock, so a capture
macro costs 4.97 mW in every cycle that reaches it at 90 MHz, and the
metric macro 3.45 mW. The workload sends 8 Msample/s, one sample every
11.25 cycles, so a bank fills in 46,080 cycles with one write every 22.5
cycles, and a search of 32 bins replays its bank seven times in 28,672
cycles with a read every other cycle. Each gate of a bank is enabled for
the whole fill or replay, so in the workload's 305,702 cycles the clock
reaches each ``bank_a`` macro in 82.9% of the edges and each ``bank_b``
macro in 73.5%, 6.26 macro-cycles a cycle in all (toggle counts of the
sign-off's power run), while each macro is read in a quarter of a pass
and written in one of 90 cycles of a fill.
The metric macro's clock is never gated, while it is accessed in 60
cycles of each pass's 4,096, about 1.5% of a search's cycles.

Each macro's clock therefore runs only in the cycles in which the macro is
selected and in those in which its read register loads. The read register
stays on the macro's gated clock. With the workload's rates, the eight
capture macros then take clock edges in about 0.60 macro-cycles a cycle,
mostly replay reads and their loads, against 6.26 in run U, and the metric
macro in under 1% of the cycles (section 15.10.3).

Port 1 stays on port 0's gated clock. It is never selected, so it needs no
clock, but a constant pin is reported by the timer as an unclocked register,
and a gate that only ``scan_en`` opens is constant in ``func`` mode, where
``scan_en`` is held at 0 by case analysis, so it leaves the same unclocked
pin. Port 1 therefore costs half of each macro's remaining clock power,
about 1.5 mW in the workload.

15.10.2 Datapath clocks
^^^^^^^^^^^^^^^^^^^^^^^

The registers of ``search_ctrl`` that load only during a search were
planned behind gates of their own: the lane frequency words, which load
once a pass (``lane_freq[l]`` on ``freq_load[l]``), the result chain and
its metric words, which load during the chain burst after each pass
(``chain_word``, ``metric_word``, ``sum_word``, ``word_addr``,
``previous_addr``, ``candidate_addr``), and the peak registers, which load
during the bursts and the peak step (``best_value``, ``best_addr``,
``peak_value``, ``peak_bin``, ``peak_phase``, ``peak_freq``,
``peak_stamp``, ``peak_detect``). A flop behind a closed gate saves its own
4.25 uW and part of the leaf tree that fed it, and a gate with its leaf
costs about two flops. The trial layouts of section 15.10.4 showed that
neither group can be gated on this floorplan, so both stay on the free
clock, with the units of section 15.10.6.

15.10.3 Measures and enables
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The measures that the design keeps, their gates and enables and the saving
from run U's breakdown are listed in the following table. Every gate is a
``clock_gate`` instance, its test enable on ``scan_en``. Every enable is a
register of its own, loaded in the cycle before the edge that it lets
through, and every gated register stays on its scan chain.

=====  ==========================  ==============================  ===========================================  ==========
Name   Registers and pins          Gate                            Enable register, set for the next edge when  Saving
                                                                                                                (mW)
=====  ==========================  ==============================  ===========================================  ==========
M1     Eight capture macros and    The column gates of             ``ram_gate_en[k]`` in ``capture_ctrl``:      30.5
       their read registers        ``capture_ram`` (as before)     the macro is written or read at the next
       (33 flops each)                                             edge, or was read at this one
M2     Metric macro and its read   New gate in ``metric_ram``      ``metric_gate_en`` in ``search_ctrl``: the   3.6
       register (33 flops)                                         macro is accessed at the next edge (clear,
                                                                   grid write, sum read or write, window
                                                                   read), or was read at this one
=====  ==========================  ==============================  ===========================================  ==========

The capture macros' clock pins take 4.97 mW x 6.26 = 31.11 mW in run U,
which is the sign-off's figure. In the workload each capture macro is
selected in 12,288 edges (10,752 reads and 1,536 writes) and its read
register loads in 10,752, so with M1 the clock reaches it in 23,040 of the
305,702 edges (7.5%), 0.60 macro-cycles a cycle for all eight. The clock
pins then take 3.0 mW, which saves 28.1 mW, and the trees below the column
gates (1.67 mW) and the read registers (0.97 mW) run in a tenth of their
edges, which saves about 2.4 mW more. The metric macro is selected in 2,049
edges and its read register loads in 256 (the register-load counts of the
workload, ``make activity-shares`` on the RTL of run U at commit
``76c9b71``), so M2 leaves its
clock in 0.75% of the edges and saves 3.43 mW on its pins and about 0.2 mW
in its tree and read register. The two measures save about 34.1 mW of the
30.55 mW needed, and the new gate and enable register cost under 0.02 mW,
which leaves about 169.3 mW, 3.5 mW below the target.

The gates of the lane frequency words (M3), of the result chain (M4) and
of the peak registers (M5) were planned for another 1.8 mW and dropped
after the trial layouts:

- With M3, global routing ended 4,868 and 4,818 tracks over capacity,
  above the grade's bound of 4,215, against 1,720 for the same netlist
  without it. The overflow rose between x = 750 and 1750 um, in the
  lanes where the five gates and their feeds stand.
- The gates of M4 and M5 stand in the east region with ``search_ctrl``.
  Fed from the straight trunk, their registers arrived at 3.35 to 3.48 ns
  at the clock-tree stage against 3.07 to 3.20 ns for the free registers,
  which would put the insertion delay above 3.5 ns once routed.

The tracking loop's state (section 5.2, about 600 bits with the derotated
delay line) changes once a processed sample, one sample in 11.25 cycles,
and gating it by stage would save about 2.3 mW more. It is kept in reserve
(section 15.10.6), because its gates would stand on the south-east corner
tap's branch, as the east gates do.

M1 and M2 are exact: a macro's gate is open at an edge if and only if the
macro is selected at that edge or its read register loads at it. No edge
outside that rule may pass a gate.

A metric access is issued by loading ``metric_csb`` low, and the macro
sees it at the next edge. ``metric_gate_en`` is loaded from the same terms
at the same edge, so the clear after a reset, the grid and running-sum
accesses and a window read each find the gate open, and a window read
keeps its latency.

The read register of each macro loads in the cycle after a read
(``read_done``), as before, and that cycle is open because the enable
holds the read term. A write or idle cycle that follows a read therefore
still clears ``read_done``, so the read register never takes data from a
write.

15.10.4 Clock tree and timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

M1 adds no gate and moves no sink. The capture gates keep their places on
the band's centre line under their columns, and their feeds from the trunk
(section 11).

The metric gate is a clock gate of the same cell, so the tree stage
balances it as it balances the lane and column gates: it takes its clock
from the trunk net and the count of inverters and delay cells whose
arrival lies nearest the middle of the free registers' spread, and it sets
no tap's target. It takes the metric macro's clock pins and read register
off the east tap. It stands in the east region, beyond the lanes, where
the nearest trunk nets belong to the branch that feeds the south-east
corner tap, whose arrival sets every tap's target. In the first trial the
east gates were hung straight on those nets while the taps were balanced,
and their spurs made the corner tap 125 ps later than run U's, with every
tap after it. A gate east of x = 3002 um therefore takes its first feed
through an inverter from the easternmost inverting net of the straight
trunk, and each of its feeds starts with a ``clkinv_16``, which drives the
long spur (``cts_east_gate_x_um`` in the grade's layout settings). The
75 MHz grade has no such gate, and its settings leave the rule off.

The corner tap then arrives at 3.135 ns at the clock-tree stage, against
3.143 ns in run U, and the metric gate's registers at 3.213 ns, inside the
free registers' spread of 2.942 to 3.238 ns.

An enable reaches its gate's latch while ``core_clk`` is low at the gate,
and the gate's clock arrives about 0.3 to 0.5 ns before its registers'
clock at the slow corner. Each enable therefore has the period less that
lead, the latch's setup and the uncertainty:

- ``ram_gate_en[k]`` stands with ``ram_csb[k]`` and ``ram_web[k]`` in its
  column (section 10), and is loaded from the same write and read selects
  as ``ram_csb[k]``, which come from the east, and from ``ram_csb[k]`` and
  ``ram_web[k]`` in the same column. No new path crosses the band.
- ``metric_gate_en`` is loaded beside ``metric_csb`` in the east region,
  from the same terms, and the metric gate stands beside the metric
  macro at the east end of the north row.

15.10.5 Modes, resets and power-up
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In shift mode ``scan_en`` opens every gate, so every gated register shifts
and the enable registers shift on their chains. ``test_mode`` holds every
macro deselected, as before, so the macros see clock edges but no access.
In capture, each gate follows its enable register as shifted in, which
makes the gates testable like the existing ones.

A core reset alone clears every enable register with the rest of the core
domain, so every macro's gate closes and stays closed until an access. A read in flight when the reset lands leaves ``read_done``
set, and the next access, a write of the next fill or the metric clear,
loads the read register once more. Nothing reads that register until a
read's own load, so no output sees it. At the first edge after the reset ends,
the clear loads ``metric_csb`` low for word 0 and ``metric_gate_en`` high
together, so the macro writes word 0 at the second edge with its gate
open, as it writes every later word. An
AXI reset alone or a DDC reset alone changes no enable directly. A DDC reset
ends the fill or the search through the link's fall, as before, and the
gates close once their accesses stop. At power-up the reset pins are
asserted, so every enable register is cleared before the first edge that
the bench judges. The read registers have no reset, as before.

15.10.6 Not gated
^^^^^^^^^^^^^^^^^

The following units stay on the free clock.

- The tracking loop works in 8 of every 11.25 cycles of the workload, and
  in up to 12 after an interpolating sample, while each of its state
  registers loads once a sample. Gates by stage would save about 2.3 mW,
  but they would stand in the corner, past the straight trunk, where the
  east gates of section 15.10.4 arrived 0.15 to 0.28 ns after the free
  registers, against 0.203 ns left below the 3.5 ns limit. The loop is
  gated only if M1 and M2 miss the target, and then only if the corner
  tap's arrival at the clock-tree stage stays at or below run U's at every
  corner.
- The register file (1.2 mW) is written through a request from the AXI
  channel in the ``axi_aclk`` domain. An enable register on ``core_clk``
  would add a cycle to every write, and a gate opened by the channel's
  register would put that crossing, the tightest in the grade, on the
  gate's latch with the gate's earlier clock.
- The AXI channel, 102 flops and 0.22 mW on ``axi_aclk``.
- The lane frequency words, result chain and peak registers of
  ``search_ctrl``, for the reasons of section 15.10.3.
- The settings copies, link-down record, sum restart and metric clear of
  ``search_ctrl``. They load on ``take`` and on commands, which come
  outside searches and cannot be foreseen a cycle ahead without a cycle's
  delay.
- The window read data (32 flops, about 0.2 mW), which loads on window
  reads at any time. Its saving is below the cost of checking one more
  gate against every window read.
- The lanes keep their ``lane_en`` gates. Capture control and the replay
  bus load in most cycles of a fill or a search. The sample FIFO's 128
  storage flops on ``ddc_clk`` are each written once in 40 ``ddc_clk``
  cycles, but they take 0.26 mW in all, and a gate would be the first on
  the ``ddc_clk`` tree.

Idle lanes and the idle capture bank stay gated with the new enables. A
lane's gate opens only under ``lane_en``, as before, and a bank that is
neither written nor read has every column's gate closed.

15.10.7 Function and checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change is made by a define in the grade's design file
(``ACQ_POWER_GATES``), which synthesis, equivalence and both simulators see.
Without it the RTL is that of release 1.4, and the 75 MHz levels'
synthesized netlist stays byte for byte as release 1.4's. The grade's
function, cycle counts and every figure that the bench checks stay as they
are.

An assertion bound into the design from outside the testbench checks, in
every run of ``make fast-bench``, that no macro is selected and no read
register loads in a cycle in which its clock is gated off. A count of each gate's open edges over the workload
fails when any gate is open in more edges than its rule allows. A
four-state run of the grade at 11.111 ns fills, replays and reads the
metric window after the clear, after power-up and after each reset alone,
and watches the data outputs as well as the control outputs.

15.10.8 Targets
^^^^^^^^^^^^^^^

Both revisions are laid out again on run U's floorplan, pins and spare
plan, and are judged by the sign-off on the same workload at 11.111 ns
against the following targets.

=================================  =====================================
Figure                             Target
=================================  =====================================
Workload power                     172.8 mW or less (run U 203.35 mW)
Strap-end IR drop, each rail       1.30% or less (run U 1.487%)
Setup and hold slack               0 or more, with the flow keeping
                                   0.25 ns of setup slack for sign-off
core_clk insertion, every corner   3.5 ns or less
core_clk skew, every corner        0.6 ns or less
Global-route overflow              4,215 tracks or less, no edge short
                                   of tracks
Search, 32 bins                    7 passes, 152 cycles of overhead
ECO revision                       3% of instances, clock tree within
                                   20 ps of the base
=================================  =====================================

15.10.9 Results
^^^^^^^^^^^^^^^

Run X is the layout of the gated design (run record "power recovery of
the 90 MHz grade"). Both revisions were judged by the sign-off on the same
workload at 11.111 ns, and every check passed except the record check,
which compares a level's figures with the committed record of release 1.4
(power, excepted endpoints and wire length differ). The figures of both
revisions are listed in the following table beside run U's.

==================================  ==================  ==================  ==================
Figure                              Target              Run U               Run X (base, ECO)
==================================  ==================  ==================  ==================
Workload power (mW, estimate)       172.8               203.35              169.73, 169.74
Of it in the nine macros (mW)       --                  142.71              111.18, 111.18
Strap-end IR drop, VDD              1.30%               1.487%              1.188%, 1.188%
Strap-end IR drop, VSS              1.30%               1.457%              1.176%, 1.176%
IR drop, sign-off                   3%                  0.867%              0.713%, 0.713%
Setup slack, ss_100C_1v60 (ns)      0 or more           +0.725              +0.746, +0.746
Hold slack, ff_n40C_1v95 (ns)       0 or more           +0.170              +0.169, +0.169
Flow's own setup slack (ns)         0.25 or more        +0.603              +0.634
Global-route overflow (tracks)      4,215               4,196               3,382
Synthesized cells                   76,000              41,761              41,659
Cell area after routing (um2)       --                  619,528             627,811
ECO changes                         3%                  17 (0.03%)          21 (0.04%)
Search passes, overhead cycles      7, 152              7, 152              7, 152
==================================  ==================  ==================  ==================

The clock figures of ``make fast-clock-report`` (one corner a session, no
derates) are listed in the following table. The ECO revision's tree
matches the base's within 0 ps at every corner.

======================  ===========  ===========
Figure (ns)             Run U        Run X
======================  ===========  ===========
Insertion, slow         3.297        3.402
Insertion, typical      1.866        1.922
Insertion, fast         1.270        1.307
Skew, slow              0.358        0.514
Skew, typical           0.275        0.358
Skew, fast              0.218        0.278
Sign-off's latency      3.425        3.550
======================  ===========  ===========

Run X's latest sinks are the lanes' and the east region's, fed through
the straight trunk's easternmost net, which now also feeds the metric and
lane 4 gates through a ``clkinv_16`` each. The insertion delay keeps 98 ps
below its limit, against 203 ps in run U.

The measured savings of the two measures, from the sign-off's instance
powers of runs U and X (``make fast-power-units`` and ``make
fast-power-units-x``), are listed in the following table beside the
planned ones.

=====  ==========================================  ===========  ===========
Name   Part                                        Planned      Measured
                                                   (mW)         (mW)
=====  ==========================================  ===========  ===========
M1     Capture macros' clock pins                  28.1         28.11
M1     Trees below the column gates                1.5          1.51
M1     Read registers and gates of the columns     0.9          0.85
M2     Metric macro's clock pins                   3.43         3.43
M2     Read register, gate and tree                0.2          0.14
--     Rest of the block, tree and repair          --           -0.43
--     Liberty power in all                        34.1         33.61
=====  ==========================================  ===========  ===========

