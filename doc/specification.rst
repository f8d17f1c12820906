Icecap-CRX specification
========================

Icecap-CRX is the receiver back end of the optical terminal. It takes I and Q
samples from the front end at 1.1 GS/s, two samples per symbol, as eight 6-bit
samples per rail in every clk_smp cycle. It recovers symbol timing with a
parallel Gardner loop and a piecewise-parabolic interpolator, closes the
optical phase lock through a 16-bit tuning word, removes the residual phase
block by block with a Viterbi-Viterbi estimator, and hands four-bit soft
decisions to the FEC on the FEC's own clock. Throughput is four symbols per
clk_smp cycle on average, with three or five in a cycle as the timing drifts.

This document is the design's reference. The bit-exact reference model in
``model/`` follows it line by line, and the testbench compares the RTL with
that model. The ports, registers and reset behaviour seen from outside are in
:doc:`interface`. The layout and its budgets are in the sections on the
floorplan and on clocking below.

Number formats
--------------

All samples and intermediate values are two's complement integers. ``>>>`` is
an arithmetic right shift (floor division by a power of two). ``sat_B(v)``
clamps ``v`` to ``[-2**(B-1), 2**(B-1) - 1]``. ``W`` is ``SYMBOL_WIDTH``, the
precision of an interpolated symbol, allowed from 6 to 8. The design uses
6, which the cell count set (see Sizes below).
Phases are unsigned 14-bit numbers in units of ``2**-14`` turn, taken modulo
``2**14``.

Sample windows and start
------------------------

Window ``n`` is the ADC word captured at one clk_smp edge. Its sample ``s``
(``s = 0`` the oldest) has absolute index ``8n + s``. The I sample of sub-ADC
``s`` is ``adc_data[12s+5:12s]`` and the Q sample ``adc_data[12s+11:12s+6]``.
A window captured with ``adc_valid`` low counts as eight zero samples on each
rail.

After a clk_smp reset the datapath is idle until the configuration has arrived
from the APB side (``cfg_loaded``). The first window with ``adc_valid`` high
after that is window 0. From then on sample time runs on: every clk_smp cycle
is a window, valid or not, and window ``-1`` is all zeros. While idle the
tuning word is 0 and nothing is written to the ring.

Spans and the sample buffer
---------------------------

The interpolator works on span ``n`` once windows ``n - 1`` and ``n`` are in
its sample buffer ``b[0..15]`` (``b[0..7]`` window ``n - 1``, ``b[8..15]``
window ``n``, oldest first). Span ``n`` takes the symbol instants whose
integer part ``m`` lies in ``[0, 8)``, counted from absolute sample ``8n - 2``.
So an instant with integer part ``m`` uses buffer index ``j = m + 6``, and the
interpolant at ``j`` reads ``b[j-1]`` to ``b[j+2]``. Ending the span two
samples before the newest sample lets every instant find the two samples after
its base point in the buffer.

A span is *valid* when both of its windows were captured with ``adc_valid``
high. Span 0 is therefore never valid, because window ``-1`` was not
captured. An invalid span is still interpolated (from the zero samples) and its
symbols are still delivered, but neither loop filter moves on it.

Timing NCO
----------

The NCO holds the position ``tau`` of the next symbol instant within the span,
and the symbol period ``P``, both unsigned with 16 fractional bits in units of
one sample. ``P_NOMINAL`` is 2.0 (``131072``). At window 0, ``tau = 0`` and
``P = P_NOMINAL``.

For span ``n``, with ``tau_n`` and ``P_n``::

    u[k] = tau_n + k * P_n                     k = 0 .. 5
    lane k carries a symbol when u[k] < 8 * 2**16       (k = 0 .. 4)
    K_n  = number of such lanes                (3, 4 or 5)
    tau_{n+1} = u[K_n] - 8 * 2**16

