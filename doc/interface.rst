Icecap-CRX interface
====================

Icecap-CRX has four interfaces on three asynchronous functional clocks and a
test interface on its own clock. The front end and the FEC abut the south
edge with fixed pins, the terminal controller's APB bus enters from the north
edge, and the chip's test controller from the east edge. All delays are
referred to the clock at our pin.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - clk_smp
     - in
     -
     - sample clock / 8, 137.5 MHz
   * - rst_smp_n
     - in
     - async
     - clk_smp domain reset, active low
   * - adc_data[95:0]
     - in
     - clk_smp
     - eight samples per rail, ``[12s+5:12s]`` I and ``[12s+11:12s+6]`` Q of
       sub-ADC s, s = 0 the oldest, two's complement
   * - adc_valid
     - in
     - clk_smp
     - the word is valid; a word with adc_valid low counts as zero samples
   * - tune_word[15:0]
     - out
     - clk_smp
     - laser tuning word, two's complement, 0 is mid-scale, positive raises
       the local laser's frequency
   * - tune_strobe
     - out
     - clk_smp
     - high in each cycle after tune_word was loaded from a valid span
   * - clk_fec
     - in
     -
     - FEC clock, 125 MHz
   * - rst_fec_n
     - in
     - async
     - clk_fec domain reset, active low
   * - soft_data[31:0]
     - out
     - clk_fec
     - eight soft decisions, ``[4k+3:4k]`` the k-th oldest, two's complement
       from -7 to +7, positive for the symbol -1 (bit 1) from release 1.1
       on (release 1.0: positive for the symbol +1)
   * - soft_valid
     - out
     - clk_fec
     - soft_data holds a word
   * - soft_ready
     - in
     - clk_fec
     - the FEC takes the word; a word moves on a rising edge with both high
   * - pclk
     - in
     -
     - APB clock, 50 MHz
   * - presetn
     - in
     - async
     - pclk domain reset, active low
   * - psel, penable, pwrite, paddr[11:0], pwdata[31:0]
     - in
     - pclk
     - AMBA 3 APB request
   * - prdata[31:0], pready, pslverr
     - out
     - pclk
     - AMBA 3 APB response
   * - scan_clk
     - in
     -
     - scan clock, 25 MHz, drives every register when test_mode is high
   * - test_mode
     - in
     - static
     - selects scan_clk for all three trees and bypasses the reset
       synchronizers
   * - scan_en
     - in
     - scan_clk
     - shift enable
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - scan_clk
     - eight scan chains; scan_out is 0 while test_mode is low

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget at our pin
   * - adc_data, adc_valid
     - func
     - input, 0.3 ns min, 3.3 ns max after clk_smp
   * - tune_word, tune_strobe
     - func
     - output, 0 ns min, 2.9 ns max
   * - soft_data, soft_valid, soft_ready
     - func
     - 3.6 ns each way, 0 ns min
   * - APB
     - func
     - 10 ns each way, 0 ns min
   * - every port
     - scan
     - 20 ns each way on scan_clk, 0 ns min

Inputs are driven by an sg13g2_buf_4 and outputs see 10 fF.

Datapath at the ports
---------------------

After a clk_smp reset the tuning word is 0, tune_strobe is low, and the
datapath is idle until the configuration transfer that follows the reset has
arrived. The first ADC word with adc_valid high after that is window 0 of the
specification. Words offered before it, such as one in the first cycle after
rst_smp_n releases, are ignored. From window 0 on, every clk_smp cycle is a
window. A word with adc_valid low counts as zero samples, both loop
integrators hold, and the symbols still reach the FEC. A symbol whose four
samples all come from invalid words gives the decision 0. One next to a valid
word is interpolated from the valid samples and the zeros, so it can be weak
but non-zero.

Release 1.1 sends every soft decision with the FEC's sign, +k for the
symbol -1 and -k for the symbol +1 at confidence k, which is the negation of
release 1.0's decision. Nothing else changes at the ports. The two releases
are compared in :doc:`specification` (Derotator).

After a clk_smp reset tune_word returns to 0 with tune_strobe low, and no
strobe follows until the first valid span after the restart. A DAC that loads
on the strobe therefore keeps its last value through a clk_smp reset.

