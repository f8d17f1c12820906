Verification
============

The top-level testbench ``tb/icecap_crx_tb.sv`` drives Icecap-CRX through
its pins only and compares it bit-exactly with the reference model. It is
written from :doc:`specification` and :doc:`interface`, not from the RTL.
The model (:doc:`model`) has already turned every case into files in
``tests/cases/NAME/``: the ADC windows, the expected tuning output after
every clock edge, the expected soft words in order, and the APB writes with
their cycles. The bench replays the windows open-loop and checks that the
RTL gives exactly the model's outputs. Since the model's plant closed the
phase-lock loop on those same tuning words, the replay is exact for as long
as the tuning words agree, and the bench checks precisely that.

Each run is selected by ``+test=NAME`` and reads its own case folder.
Release 1.1's bench reads the expected soft words from a folder of their own
(see Release 1.1). The sign-off command adds ``+period_ns`` for clk_smp,
which the bench honours in every run but scan_mode.
An optional ``+seed=N`` changes the random FEC stalls and the filler data.
A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line starting with ``BENCH FAIL`` with the time, the cycle or word index,
and the expected and seen values, and a run stops after 20 of them.

Build and run
-------------

Verilator builds the bench with the RTL, the PDK's SRAM models
(``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
their behavioural cores, with ``FUNCTIONAL`` defined) and the standard-cell
models::

    verilator --binary --timing -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
      --top-module icecap_crx_tb rtl/icecap_crx_pkg.sv rtl/*.sv tb/icecap_crx_tb.sv \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/... \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    obj_dir/Vicecap_crx_tb +test=workload +period_ns=7.272

The runs must be started from the repository root, because the case folders
are read by relative path.

Clocks and pin timing
---------------------

The three functional clocks are free-running from unrelated offsets.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - first rising edge
   * - clk_smp
     - 7.272 ns, or ``+period_ns``
     - 1.237 ns
   * - clk_fec
     - 8.0 ns
     - 3.119 ns
   * - pclk
     - 20.0 ns
     - 5.413 ns

Inputs change 1 ns after the rising edge of their clock. Outputs are sampled
on the falling edge, so the bench never races the design's registers. In
every run but scan_mode, scan_clk stays low, and test_mode, scan_en and
scan_in stay at 0.

In scan_mode, test_mode is high from the start and the three functional
clock pins stay low. scan_clk runs at 40 ns (25 MHz) from 1.237 ns, and the
bench runs all three of its domains on it. scan_en and scan_in stay at 0, so
the design captures as in functional mode, and every check below applies
with scan_clk in place of the domain's clock.

Every window outside the case file, and every window of the file with
adc_valid low, carries random data, which the design must treat as zero
samples. At power-up all three resets are asserted together and released one
domain at a time. The configuration writes that the case marks as cycle -1
are made next. The bench then reads SNAPSHOT until its transfer-pending bit
is 0, so the datapath holds the registers' values, and drives window 0 16
clk_smp cycles later. The writes of the case file start at the first pclk
edge after their cycle, one after another.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - tuning output
     - After edge ``n + 6`` of the segment, ``{tune_strobe, tune_word}``
       equals line ``n`` of ``segK_tune.hex``. Edge 0 captures window 0.
       Before edge 6, and from a rst_smp_n until the next window 0, both are
       0.
   * - soft words
     - A word moves on a clk_fec rising edge with soft_valid and soft_ready
       both high. The words are compared in order with ``segK_soft.hex``.
       Words beyond the file are counted and not compared.
   * - soft output timing
     - soft_valid and soft_data change only at a clk_fec rising edge, or when
       rst_fec_n is asserted.
   * - soft_data at rest
     - soft_data is 0 while rst_fec_n is low. Otherwise it changes only at an
       edge after which soft_valid is high, because the output register loads
       only with a word. The read side's clear after a rst_smp_n may load a
       buffered word as it drops it, so the 40 clk_fec cycles after a
       rst_smp_n edge are exempt.
   * - soft handshake
     - While soft_ready is low, soft_valid does not fall and soft_data holds,
       except within 40 clk_fec cycles of a reset edge of either side.
   * - ports in reset
     - soft_valid is low while rst_fec_n is low, and pready is low while
       presetn is low.
   * - APB
     - Every access has a setup phase and an access phase and ends on the
       edge at which pready is high. No access waits, except in the first
       cycles after presetn, and one that waits more than 64 pclk cycles
       stops the run. pslverr is low on every mapped access. Outside a
       transfer prdata and pslverr are 0.
   * - registers
     - After power-up and at the end of the run, ID and every configuration
       register read back their reset value or the last value written. The
       reset values are taken from the package.
   * - snapshots
     - Every snapshot is requested without clear and read once SNAPSHOT bit 0
       is 0. STATUS then shows the configuration loaded, and TUNE_WORD holds
       a value that was on the tuning pins while the snapshot was under way.
   * - scan_out
     - 0 on every clk_smp cycle while test_mode is low.
   * - RTL assertions
     - The design's own assertions (a bank written and read in one cycle,
       estimate queue and FIFO overflow) stop the run when they fire.
   * - watchdog
     - A run stops with a failure after twice its stimulus length plus
       40,000 clk_smp cycles, and waiting for the soft stream ends after
       20,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 12 12

   * - run
     - stimulus
     - checks beyond the common ones
     - design review
     - specification
   * - workload
     - N = 256, default gains, 0 ppm, 14,000 windows. soft_ready stalls at
       random for 1 to 100 clk_fec cycles and is high about 80% of the time,
       but stays high for the 500 clk_smp cycles before each edge of the
       measuring window.
     - Prints ``FIGURE symbols_per_kcycle N``, the soft decisions delivered
       per 1,000 clk_smp cycles over cycles 3,000 to 12,999 after window 0,
       rounded down. The sign-off limit is at least 3,996.
     - 3
     - Soft output, Symbol ring
   * - latency
     - For each of the 40 trials, a rst_smp_n restart, then the windows up
       to window ``n + 15`` with ``adc_data[12s+11]`` of window ``n``
       inverted, then adc_valid low. The case runs at +1,000 ppm.
     - Tuning values before edge ``n`` are compared with the file. The first
       value that differs, after edge ``m``, gives ``m - n + 1``, which must
       equal the model's figure. Only spans that were driven from the file
       are searched, so a flip that changes nothing fails the trial. Prints
       ``FIGURE adc_to_tuning_cycles N``, the worst trial (at most 8).
     - 1
     - Pipeline and latency
   * - offset_fast
     - +1,000 ppm, N = 64, 12,000 windows, short random stalls. A symbol
       amplitude of 28 steps makes the ADC clip, and in 45 of the 55 spans
       with five symbols four samples of one rail are overwritten so that lane 4's
       mid interpolant exceeds full scale (:doc:`model`, Case files).
     - Bit-exact. Five symbols in some cycles. Saturation of the interpolant
       on both rails and with both signs, including lane 4's mid instant,
       which a band-limited signal never drives past full scale.
     - 3, 5
     - Timing NCO, Interpolator, Symbol ring
   * - offset_slow
     - -1,000 ppm, N = 1,024, 12,000 windows, short random stalls.
     - Bit-exact. Three symbols in some cycles.
     - 3, 5
     - Timing NCO, Symbol ring
   * - block_change
     - N = 100, then 768 from a write near cycle 4,000, then 100 from a
       write near cycle 8,000.
     - Bit-exact across both changes.
     - 5, 6
     - Viterbi-Viterbi block estimator, Derotator
   * - stall
     - N = 1,024. soft_ready low for 300 clk_fec cycles from cycle 4,000, and
       for 600 from cycle 7,000.
     - After each stall a snapshot is taken. After the first, DROPPED_WORDS
       is unchanged and the drop flag is clear. After the second, both are
       set, and the words missing from the stream (found by realigning on 16
       words) equal the DROPPED_WORDS increase, so no word is both delivered
       and dropped. The first missing word is the 260th after the last one
       delivered before the stall, which is the FIFO's capacity. Bit-exact
       before and after.
     - 4
     - Soft output
   * - reset_smp
     - Three segments. rst_smp_n is asserted after segment 0 (one write made)
       and after segment 1 (two writes made), with random valid windows
       during the reset and in the first cycle after it, then 100 idle
       cycles.
     - The windows around the reset are ignored and the next segment starts
       from window 0 exactly. Registers read back every earlier write, and
       the bit-exact next segment shows that the datapath runs with them.
       Segment outputs before the reset are a prefix of the file. A snapshot
       requested during the reset reads as pending, the access completes,
       and the snapshot is served after the reset with the drop flag,
       DROPPED_WORDS and TUNE_WORD at 0.
     - 7, 8, 10
     - Sample windows and start
   * - reset_fec
     - soft_ready low for 160 clk_fec cycles from cycle 4,800 to build a
       backlog. rst_fec_n for 16 clk_fec cycles from cycle 5,000, while the
       FIFO still streams that backlog, with soft_ready high during the reset
       and in the first cycle after.
     - A word on each of the 8 edges before the reset, since the FIFO
       delivers one word a cycle from a backlog. soft_valid low and soft_data
       0 during the reset, soft_valid low on the first two edges after
       release. Afterwards the words are one contiguous run of the expected
       stream. The words skipped lie between DROPPED_WORDS and
       DROPPED_WORDS + 264 (the FIFO's 260 words and up to four written
       before the write side sees the clear), and the drop flag agrees with
       DROPPED_WORDS.
     - 4, 7
     - Soft output
   * - reset_apb
     - presetn from cycle 5,008, inside an adc_valid gap of 100 cycles,
       after non-default gains were written. A write is presented during the
       reset.
     - pready low during the reset and in the first cycle after it. The
       access presented in the first pclk cycle after release completes and
       reads the reset value. Every register reads its reset value, the
       configuration transfer ends inside the gap, and the datapath goes on
       bit-exactly with the default gains.
     - 8
     - Loop constants and defaults
   * - adc_gaps
     - Gaps of adc_valid of 1, 10, 100 and 200 cycles. Gains written inside
       gaps. N = 1,023, SOFT_SHIFT = 2.
     - Bit-exact through every gap. pslverr on unmapped addresses (0x024 and
       0xFFC), read and write, with prdata 0. Writes to ID, STATUS,
       DROPPED_WORDS and TUNE_WORD change nothing, and paddr[1:0] are
       ignored. Every configuration register is rewritten with its value and
       read back. SNAPSHOT read right after a request shows it pending, a
       second request is ignored, and no word is dropped. After the compared
       stream, BLOCK_LENGTH is written with 63, 0x80000100, 1,025, 64,
       1,024, 0 and 777 and must read 64, 1,024, 1,024, 64, 1,024, 64 and
       777.
     - 11, 12
     - Sample windows and start, Spans and the sample buffer
   * - phase_drift
     - COSTAS_GAIN written 0 before the start, so the tuning word stays 0 and
       the residual phase turns at the plant's 30 kHz offset, 2.6 turns over
       12,000 windows. N = 333, 0 ppm.
     - Bit-exact, with a strobe and the word 0 after every valid span. The
       block estimates pass through all four quadrants, so the derotator
       uses every quadrant of its sine and cosine table. The generator
       checks that the unwrapping steps stay far from a quarter turn
       (largest 1,369 against 4,096, :doc:`model`, Lock).
     - 14, 17
     - Viterbi-Viterbi block estimator, Derotator
   * - scan_mode
     - test_mode high, every domain on scan_clk, the functional clocks
       stopped. N = 256. In segment 0, soft_ready is low for 160 cycles from
       cycle 2,500, and a rst_fec_n pulse of 0.3 cycle, with no clock edge
       inside it, falls at cycle 2,680 while the backlog streams. Segment 0
       ends with a rst_smp_n pulse of 0.3 cycle after edge 5,061, when a
       block's end is inside the estimator. Segment 1 has 3,000 windows.
     - Bit-exact in both segments on scan_clk alone, with the soft output
       changing only just after scan_clk rising edges. Each pulse resets its
       domain although no edge falls inside it, because test mode bypasses
       the reset synchronizers. soft_valid falls and soft_data is 0 at once,
       and the words after it are one contiguous run as in reset_fec. The
       tuning word is 0 at once, the registers read back, and segment 1
       starts from window 0.
     - 7
     - Resets of one domain (:doc:`interface`), test_mode

Design-review cases 2 and 9 are timing and clock-tree faults and are covered
by sign-off, not by the bench. Case 13 (number formats) is covered by every
bit-exact run.

Four-state check
----------------

Verilator has two states, so a missing reset shows up in the bench only as a
wrong value, if at all. ``scripts/four_state_check.sh`` runs
``tb/four_state_tb.sv`` in Icarus with the RTL, the cell models and the SRAM
models. Icarus 13 cannot elaborate the variable indices into
multi-dimensional packed arrays in ``bank_writer``, so Yosys (``read_slang``,
``proc``) first turns the RTL into a netlist of generic cells, which Icarus
then simulates. In that netlist a multiplexer with an unknown select gives an
unknown output, where an RTL ``if`` would take its else branch, so the check
is, if anything, stricter than on the RTL itself. Random windows, random FEC stalls and a few APB reads keep every
domain busy. After the power-up reset and after a lone reset of each domain,
the check requires on every cycle of the output's own clock:

* tune_strobe, soft_valid, pready, pslverr and scan_out are 0 or 1,
* tune_word has no X or Z bit while tune_strobe is high,
* soft_data has no X or Z bit while soft_valid is high.

The script exits non-zero on any miss, and also when one of the RTL's own
assertions fails. ``+drop_reset=smp``, ``fec`` or
``apb`` keeps that reset pin high at power-up, and the check must then fail::

    scripts/four_state_check.sh                   # passes
    scripts/four_state_check.sh +drop_reset=smp   # must fail

``RTL_DIR`` points the script at another RTL folder. CI runs it on release
1.1's copy (``build/eco/src/rtl``), which holds every file of ``rtl/`` and
differs from it only in the soft quantizer's sign.

Not checked
-----------

* Scan shift in the bench. scan_en stays 0 in every run, scan_in and
  scan_out are not connected in the RTL, and the chains are inserted by the
  flow, so shift is checked on the final netlist (Layout checks below).
  scan_out is checked only while test_mode is low.
* Gate-level timing. The bench runs without delays, on RTL and on netlists.
* The soft stream in the latency run, whose flipped samples change the
  decisions after them. Tuning values are still compared up to the flipped
  window, and none are compared after a trial's last window, because the
  file assumes the stimulus goes on.
* SOFT_SHIFT changes while running, which the specification leaves open.
* The exact cycle at which a configuration write takes effect. The cases
  place every write where a span from ``C + 2`` to ``C + 22`` gives the same
  outputs.

Coverage
--------

The sign-off's coverage check runs the twelve bench runs with line and branch
coverage and requires 90% of each. CI runs it with every push (``make ci``).
The sign-off run on the routed width-7 database, with today's RTL and bench,
measured 98.3% of lines (1,299 of 1,321) and 98.2% of branches (543 of
553). Most of the lines not reached are the Costas loop's integrator clamps,
which no case drives into saturation.

RTL freeze
----------

The RTL is frozen at commit 390cb7c, its last change. From there on an RTL
change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
     - checks run on it
   * - 944efa1
     - ``fifo_read_side``: the prefetch buffer is written on every SRAM
       word, also when the word bypasses it, into a slot that is free at
       that moment, so that soft_ready leaves the buffer's write enables
     - run ``signoff-w6-eco3``: scan-mode hold -0.060 ns at the fast corner
       on soft_ready, whose input chain was cut short by its functional
       setup slack
     - sign-off lock, design, bench, coverage and mutants: all pass, with
       the same figures as before (98.3% lines, 98.2% branches; mutants 28
       of 30 and 16 of 20)
   * - 4390205
     - ``fifo_read_side``: every register of the read side gets its next
       value computed twice, for soft_ready high and low, and soft_ready only
       selects between them in front of the register, with the same
       behaviour cycle for cycle
     - run ``signoff-closure``, sign-off's func/slow report: the path from
       soft_ready to ``buffer_count[1]`` had +0.104 ns of setup slack, under
       the 0.2 ns the closure plan asks for
     - ``scripts/fifo_read_equiv.sh`` (Yosys equiv_simple and equiv_induct
       against the module at 870d071): 286 of 286 cells proven, and its bad
       copy fails with 32 unproven; sign-off design, bench, coverage and
       mutants: all pass (bench 18 of 18; 98.3% lines, 1,300 of 1,322;
       98.0% branches, 551 of 562; mutants 28 of 30 and 16 of 20)

Layout checks
-------------

Sign-off does not trace the scan chains, and it does not judge the hold-buffer
budget, the skew and insertion targets of the trees or the outline. Four short
scripts check these on the final layout. They read the final database
(``final.odb``), its parasitics (``final.spef``) and netlist (``final.v``), all
written by the finishing stage, and the placed database (``4_place.odb``),
all from ``build/flow`` unless make is given other paths (``ECO_DB``,
``ECO_SPEF``, ``FINAL_NETLIST``, ``PLACED_DB``). ``make own-checks`` runs the
four, ``make -k own-checks`` goes on after a failure, and ``make signoff``
runs them after the sign-off run.

Every check prints one line per item, ``PASS`` or ``FAIL``, its name, the
figure and the limit in parentheses, and ends with a summary line::

    PASS func/clk_smp/slow/skew: 0.334 ns, 1.890 to 2.224 ns (at most 0.5 ns)

A check exits non-zero on any failed item, a missing input, a line it cannot
parse or an empty result, so a check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - limit
   * - own-scan-shift
     - ``scripts/scan_shift.sh``, ``tb/scan_shift_tb.sv``
     - every chain repeats its input after exactly its length
   * - own-hold-share
     - ``scripts/hold_share.tcl``
     - hold cells under 8% of the standard-cell area, each mode and corner
   * - own-clock-tree
     - ``scripts/clock_tree_report.tcl``
     - skew at most 0.5 ns in clk_smp and 0.6 ns in the other clocks,
       insertion at most 2.7 ns, each mode and corner
   * - own-utilization
     - ``scripts/utilization.tcl``
     - outline 1.6:1 within 0.05, 54% at placement within 2 points

Scan shift
~~~~~~~~~~

The script first walks each chain in the database, from ``scan_in[k]`` through
buffers, delay cells, inverters and lockup latches to the ``scan_out[k]``
gate, and writes the flop count of every chain to ``chains.txt``. A chain that
branches, ends on another port or loops fails here. The testbench then runs
the final netlist in Icarus with the PDK's cell and SRAM models, test_mode and
scan_en high and scan_clk at 40 ns. It shifts a different pseudo-random
pattern into each of the eight chains and requires the last 256 bits at each
``scan_out`` to equal its input exactly as many edges earlier as the chain has
flops. A lockup latch adds no cycle, because it holds its flop's value only
through the high phase. On a miss the bench names the delay at which the
pattern does come out, if any (one flop short is the typical sign of two
swapped links).

The cell models have no delays, so a flop deep in a tree could take its
neighbour's new value in the same time step. That would show as a chain one
flop short, so a race can fail the check but never pass it. Capture, the
functional resets and the scan timing itself are not covered here. Shift and
capture timing are part of sign-off's scan mode.

Hold-buffer share
~~~~~~~~~~~~~~~~~

The share is the area of the hold cells over the standard-cell area of the
final database. Fillers and decaps, tap cells (this kit has none) and antenna
diodes are left out of the total, and the SRAMs are not standard cells. Hold
repair names its cells ``hold1``, ``hold2`` and so on, and the clock stage
names the delay chains behind the input ports ``port_delay_*``.

The same cells stand in the layout at every corner, so each mode's figure is
printed once for each corner and does not change between them. In ``func`` we
count every hold repair cell, from the clock stage and both ECO passes,
because the mode that asked for a cell cannot be told from its name. In
``scan`` we count the same cells and the port delay chains, which are there
for scan-mode hold. The figures are therefore upper bounds. We do not work out
which cells a mode needs at a corner, that is, which would leave negative hold
slack there if removed.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The script runs one OpenROAD session for each mode and corner, because a
session with several corners loaded mixes their clock latencies. Each session
reads the corner's Liberty files, the database, the mode's SDC with
``clock_tree_built`` set, so that clocks are propagated, and the SPEF. It then
removes the SDC's 5% derates, so the figures are the trees' own delays and
contain no OCV. The sinks are every register, latch and SRAM clock pin, each
under the clock that reaches it in that mode: clk_smp, clk_fec and pclk in
``func``, and scan_clk over all three trees in ``scan``. Insertion delay is
the latest arrival at a sink, counted from the clock edge at the port. Skew is
the latest late arrival less the earliest early one over the clock's sinks.
The session also fails when a net that drives a sink has no parasitics in the
SPEF, which catches a SPEF from another database.

The one SPEF of the finishing stage is read at every corner, so wire delays do not
follow the corners' RC. Port-register arrivals against the mean and the clock
slew are sign-off's, and they are not repeated here.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The die and the core must each have a width-to-height ratio of 1.6 within
0.05, in the placed and in the final database. Utilization is the area of the
standard cells and the SRAMs over the core area, which is how the floorplan
sized the core for 54%. It must be within 2 points of 54% in the placed
database, and the final figure is printed without a limit. The area of the
standard cells over the core area that the SRAMs leave free is printed beside
it, also without a limit. Fillers, decaps and tap cells are left out of the
cell area. Antenna diodes, tie cells, buffers and the clock tree count.

Bad inputs
~~~~~~~~~~

``make own-checks-bad`` runs every check on an input that must fail, and
passes only when the check fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected failure
   * - scan shift
     - a copy of the netlist in which the first two flops swap their scan
       inputs
     - one or two ``chainN`` items, and nothing else
   * - hold share
     - a limit of 0.1%
     - ``func/slow``
   * - clock tree
     - a copy of the database in which one clk_smp leaf buffer is replaced by
       a delay cell (``sg13g2_dlygate4sd3_1``)
     - ``func/clk_smp/slow/skew``
   * - utilization
     - an aspect target of 1.0
     - ``placed/die_aspect`` or ``final/die_aspect``

The scan and clock checks take about 2.5 and 3.5 minutes on the full design,
and the other two a few seconds.

Mutation check
--------------

The sign-off's mutation check (``signoff help function``, mutants) draws 30
mutants over all modules and 20 more in control logic. A mutant counts as
caught when some run fails or hangs, and the bars are 26 of 30 and 14 of 20.
Mutants that a proof shows to change no output are replaced and not
counted.

.. list-table::
   :header-rows: 1

   * - draw
     - ten runs, before
     - twelve runs, now
   * - all modules
     - 24 of 30 (80 %), fails
     - 28 of 30 (93 %)
   * - control logic
     - 14 of 20 (70 %)
     - 16 of 20 (80 %)

The survivors of the ten runs and what now catches them:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - mutant
     - what reaches it
     - run
   * - ``ram_valid`` of the FIFO read side never reset
     - A rst_fec_n pulse in test mode while the FIFO streams a backlog. The
       stale flag loads soft_data with soft_valid low.
     - scan_mode
   * - saturation test of lane 4's mid interpolant stuck at 1 (Q rail)
     - The overwritten samples of offset_fast, since a band-limited signal
       never takes that interpolant past full scale.
     - offset_fast
   * - one bit of the negated sine in quadrant 1 of lane 3's cosine
     - The residual phase turning through every quadrant with the Costas
       loop off.
     - phase_drift
   * - scan input of the clk_fec clock mux inverted
     - The soft output timed on scan_clk.
     - scan_mode
   * - ``table_valid_q`` of the derotator and ``lane_end_q`` of the
       estimator never reset (control)
     - A rst_smp_n pulse in test mode, at a block's end.
     - scan_mode

Note that a register without its reset still clocks during a reset, so
behind a reset synchronizer it takes its input's reset value on the first
edge and the lost reset never shows. Only a reset pulse with no clock edge
inside it leaves the old value, and only test mode lets such a pulse reach
the registers. That is why these three mutants needed the scan_mode run.

The remaining survivors, and why no test reaches them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - bit 7 of the Farrow second-term product stuck at 1, mid lane 1
       (all modules)
     - Equivalent. The sum is rounded at bit 10, where the half LSB is added,
       and setting a bit below it never carries into the result. A sweep
       over every ``c1``, ``c2`` and ``mu`` found no input that changes the
       interpolant. The sign-off's proof did not finish in its time.
   * - bit 0 of the ring reader's next block phase stuck at 0 (all modules)
     - Equivalent. Every step added to the phase accumulator is twice the
       slope, so bit 0 comes only from the start value of a segment.
       Clearing it takes 1 off an odd number without a borrow, and the table
       index (the top nine bits) never changes. Odd block lengths, now in
       adc_gaps and phase_drift, do not help, because then the bit is
       already 0.
   * - ``cfg_timing_kp`` loaded on every cycle while the link is up
       (control)
     - The timing gains would take effect two or three cycles before the
       other fields of the same transfer. The bench changes gains only where
       the switching span makes no difference, as the specification asks of
       software, so it cannot see when TIMING_GAIN arrives.
   * - the serial divider's ``done`` inverted, at its output and while busy
       (control)
     - ``done`` only moves the block length towards the stage that uses it,
       and the length is already in place long before the CORDIC's angle
       needs it, because blocks are at least 12 cycles apart at the
       specified lengths and rates. An early or extra ``done`` changes no
       output.
   * - the snapshot's copy of ``cfg_loaded`` taken on every cycle (control)
     - It differs only when cfg_loaded falls between a snapshot's capture and
       the pclk side's copy, that is when a rst_smp_n races the answer of a
       snapshot, which the specification allows to be lost. The pins give no
       way to place a reset in that window of a few cycles.

The check was run with ``signoff run signoff/icecap_crx.toml --only
lock,design,bench,mutants``. The twelve-run figures come from the same
check with ``+test=phase_drift`` and ``+test=scan_mode`` added to the bench's
plusargs and scan_clk's ``period_ns`` set to 40, as ``design.json`` must
list them. With the ten runs alone the new cases give 25 of 30, since
offset_fast catches the saturation mutant and the other catches need the
two new runs.

Results
-------

All twelve runs and the four-state check were run on the connected RTL, in
Verilator 5.046, Icarus 13.0 and Yosys 0.69.
Every run passes. Building the bench takes about 40 s with four jobs, and the
twelve runs together take about 4.2 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
     - compared
   * - workload
     - pass, ``FIGURE symbols_per_kcycle 4000``
     - 0.35 s
     - 14,000 tuning values, 7,000 soft words
   * - latency
     - pass, ``FIGURE adc_to_tuning_cycles 8``
     - 0.86 s
     - 40 trials, each equal to the model's latency
   * - offset_fast
     - pass
     - 0.32 s
     - 12,000 tuning values, 6,006 soft words
   * - offset_slow
     - pass
     - 0.32 s
     - 12,000 tuning values, 5,995 soft words
   * - block_change
     - pass
     - 0.33 s
     - 12,000 tuning values, 6,001 soft words
   * - stall
     - pass
     - 0.34 s
     - 77 words dropped in the long stall, equal to DROPPED_WORDS
   * - reset_smp
     - pass
     - 0.39 s
     - three segments, 13,984 tuning values
   * - reset_fec
     - pass
     - 0.23 s
     - 95 words skipped, DROPPED_WORDS 11
   * - reset_apb
     - pass
     - 0.23 s
     - 10,000 tuning values, 5,000 soft words
   * - adc_gaps
     - pass
     - 0.24 s
     - 10,000 tuning values, 5,001 soft words
   * - phase_drift
     - pass
     - 0.28 s
     - 12,000 tuning values, 6,000 soft words
   * - scan_mode
     - pass
     - 0.15 s
     - two segments, 8,054 tuning values, 78 words skipped after the
       rst_fec_n pulse, DROPPED_WORDS 3

The four-state check passes with 8,095 samples and no failed assertion. With
``+drop_reset=smp`` it fails as it must (tune_strobe unknown from the first
clk_smp cycles, and the RTL's assertions fail on unknown operands), and
``+drop_reset=fec`` and ``+drop_reset=apb`` fail as well.

Release 1.1
-----------

Release 1.1 negates every soft decision (:doc:`specification`, Derotator and
Releases). ``make eco-rtl`` writes its RTL, ``rtl/`` with
``eco/soft_sign.patch`` applied, to ``build/eco/src/rtl/``, and
``eco/make_design.py`` writes ``build/eco/src/design.json`` beside it. That
file is ``design.json`` with every RTL path moved into the copy and the bench
define ``SOFT_CASES`` set to ``"tests/cases/release_1_1"``.
``signoff/icecap_crx_1_1.toml`` reads it.

The bench and its twelve runs are release 1.0's. ``SOFT_CASES`` moves only
the folder of the expected soft words, so each run compares its soft stream
with ``tests/cases/release_1_1/NAME/`` and reads every other file from
``tests/cases/NAME/``. Without the define the bench reads
``tests/cases/NAME/`` alone, as it did for release 1.0. To build the bench by
hand for release 1.1, give Verilator ``build/eco/src/rtl/`` in place of
``rtl/`` and ``-DSOFT_CASES='"tests/cases/release_1_1"'``.

The configuration plants one fault, ``tests/faults/soft_sign_1_0.patch``,
which takes the negation out of ``eco/soft_sign.patch``. After ``make
eco-rtl`` the copy then sends release 1.0's sign, and the bench must fail.

The checks below were run on a machine shared with a place-and-route run,
so the times are upper bounds. Each run's reports are in the folder given.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - run (folder)
     - result
     - wall time
   * - ``signoff run signoff/icecap_crx_1_1.toml --only
       lock,design,bench,coverage,mutants`` (``build/func_1_1/all``)
     - Lock 1 of 1, design 14 of 14 and bench 18 of 18 items. Lines 98.3%
       (1,300 of 1,322) and branches 98.0% (551 of 562). Mutants 28 of 30
       over all modules and 16 of 20 in control logic.
     - 7 min 3 s
   * - ``signoff run signoff/icecap_crx_1_1.toml --only
       lock,design,bench,faults`` (``build/func_1_1/faults``)
     - Lock, design and bench as above. Faults 1 of 1, caught by the
       workload run at soft word 0.
     - 59 s
   * - ``signoff run signoff/icecap_crx.toml --only lock,design,bench``
       (``build/func_1_0/bench``)
     - Lock 2 of 2, design 14 of 14 and bench 18 of 18 items.
     - 29 s
   * - ``scripts/four_state_check.sh`` with ``RTL_DIR=build/eco/src/rtl``
     - Passes with 8,095 samples, and fails with ``+drop_reset=smp``
       (2,705 misses).
     - 23 s

Both releases give ``FIGURE symbols_per_kcycle 4000`` and
``FIGURE adc_to_tuning_cycles 8``. Coverage and mutants give exactly the
figures of release 1.0's last RTL change (RTL freeze, 4390205), and the six
survivors are those listed under Mutation check. The draw put one mutant
into the new negation's operand (bit 0 of lane 4's clamped value inverted),
which adc_gaps caught.