Symbol lane ``k`` has base ``m = u[k] >> 16`` and fraction
``mu = (u[k] >> 10) & 63``. Its mid-symbol instant is
``w[k] = u[k] - (P_n >> 1)``, which can be negative, with base
``m' = w[k] >>> 16`` (from -2 to 7) and fraction ``mu' = (w[k] >>> 10) & 63``.
``P`` is kept within ``P_NOMINAL +- 256`` (about 1,950 ppm), so ``K_n`` is
always 3, 4 or 5, and the stream never outruns the symbol ring, which takes at
most 257 words in 256 cycles (4.016 symbols a cycle, against 4.008 at the
shortest period).

Interpolator
------------

Each lane and rail is interpolated from four samples around its base index
``j`` with a Farrow structure of the piecewise-parabolic filter at
``alpha = 1/2``. The coefficients are formed for every base index before the
lane's multiplexer::

    c2 = b[j+2] - b[j+1] - b[j] + b[j-1]
    c1 = 3*b[j+1] - b[j+2] - b[j] - b[j-1]
    c0 = b[j]

and the interpolant follows in two multiply stages::

    t = (c1 * 64 + c2 * mu) >>> 2
    a = c0 * 2048 + t * mu
    y = sat_W((a + 2**(16 - W)) >>> (17 - W))

``a`` is 2,048 times the interpolated sample, so ``y`` carries ``W - 6``
fractional bits. With ``W = 6`` the interpolant has the ADC's own scale and
ranges from -32 to 31. With ``W = 7`` it would range from -64 to 63, one LSB
being half a sample step. Symbol lanes use ``(j, mu) = (m + 6, mu)``, mid
lanes ``(m' + 6, mu')``. A lane that carries no symbol still computes, and its
value is ignored.

Costas loop and tuning word
---------------------------

For each symbol lane ``k`` that carries a symbol, with interpolants ``yi`` and
``yq``, the decision-directed phase detector gives ``d = yq`` if ``yi >= 0``
and ``d = -yq`` otherwise. Per span, ``e_n`` is the sum of ``d`` over those
lanes. On a valid span::

    pp_n   = e_n * COSTAS_KP
    ip_n   = e_n * COSTAS_KI
    int_n  = sat_24(int_{n-1} + ip_n)
    tune_n = sat_16((int_n >>> COSTAS_I_SHIFT) + (pp_n >>> COSTAS_P_SHIFT))

The gains are unsigned 8-bit register fields. ``COSTAS_I_SHIFT`` is
``W + 1`` and ``COSTAS_P_SHIFT`` is ``W - 5``, because the phase error grows
with the interpolant's scale. The gain registers therefore mean the same loop
at every allowed width. On an invalid span
``int`` and the tuning word hold. The integrator and the tuning word are 0
while the datapath is idle.

``tune_word`` is ``tune_n`` in two's complement, and ``tune_strobe`` is high in
the cycle after each update from a valid span, whether or not the value
changed. A positive tuning word raises
the local laser's frequency, which turns the received constellation clockwise
(the phase of the samples falls). 0 is mid-scale, the laser's nominal
frequency.

Gardner timing loop
-------------------

For each symbol lane ``k`` that carries a symbol, the timing error is::

    g = ym_i * (yp_i - y_i) + ym_q * (yp_q - y_q)

where ``y`` is the lane's symbol interpolant, ``ym`` its mid-symbol
interpolant, and ``yp`` the previous symbol (lane ``k - 1``, or for lane 0 the
last symbol of the previous span; zero before symbol 0). ``G_n`` is the sum of
``g`` over the lanes, and 0 on an invalid span, so there the integrator holds
and the proportional term drops out. The loop filter is::

    prop_n = G_n * TIMING_KP
    acc_n  = sat_28(acc_{n-1} + G_n * TIMING_KI)
    P'_n   = P_NOMINAL + (acc_n >>> TIMING_I_SHIFT) + (prop_n >>> TIMING_P_SHIFT)
    P      = P'_n clamped to [P_NOMINAL - 256, P_NOMINAL + 256]