A tuning word is launched seven cycles after the capture of the last window
that it depends on for most samples, and eight for the worst sample position
and timing phase (:doc:`specification`, Pipeline and latency). tune_strobe is
high in each cycle after tune_word was loaded from a valid span, whether or
not its value changed.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - gain write while running
     - The new gains act from the first span after the configuration
       arrives, within about 25 clk_smp cycles of the edge that completes
       the APB write. The span is not
       defined more closely, so software changes gains while adc_valid is
       low, or accepts a step of a few spans.
   * - block-length write near a block boundary
     - The length is sampled when the estimator starts a block. A new value
       acts from the first block that starts after it arrives, and every
       symbol is derotated with its own block's estimates either way.
   * - APB write during a configuration transfer
     - The held copy does not change while a transfer is in flight. The
       write sets the dirty flag and a second transfer follows.
   * - FIFO read and write in the cycle it fills or empties
     - See Soft-decision FIFO. The full flag and soft_valid change only on
       their own clock's edges, and no word is both delivered and dropped.
   * - ring writer and reader at one bank
     - Cannot happen: the reader trails the writer by 257 to 511 words.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - rst_smp_n
     - The datapath, the symbol ring, the estimate queue and the FIFO's write
       side return to idle, and the clk_smp configuration takes its reset
       values at once, two to three pclk cycles before SNAPSHOT bit 1 shows
       the reload as pending (an order that is free), and the symbols in the ring are lost. The tuning
       word goes to 0. The FIFO read side is cleared through the handshake,
       so the words in the FIFO are lost too. The APB registers keep their
       values and are sent again, and the datapath starts from window 0 when
       they have arrived.
   * - rst_fec_n
     - The FIFO's read side and the soft output are reset and soft_valid is
       low. The datapath runs on. Words completed while the FIFO is cleared
       are discarded and counted in DROPPED_WORDS.
   * - presetn
     - The APB registers take their reset values, and pready is low during
       the reset and for two to three pclk cycles after presetn rises (the
       reset synchronizer and one more cycle). The transfer that follows
       carries the reset values to the datapath. Gains change from the span
       after arrival and the block length from the next block. A clearing
       snapshot that was in flight when presetn asserted can still clear the
       counters in the clk_smp domain while its answer is lost, so the words
       it counted are not reported. A configuration transfer in flight when
       presetn asserts may still reach the datapath before the reset values,
       or be lost.

APB registers
-------------

The register block sits on pclk and answers every access with pclk logic alone.
A read never waits for clk_smp. Configuration reaches the datapath through a
held copy that is sent to the clk_smp domain, and status comes back only
through an explicit snapshot.

Bus timing
~~~~~~~~~~

The block follows AMBA 3 APB with zero wait states. ``pready`` comes from a
register that is 0 while ``presetn_sync`` is asserted and becomes 1 on the first
pclk rising edge after release. It stays 1 until the next reset. An access whose
access phase falls in the first cycle after release therefore takes exactly one
wait state, and no access can complete while the pclk domain is in reset.

``prdata`` and ``pslverr`` are registered. They are loaded at every pclk edge
at which ``psel`` is high and the transfer does not complete, so the value
seen in the access phase is the register contents at the end of the setup phase
(or of the last wait state). Outside a transfer both are 0. A write takes effect
at the edge that completes the access phase.

``paddr[1:0]`` are ignored. An address whose ``paddr[11:2]`` is above 8 is unmapped, and an access
to it completes with ``pslverr`` high and, for a read, ``prdata`` 0. Writes to
read-only registers complete without error and change nothing. Bits not listed
in the table read 0 and ignore writes.

Register map
~~~~~~~~~~~~

========  =============  ======  ==============  =================================================
Offset    Name           Access  Reset           Fields
========  =============  ======  ==============  =================================================
0x000     ID             RO      0x1CEC0001      [31:0] block identification
0x004     BLOCK_LENGTH   RW      256             [10:0] Viterbi-Viterbi block length N
0x008     COSTAS_GAIN    RW      KP 80, KI 48    [7:0] KP, [15:8] KI, unsigned
0x00C     TIMING_GAIN    RW      KP 64, KI 16    [7:0] KP, [15:8] KI, unsigned
0x010     SOFT_SHIFT     RW      3               [2:0] soft-decision shift
0x014     SNAPSHOT       RW      0               write: [0] request, [1] clear at snapshot;
                                                 read: [0] snapshot pending, [1] configuration
                                                 transfer pending
0x018     STATUS         RO      0               [0] drop sticky flag, [1] configuration loaded in
                                                 clk_smp, both from the last snapshot
0x01C     DROPPED_WORDS  RO      0               [15:0] discarded FIFO words, from the last snapshot
0x020     TUNE_WORD      RO      0               [15:0] tuning word, from the last snapshot
========  =============  ======  ==============  =================================================

The gain reset values come from the package (``COSTAS_KP_RESET``,
``COSTAS_KI_RESET``, ``TIMING_KP_RESET`` and ``TIMING_KI_RESET``), and the table
shows their present values. A write to BLOCK_LENGTH compares the whole 32-bit ``pwdata`` as an
unsigned number: below 64 stores 64, above 1,024 stores 1,024, anything else
stores ``pwdata[10:0]``. For example 0x80000100 stores 1,024 and 63 stores 64.