``TIMING_I_SHIFT`` is ``2W + 2`` and ``TIMING_P_SHIFT`` is ``2W - 4``, since
the timing error grows with the square of the interpolant's scale. A late
sampling instant gives a negative ``G`` and so a shorter period. The
period that span ``n`` uses is the one computed from span ``n - 9``
(``TIMING_DELAY = 9`` spans); the first nine spans use ``P_NOMINAL``. The
delay is the pipeline from the sample buffer through the NCO's own register,
and the model holds exactly the same.

Symbol stream
-------------

The symbols of span 0, 1, 2, ... in lane order form the symbol stream
``y(g)``, numbered from ``g = 0``. Every span adds ``K_n`` symbols. The stream
feeds the block estimator and the symbol ring at the same time.

Viterbi-Viterbi block estimator
-------------------------------

Blocks cover the stream back to back from symbol 0. Block ``b`` has length
``N_b``, the BLOCK_LENGTH setting at the moment the estimator starts the
block, so a new setting takes effect at the next block boundary. ``N`` is any
value from 64 to 1,024.

Each symbol is squared, ``sr = yi*yi - yq*yq`` and ``si = 2*yi*yq``, and the
squares are summed over the block into ``SR`` and ``SI`` (no overflow at any
``W``). The sum is then normalized by a shift: with ``L`` the bit length of
``max(|SR|, |SI|)``, ``r = max(0, L - 14)``, ``X = SR >>> r`` and
``Y = SI >>> r``.

A vectoring CORDIC of 12 iterations gives the angle ``A`` of ``(X, Y)``::

    if X < 0:  X, Y, A = -X, -Y, 8192   else  A = 0
    for i in 0 .. 11:
        if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + T[i]
        else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - T[i]
    A = A mod 2**14

with ``T[i] = round(2**14 * atan(2**-i) / (2*pi))``, that is 2048, 1209, 639,
324, 163, 81, 41, 20, 10, 5, 3 and 1. The block's phase, modulo half a turn,
is ``h = A >> 1`` (0 to 8,191). Block 0 takes the candidate nearest zero,
``theta_0 = (((h_0 + 4096) mod 8192) - 4096) mod 2**14``, so that a small
residual phase of either sign keeps the polarity that the Costas loop locked
to. The halved angle
leaves the usual BPSK sign ambiguity, so a whole stream of decisions can come
out inverted, and the FEC resolves it from its frame alignment. Each later
block is unwrapped against the one before::

    d_b     = ((h_b - theta_{b-1} + 4096) mod 8192) - 4096
    theta_b = (theta_{b-1} + d_b) mod 2**14

A block whose sums are both zero (all its samples invalid, for example) has
no angle. It takes ``d_b = 0``, so ``theta_b = theta_{b-1}``, or 0 for block 0.

For each block after the first, the estimator also forms the reciprocal of
the distance between the two centres, ``rcp_b = floor(2**20 / (N_{b-1} + N_b))``
by a serial divider, and the slope ``sigma_b = (d_b * rcp_b) >>> 8`` in units
of ``2**-12`` phase LSB per half symbol; ``sigma_0 = 0``. The estimate queue
entry of block ``b`` holds ``theta_b``, ``N_b`` and ``sigma_b``.

The estimator accepts a new block every 12 clk_smp cycles at least (a 64-symbol
block at five symbols a cycle), so a serial divider must give its 14 quotient
bits in that time or start as soon as ``N_b`` is known. Its latency, from the cycle in which the last
symbol of a block enters it to the cycle in which the queue entry can be read,
is under 100 cycles.

Symbol ring
-----------

Symbols wait in a ring of three banks while their estimates are formed. Each
bank is a pair of 256x32 single-port SRAMs, one for I and one for Q. Ring word
``w`` holds symbols ``4w`` to ``4w + 3`` of one rail, symbol ``4w + k`` in bits
``[8k+7:8k]`` sign-extended to 8 bits, and lives in bank ``(w div 256) mod 3``
at address ``w mod 256``.

The writer packs the stream into words and writes one word a cycle, two when
the pair straddles a bank boundary (the last word of one bank and the first of
the next). The reader reads word ``w`` only when at least ``w + 257`` words
have been written and every estimate that the word's symbols need is in the
queue (below). It also reads two words in a cycle only across a bank
boundary. So the writer and the reader never address the same bank in one
cycle, the reader trails the writer by 257 to 511 words, and the ring never
overflows while the estimator's latency stays under 127 cycles. The reader
never waits for the FEC. An assertion in each bank wrapper flags a cycle with
both a write and a read.

The estimate queue holds an entry from the moment its block's estimate is
formed until the derotator has finished the block. At N = 64 a lag of 511
words is 2,044 symbols, or 32 blocks, so up to 33 entries are live. The queue
has ``ESTIMATE_QUEUE_DEPTH`` = 36 entries, and an assertion flags overflow.

Derotator
---------

Symbol ``g`` lies in block ``b`` at index ``i``. With ``c = 2i + 1 - N_b``
(twice its distance from the block's centre), its phase is interpolated
linearly between the block's estimate and the neighbour's::

    sigma = sigma_b      if c < 0    (first half: towards block b - 1)
    sigma = sigma_{b+1}  if c >= 0   (second half: towards block b + 1)
    phi   = (theta_b + ((c * sigma + 2048) >>> 12)) mod 2**14

So a symbol of the first half needs estimate ``b``, and one of the second half
estimate ``b + 1``. At ``N = 1,024`` the wait for the centre symbol is 1.5
blocks (384 words) plus the estimator's latency.

The symbol is derotated by ``phi`` and only the real part is kept::

    q  = ((phi + 16) >> 5) mod 512
    r  = yi * COS[q] + yq * SIN[q]
    soft = -clamp((r + 2**(s - 1)) >>> s, -7, 7),   s = W + SOFT_SHIFT

with ``COS[q] = round(127 * cos(2*pi*q/512))`` and
``SIN[q] = round(127 * sin(2*pi*q/512))``. The FEC takes a positive soft
decision for the symbol -1 (bit 1) and a negative one for the symbol +1
(bit 0), and the magnitude is the confidence. A decision is therefore +k for
the symbol -1 and -k for the symbol +1, with k from 0 to 7. -8 is never
sent. Zero samples give 0, the weakest decision. The symbol is the one that
the loops resolved: a stream locked half a turn off comes out inverted in
either release, and the FEC resolves that from its frame alignment, as
above.

The negation is release 1.1's change. Release 1.0 sent the clamped value
itself, positive for the symbol +1. Release 1.1 negates it after the rounding
and the clamp, so every decision is exactly the two's complement negation of
release 1.0's for the same input.

.. list-table:: Soft decisions of the two releases
   :header-rows: 1

   * - symbol and confidence
     - release 1.0
     - release 1.1
   * - +1, full
     - +7 (0x7)
     - -7 (0x9)
   * - +1, weak
     - +2 (0x2)
     - -2 (0xE)
   * - none (zero samples)
     - 0 (0x0)
     - 0 (0x0)
   * - -1, weak
     - -3 (0xD)
     - +3 (0x3)
   * - -1, full
     - -7 (0x9)
     - +7 (0x7)

Soft output
-----------

Decisions leave in stream order, eight to a 32-bit word: ``soft_data[4k+3:4k]``
of word ``v`` is the decision of symbol ``8v + k``. Words cross to clk_fec in a
two-port 256x32 FIFO. When the FIFO is full, or its write side is being
cleared by a reset of the clk_fec side, each completed word is discarded
whole, counted in DROPPED_WORDS, and flagged in the sticky STATUS bit. The
FIFO absorbs a stall of ``soft_ready`` of up to 400 clk_fec cycles at the full
symbol rate.

Pipeline and latency
--------------------

The ADC-to-tuning path sits inside the phase-lock loop, so its stages are
fixed. We count a sample captured by edge ``n`` that first reaches a tuning
word launched by edge ``m`` as ``m - n + 1`` cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - register stage
   * - n
     - adc_capture: ADC word and valid at the pins
   * - n + 1
     - sample select: coefficients for every base index, lane multiplexers
   * - n + 2
     - Farrow first term ``t``
   * - n + 3
     - Farrow second term, rounded and saturated interpolants
   * - n + 4
     - phase error: sign flip and five-lane sum ``e``
   * - n + 5
     - products ``pp`` and ``ip``
   * - n + 6
     - PI sum with saturation: tuning word output register

Span ``n`` is complete at edge ``n + 1`` for samples of window ``n`` that its
instants reach. A sample near the end of window ``n`` whose only instants fall
in span ``n + 1`` waits one more cycle. The latency is therefore 7 cycles for
most samples and 8 for the worst, against the limit of 8. The NCO works one
span ahead, so no stage of this path waits for the timing loop.

Loop constants and defaults
---------------------------

The shifts and the reset values of the gains stand in ``rtl/icecap_crx_pkg.sv``
and are chosen with the model so that the loops lock from an arbitrary
starting phase with the plant described in :doc:`model`. That plant assumes a
tuning gain of 500 Hz per LSB and three cycles from the tuning pins to the
samples. The whole phase loop then has about ten spans of delay, which limits
the pull-in range of the Costas loop to about 1.7 MHz whatever the gains, so
the laser's coarse control must bring the offset within 1.2 MHz before
the loop is closed.

Configuration changes while running
-----------------------------------

A configuration field reaches the datapath 6 to 25 clk_smp cycles after the
edge that completes its APB write, at the rated clocks. A second write to the
same register before the held copy is taken replaces the first, whose value
then never reaches the datapath. New gains act from the next span after they arrive, a new block
length from the next block that starts, and a new soft shift from the next
decision that the quantizer forms. Software that needs a defined switching
point changes gains while adc_valid is low, and the testbench does so.

Sizes
-----

The planned size is 64,000 logic cells, the size measured at the narrowest
allowed symbol width (6 bits), against a first estimate of 32,000. The run
record "Synthesis cell count and the symbol width" measured 69,382 logic cells
at width 7 and 64,139 at width 6, with 6,221 flip-flops, and the record
"First placement of the full RTL" counted 64,130 at width 6 once buffers and
ties were left out. The first estimate was half that, because the
interpolator alone forms 20 interpolants a cycle with two multiply stages
each, and the kit has no full-adder cell, so every adder bit costs three to
five cells.

After the swap to scan flops the standard cells take 968,587 um2. The seven
SRAMs take 393,198 um2 (six of 416.64 x 118.78 um and one of
702.83 x 136.97 um). At 54% starting utilization the core needs
(968,587 + 393,198) / 0.54 = 2,521,824 um2, which at 1.6:1 gives a core of
2,010.7 x 1,255.0 um and a die of 2,018.4 x 1,262.5 um.

The FIFO holds 256 words in the SRAM and four in registers. The datapath
completes a word every two clk_smp cycles, 68.75 million words a second, so a
stall of soft_ready fills 0.55 words per clk_fec cycle, and the FIFO covers a
stall of about 460 clk_fec cycles from empty, so the plan's 400 cycles leave
about 60 cycles of margin for the words already queued when the stall starts. The ring holds
768 words and the reader trails by 257 to 511 of them, as derived in the
section on the symbol ring.

Floorplan
---------

The three bank columns stand along the north edge, centred on the core, 80 um
apart. In each column the Q SRAM sits at the north edge with its pins facing
south, and the I SRAM under it is mirrored so that its pins face north, across
a 60 um channel that holds the bank's address, write-data and read-data
registers. The FIFO SRAM lies in the south-east, 128.5 um above the core
edge, with its pins facing south towards the FEC pins. Every SRAM has a
10 um halo. The pins follow the pin-order files in ``flow/pins/``: the ADC
bus in bit order from the west end of the south edge, then adc_valid,
clk_smp, rst_smp_n, the tuning word and strobe, and the FEC group last. APB
enters from the north edge near the north-east corner, and the test pins from
the east edge. Signals use Metal2 to Metal5.

Power
-----

The power grid has Metal1 rails along the rows and TopMetal1 straps 4 um wide
every 75 um running north to south, which are the block's supply pins. The
Metal1 rails reach TopMetal1 through their own via stacks. Metal5 straps
(2.2 um wide every 30.24 um) stand only over the SRAMs, where they cross the
SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and take vias down to
them and up to TopMetal1.

Keeping Metal5 out of the core grid is a decision, not an open item. The plan
put Metal5 straps into the core grid as well, running east to west. The grid
generator expects the rails to join the next strap layer of the grid, but
Metal5 runs parallel to the Metal1 rails, so the two never cross and every gap
between two Metal5 straps counts as an unconnected channel. On the full-size
floorplan it found 64 such channels and built no grid (PDN-0179, run record
"Where the Metal5 power straps go"). Since the rails reach TopMetal1 directly,
core straps on Metal5 would add nothing for the standard cells and would only
take tracks. Off the SRAMs Metal5 therefore stays free for signals, and it is
the only horizontal layer that can cross the SRAMs. With the straps over the
SRAMs alone the grid builds, and every shape of VDD and VSS is connected
(PSM-0040).

The static IR drop must stay within 2% of the supply per rail for the whole
chip. The block's own drop was computed at the typical corner with the
workload's power and ideal feeds where the chip's TopMetal2 is assumed to
cross the TopMetal1 straps, every 150 um. The assumption in full and the
share left for the chip's grid are in :doc:`integration` (Power).

.. list-table:: Static IR drop per rail (run signoff-release)
   :header-rows: 1

   * - rail
     - drop
     - of the 1.2 V supply
   * - VDD
     - 1.21 mV
     - 0.101%
   * - VSS
     - 1.49 mV
     - 0.124%

Clocking
--------

Each functional clock passes its clock multiplexer, which selects scan_clk in
scan mode and is the root of its tree. clk_smp's tree spans the whole die,
clk_fec's serves the FIFO's read side in the south-east, and pclk's the APB
registers in the north-east. In scan mode all three trees run from scan_clk,
so its skew target of 0.6 ns spans every register of the block. We budget a
spread of at most 0.45 ns within each tree, port registers clocked at most
0.15 ns early, and tree means within 0.1 ns of each other at every corner.
The scan branches are padded with clock buffers and wire rather than delay
cells, because those scale differently across corners.

Hold at the ADC inputs is the main risk. At the fast corner the data can
change 0.3 ns after the clock at our pin, while the capture registers see the
whole insertion delay of clk_smp. With an insertion delay of ``L`` and a
register hold time near 0.05 ns, each of the 97 inputs needs about
``L - 0.3 + 0.1`` ns of delay in front of its register, which the hold repair
places next to the pins. At ``L`` = 1.5 ns that is about 1.3 ns an input,
four or five delay cells, or about 6,000 um2 for all of them, against a hold
budget of 8% of the standard-cell area (77,000 um2).

Releases
--------

Release 1.1 differs from release 1.0 only in the sign of the soft decisions
(see Derotator). It is built as a functional ECO on release 1.0's routed
database, so release 1.0's RTL in ``rtl/`` stays as it is, and make still
builds release 1.0 from it. The negation is the patch
``eco/soft_sign.patch`` to ``soft_quantizer``. ``make eco-rtl`` applies it to
a copy of ``rtl/`` in ``build/eco/src/rtl/`` and writes the copy's design
description beside it. The quantizer lies between the derotator's real-part
registers and its decision registers, so no register is added or removed.
Ports, pin order, port budgets, the FIFO, stalls, drop counting, the
register map, throughput and latency are release 1.0's.