Every register resets with ``presetn_sync`` alone. A clk_smp reset leaves the
registers as they are and causes a new configuration transfer.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The pclk side keeps a held copy of all six configuration fields and a request
toggle. A write to any of BLOCK_LENGTH, COSTAS_GAIN, TIMING_GAIN or SOFT_SHIFT
sets a dirty flag, even if the value does not change. When dirty is set, the
link is up (see below) and no transfer is in flight, one pclk edge copies the
live registers into the held copy, flips the request toggle and clears dirty. A
write in that same cycle leaves dirty set, so a second transfer follows. The held
copy never changes while a transfer is in flight.

The clk_smp side synchronizes the request toggle, uses it one cycle later, and on
a change copies the held copy into the ``cfg_*`` outputs in one edge, sets
``cfg_loaded`` and returns the toggle value as its acknowledge. The pclk side
sees the transfer finished when the synchronized acknowledge, again used one
cycle late, equals the request.

SNAPSHOT bit 1 reads 1 while dirty is set, a transfer is in flight, or the link
is down. Once software reads it as 0, the ``cfg_*`` outputs equal the registers
as read back, except in the first three pclk cycles after rst_smp_n asserts.
Between a write and that point the datapath runs either the old tuple or the
new one, never a mix. Each loop takes the gains at its own product stage, so
the timing loop can switch one span before the Costas loop.

Status snapshot
~~~~~~~~~~~~~~~

A write to SNAPSHOT with bit 0 set is accepted only when no snapshot is pending.
It stores bit 1 as the clear flag and sets pending. A write while pending,
including one whose completing edge coincides with the arrival of the previous
snapshot, is ignored entirely, clear bit included. A write with bit 0 clear does
nothing.

When the link is up, the pclk side flips the snapshot request toggle. On the
change the clk_smp side raises ``stat_clear`` for exactly one clk_smp cycle if
the clear flag is set. At the edge that ends that cycle it loads
``stat_dropped_words``, ``stat_drop_sticky``, ``stat_tune_word`` and
``cfg_loaded`` into its snapshot registers and flips its acknowledge. The counters
clear on the same edge that is captured, so every discarded word is counted in
exactly one snapshot (a word dropped in that cycle starts the new count). The
pclk side copies the snapshot into STATUS, DROPPED_WORDS and TUNE_WORD when the
acknowledge arrives, and clears pending.

If clk_smp is stopped or in reset, the request stays pending and reads return
the previous snapshot. A pending request is sent again after the link comes back
up, so a request whose answer was lost to a clk_smp reset is served again (with
the clear, if set, applied a second time to the freshly reset counters).

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

After either reset the two sides run a clear handshake before any toggle is
used. Each side drives a clear request, reset to 1, and echoes the other side's
synchronized request as a clear acknowledge, reset to 0. A side drops its own
request when it sees the acknowledge, and its link is up when its own request,
the acknowledge it sees, the request it sees and its own echo are all 0. While
its link is down, the pclk side holds both request toggles at 0 and sets dirty,
and the clk_smp side holds both acknowledge toggles at 0 and answers nothing.
When the links come up, every toggle is 0 on both sides.

A presetn reset proceeds as follows:

#. ``presetn_sync`` asserts. Every pclk register returns to its reset value,
   dirty is set and the pclk clear request rises. The held copy and the stored
   clear flag have no reset, so they keep their values.
#. The clk_smp side sees the request, answers nothing and holds its acknowledge
   toggles at 0. The ``cfg_*`` outputs keep the last configuration and
   ``cfg_loaded`` stays high. The request toggles fall at the same instant as
   the clear request rises, and they are used one cycle later, so that move
   is never taken as a transfer.
#. The pclk side sees the echo and drops its request. The clk_smp side drops its
   echo, and both links come up.
#. The pclk side starts the transfer that dirty calls for, and the clk_smp side
   loads the register reset values.

A reset of clk_smp alone (for example while its acknowledge toggle is 1)
proceeds as follows:

#. ``rst_smp_n_sync`` asserts. The ``cfg_*`` outputs take the reset values of
   the package, ``cfg_loaded`` falls, ``stat_clear`` is 0 and both acknowledge
   toggles are 0. The snapshot registers have no reset and keep their values.
#. The pclk side sees the clk_smp clear request, holds its request toggles at
   0, sets dirty and keeps any snapshot request pending. Registers stay readable
   and writable.
#. After release the handshake completes as above, the pclk side sends the
   configuration, and ``cfg_loaded`` rises with the copy. The datapath stays
   idle until then. A pending snapshot is sent again at the same time, in
   either order, so its STATUS bit 1 may read 0.

Both resets at once run both handshakes independently. The register values
then match reset values on both sides once SNAPSHOT bit 1 reads 0.

Every signal that crosses goes through a two-stage synchronizer, except the
held copy, the clear flag and the snapshot registers. These are held data
that are sampled only in a cycle selected by a synchronized toggle.

Soft-decision FIFO
------------------

The FIFO carries soft decisions from the derotator (clk_smp) to the FEC
(clk_fec) through the two-port SRAM ``u_fifo_ram``, port A written on clk_smp
and port B read on clk_fec.

Write side
~~~~~~~~~~

``dec_count`` gives the number of decisions offered in a clk_smp cycle: 0 none,
1 four in ``dec_data[3:0]``, 2 eight in ``dec_data[7:0]``. The value 3 is treated
as none. Decisions are packed in arrival order, ``soft_data[4k+3:4k]`` holding
the k-th oldest decision of a word, and four decisions wait for the next four.
At most one word completes in a cycle, and the packer never stops.

A completed word is written to the SRAM one cycle after its last decisions arrive
if the SRAM part is not full and the write side is running. Otherwise the whole
word is discarded. ``stat_dropped_words`` counts discarded words and saturates at
65,535, and ``stat_drop_sticky`` is set by the first one. Both clear with
``rst_smp_n_sync``, or on the edge that ends a ``stat_clear`` cycle. If a word is
discarded in that cycle, the count restarts at 1 and the flag stays set. No word
is both written and counted.

Read side
~~~~~~~~~

``soft_data`` and ``soft_valid`` come straight from registers, and a word
transfers on a clk_fec rising edge with ``soft_valid`` and ``soft_ready`` both
high. While ``soft_valid`` is high without a transfer, ``soft_valid`` and
``soft_data`` hold. ``soft_valid`` falls without a transfer only when the read
side is cleared by a reset of either side.

A word is fetched from the SRAM when one is stored and a register slot is free
for it without counting on a transfer in the same cycle. The SRAM data is
captured at its pins one cycle after the fetch and moves on the next edge to the
output register, or to a three-word buffer while the output register is full.
From a word's write on clk_smp to ``soft_valid`` there are one clk_smp cycle and
about five clk_fec cycles. With ``soft_ready`` held high the FIFO delivers one
word per clk_fec cycle.

The capacity is 256 words in the SRAM plus four in registers (the output register
and the three buffer words). With ``soft_ready`` low and words arriving, exactly
260 words are accepted before the first discard. Full means the SRAM part is
full, as seen by the write side through the synchronized read pointer. The flag
is set on the edge of the write that fills the SRAM. It is cleared
about four clk_smp cycles after the read side fetches a word.

The pointers are nine bits and cross in Gray code through two-stage
synchronizers. Each side converts the synchronized pointer to binary in one more
register. A pointer is published one cycle after the SRAM write or fetch it
counts.

Resets
~~~~~~

``rst_smp_n_sync`` resets the write side and ``rst_fec_n_sync`` the read side.
Either one empties the FIFO. Each reset reaches the other side only through its
clear request, which uses the same handshake as the register link. While a side's
handshake link is down, that side holds its pointers and published Gray pointer
at 0. The write side discards and counts every completed word, and the read side
holds ``soft_valid`` low, fetches nothing and drops what it has buffered. A side
runs again when its link is up, and by then both pointers and both synchronized
copies are 0.

A reset of the read side alone proceeds as follows:

#. ``rst_fec_n_sync`` asserts. ``soft_valid`` falls at once, the read pointer
   and buffer empty, and the read clear request rises.
#. Within about three clk_smp cycles the write side sees the request, clears
   its pointer and starts discarding (and counting) completed words. Words
   written in those few cycles are lost with the rest of the FIFO contents and
   are not counted.
#. After release the read side sees the echo and drops its request. The write
   side drops its echo, and both sides run. ``soft_valid`` is 0 in every cycle
   from the reset to the first word written after the restart.

A reset of the write side alone proceeds as follows:

#. ``rst_smp_n_sync`` asserts. The packer, pointer and counters reset, and the
   write clear request rises. Words offered during the reset are neither written
   nor counted.
#. The read side sees the request within four clk_fec edges and then drops
   ``soft_valid``, empties its buffer and clears its pointer. Words that
   transfer before then belong to the stream that the reset ended.
#. After release, completed words are discarded and counted until the handshake
   completes. Then writing resumes from address 0.

Because the synchronized pointer of the other side is used one cycle after its
synchronizer, a pointer moved by a reset is never used before that reset's
clear request has been seen. A Gray pointer jumps by more than one bit only while
the other side ignores it.
