Design review
=============

The plan was reviewed against the requirements before any design work by
reviewers who had no part in it and had only those two documents. They worked
concrete cases through it and reported only faults they could show. A second
reading of the plan and the requirements later added cases 10 to 13. The
changes those cases brought were reviewed again in the same way, against the
requirements and this specification, which added cases 14 to 22. Cases 23 to 25 come from the first full runs. Release
1.1's change (soft decisions negated, built as a functional ECO on release
1.0's routed database) was reviewed in the same way against the
requirements, the plan and the change request, which added cases 26 to 33. Each row
gives the case, its severity, how the plan or the specification changed, and
the run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With symbol instants in [4, 5) and [6, 7) of a window, sample 7 of
       window n is first used by window n + 1's instant. With a spare stage in
       the path, pin-to-pin latency reaches 9 cycles while a figure that
       counts edges reads 8.
     - medium
     - Six register stages after capture and none spare. The PI sum register
       is the tuning output register. Latency is counted pin to pin as
       m - n + 1, worst over the eight sub-ADC positions and over timing
       phases.
     - bench run ``latency`` (FIGURE adc_to_tuning_cycles)
   * - 2
     - A stage holding the lane sum and the Kp and Ki products needs about
       8 ns of logic at the slow corner against about 5.8 ns available.
     - medium
     - The sign flip and the five-lane sum move into the phase-error stage,
       and the products stand alone in their stage.
     - placed timing at the slow corner (runs/)
   * - 3
     - At N = 256 and 30 cycles of estimator latency, a reader floor of 126
       words puts the writer at ring word 382 and the reader at word 256 in
       bank 1 in the same cycle, for 130 of every 256 cycles.
     - high
     - The reader reads a word only when the writer is at least 257 words
       ahead and the word's estimates are in the queue.
     - assertion in every bank wrapper, in runs ``offset_fast`` (N = 64, five
       symbols a cycle), ``workload`` (N = 256, four) and ``offset_slow``
       (N = 1,024, three)
   * - 4
     - A 600-cycle soft_ready stall at N = 1,024 fills the FIFO, stops the
       reader and drops ring words, and every later symbol is derotated with
       another block's estimate. A lone rst_fec_n does the same.
     - medium
     - The ring reader never stops. When the FIFO is full or its write side is
       being cleared, whole words are discarded at the FIFO input, counted and
       flagged.
     - bench runs ``stall`` and ``reset_fec``
   * - 5
     - Only powers of two were allowed for the block length, so N = 768 or
       100 had no setting.
     - high
     - Any N from 64 to 1,024, with leading-one normalization before the
       CORDIC and a serial divider for the reciprocal of the centre distance.
     - bench runs at N = 64, 100, 768, 256 and 1,024
   * - 6
     - A change of N while running misplaces every later block boundary in
       the derotator, and the centre distance across the change is not N.
     - medium
     - Each estimate-queue entry carries its block's length, a new N takes
       effect at the next block boundary, and the derotator takes lengths
       from the queue.
     - bench run ``block_change`` (100 to 768 to 100)
   * - 7
     - A lone rst_fec_n cleared the clk_smp side's pointers asynchronously
       inside the setup window of running registers, and a lone rst_smp_n
       could move soft_valid at any point of the clk_fec cycle.
     - high
     - Only a domain's own reset acts asynchronously. The other side's clear
       passes a two-stage synchronizer and acts synchronously, and the
       pointers return to zero through a handshake.
     - bench runs ``reset_smp`` and ``reset_fec`` (soft_valid moves only
       after clk_fec edges, no word both delivered and dropped), crossings in
       sign-off
   * - 8
     - After two APB writes the request toggle is back at 0, so a lone
       rst_smp_n restores defaults and sees no edge, and the datapath runs
       defaults while APB reads back the written values.
     - medium
     - After a reset of either side the clear handshake runs and the pclk
       side sends a configuration transfer.
     - bench run ``reset_smp`` after an odd and an even number of writes,
       ``reset_apb``
   * - 9
     - ADC registers 0.3 ns early, a clk_smp spread to +0.2 ns and the pclk
       tree 0.3 ns late give scan_clk a 0.7 ns spread against 0.6 ns, and
       delay-cell padding balanced at slow leaves the pclk tree 0.19 ns early
       at fast.
     - medium
     - Spread within each tree at most 0.45 ns, port registers at most
       0.15 ns early, tree means within 0.1 ns at every corner, scan branch
       padding from clock buffers and wire.
     - skew and insertion report for every clock in both modes at every
       corner (with the clock trees; not built yet)
   * - 10
     - A configuration copy taken at clk_smp's reset release is not held
       still by anything. With N changing from 1,023 to 1,024, bit skew on
       the crossing can capture 2,047 or 0, and the first block then
       overruns the ring or never ends.
     - high
     - The copy is no longer taken at reset release. After a reset of either
       side the two sides run a clear handshake, the pclk side then sends a
       transfer through the held registers, which are stable whenever they
       are sampled, and the datapath stays idle until that configuration has
       arrived. A reload toggle was rejected, because a reset
       shorter than a pclk period could lose its edge.
     - bench run ``reset_smp``, crossings in sign-off
   * - 11
     - The plan did not say whether a status read waits for the clk_smp
       acknowledge. With clk_smp stopped or in reset, a waiting read never
       ends.
     - medium
     - Every APB access completes with pclk logic alone. Status registers
       hold the last snapshot, and a pending bit shows a snapshot that has
       not arrived.
     - bench runs ``adc_gaps`` and ``reset_smp`` (snapshot read while
       pending)
   * - 12
     - The effect of adc_valid low in mid-stream was open. Pausing and
       joining windows mixes samples eight periods apart and shifts the FEC
       frame by half a word.
     - medium
     - Sample time runs on after window 0. Invalid samples count as zero, the
       NCO advances, both loop filters hold, and the symbols are still
       delivered as weakest decisions.
     - bench run ``adc_gaps``
   * - 13
     - soft_data and tune_word had no number format, so an FEC expecting
       sign-magnitude or a DAC expecting offset binary reads them wrongly.
     - medium
     - Both are two's complement, decisions from -7 to +7. The interface's
       port table gives the sign of each release: a positive decision is
       the symbol +1 (bit 0) in release 1.0 and the symbol -1 (bit 1) from
       release 1.1. A tuning word of 0 is mid-scale, and a
       positive word raises the local laser's frequency.
     - doc/interface.rst port table, every bit-exact bench run
   * - 14
     - A residual phase of -5 degrees on block 0 gives h = 7,965 (175
       degrees), so theta_0 = h_0 inverts every decision after a clk_smp
       reset, depending on the sign of the noise in block 0.
     - medium
     - Block 0 takes the candidate nearest zero, so the output polarity
       follows the Costas loop's lock alone.
     - every bit-exact bench run (the model takes the same rule)
   * - 15
     - The period clamp allowed P = P_NOMINAL - 1,024, which gives 1.0079
       ring words a cycle against the 257 words in 256 cycles that the writer
       and reader can move, so the backlog grows without bound.
     - medium
     - The clamp is P_NOMINAL +- 256 (about 1,950 ppm), which keeps the
       stream at 4.008 symbols a cycle at most.
     - writer buffer assertion in ``offset_fast``
   * - 16
     - The estimate queue's depth was not derived. At N = 64 a 511-word lag
       holds 33 live entries.
     - medium
     - The specification derives 33 and sets 36 entries, with an overflow
       assertion.
     - queue assertion in ``offset_fast`` and ``block_change``
   * - 17
     - A block of zero samples has SR = SI = 0, the CORDIC then returns 4,544,
       and the unwrap can step twice by a quarter turn and invert every
       later decision.
     - medium
     - A block with both sums zero repeats the previous phase (d = 0).
     - ``adc_gaps``
   * - 18
     - The promise that symbols of an invalid word give decision 0 fails for
       a symbol interpolated across a valid and an invalid word.
     - low
     - The interface now promises 0 only where all four samples are invalid.
     - ``adc_gaps``
   * - 19
     - On an invalid span the timing loop's proportional term drops out, so P
       steps, although "both loops hold" was stated.
     - low
     - The specification states that the integrators hold and the
       proportional term drops out.
     - ``adc_gaps``
   * - 20
     - After a clk_smp reset tune_word goes to 0 with no strobe, so a DAC
       that loads on the strobe keeps its old word.
     - low
     - Stated in the interface. The DAC keeps its value through the reset.
     - ``reset_smp``
   * - 21
     - Several orders at resets were not stated: SNAPSHOT bit 1 during the
       first pclk cycles of a clk_smp reset, a clearing snapshot lost to
       presetn, pready's wait at the presetn pin, the reference edge of the
       configuration latency, and an address above 0x020 that aliases
       TUNE_WORD.
     - low
     - Each is now stated in the interface as its outcome.
     - ``reset_apb``, ``reset_smp``, ``adc_gaps``
   * - 22
     - The writer of a soft shift change while running had no defined first
       symbol.
     - low
     - Stated as free within the crossing latency. The bench changes it only
       before traffic.
     - not tested while running
   * - 23
     - soft_ready reaches the FIFO read side's registers after its scan-mode
       hold chain and, in run signoff-make, a string of seven rebuffer
       cells of the first ECO round, so its setup margin at the slow corner
       was gone (-0.237 ns).
     - medium
     - Timing is repaired at global route, where the detours round the
       SRAMs are seen, so the ECO rounds rebuffer little. The read side is
       changed in the RTL only if soft_ready keeps under 0.2 ns of margin in
       a full run (runs/closure-setup.rst).
     - worst clk_fec paths of run signoff-closure (+0.104 ns to buffer_count[1], under the 0.2 ns wanted), then of run
       signoff-release after the read side change of 4390205, in which
       soft_ready only selects between precomputed next values in front of
       each register (+0.518 ns to soft_data[8]; runs/closure-setup.rst)
   * - 24
     - Every chain started at the west end of its band while scan_in and
       scan_out are on the east edge, so a scan_in port buffer drove up to
       212 fF to its first flop and scan-mode hold missed at the scan_in
       pins.
     - medium
     - Each chain starts at the flop nearest its scan_in pin and ends at the
       flop nearest its scan_out pin, with each tree taken in a U through
       its band (scripts/chain_ends.tcl gives the distances).
     - scan shift simulation (own check) and scan-mode hold at all three
       corners of run signoff-closure (+0.193, +0.108, +0.051 ns) and of
       run signoff-release (+0.167, +0.094, +0.051 ns)
   * - 25
     - The scan-mode tree means were checked only at the slow corner,
       against a budget that holds at every corner.
     - low
     - The own clock report prints the three trees' means at the slow,
       typical and fast corners and fails a spread over 0.1 ns.
     - own clock check of run signoff-closure (0.128 ns slow, a miss;
       0.068 typ, 0.050 fast), then of run signoff-release with the scan
       pads' route bias of e6dea08 (0.063 ns slow, 0.060 typ, 0.052 fast;
       runs/closure-tree-means.rst)
   * - 26
     - Negating the real part before the shift is a likely wrong form of
       the change that differs from the right one only at rounding ties
       (x = 64 at SOFT_SHIFT 0 gives 0 instead of -1) and at the most
       negative real part (-32768 negates to itself and gives -7 instead
       of +7). A fault that only puts back 1.0's sign does not show that
       the bench sees those.
     - medium
     - The RTL negates after the rounding and the clamp, where the value
       is within -7 to +7, so no overflow can occur. Two wrong forms were
       tried on copies of the 1.1 RTL: negation before the shift, and the
       one's complement of the nibble.
     - bench on each copy: negation before the shift failed 10 of 18
       runs (workload: soft word 49, expected bc74a696, seen bc74a697),
       the one's complement 11 of 18 (soft word 0); sign-off's fault
       soft_sign_1_0. The real part -32768 is not reached by any case.
   * - 27
     - The change equals release 1.0's quantizer fed with the complement
       of the real part, so rewiring the 80 real-part bits it reads from Q
       to Q_N would make 1.1 a metal-only change.
     - medium
     - Not possible here: every real-part register is an sg13g2_sdfrbpq_1,
       which has no Q_N (release 1.0's netlist holds 6,127 of them and no
       sg13g2_sdfrbp_1). The rewire would need 80 inverters or a flop
       swap, which change the base layers too. Release 1.0 has no spare
       cells, so release 1.1 is a change on all layers, and the release
       notes and integration notes say so.
     - release 1.0's final netlist
   * - 28
     - The cones come from the synthesis netlist without the buffering that
       repair gave release 1.0, so a soft_shift bit would drive every
       lane's shifter selects from one register.
     - medium
     - Each register output that feeds a new cone drives one new buffer
       beside the register, and the new nets alone are repaired for slew,
       load and fanout before routing.
     - electrical check of runs eco-first, eco-fourth and eco-sixth (19 of 19 items)
   * - 29
     - If the frozen exceptions are simply what the sweep removed, a sweep
       that went too far (an antenna diode of an untouched net, a decap)
       would pass the frozen check.
     - medium
     - The patch computes the old cones from release 1.0's database before
       any edit and stops if the sweep reaches a cell outside them. Diodes
       go only with their removed net. The flow places no decap cells.
     - the patch stage's log (811 cells in the old cones, 809 removed) and
       the frozen checks of runs eco-fifth and eco-sixth (808 listed
       cells, every name matched; the removed diode is not counted by the
       check)
   * - 30
     - Negation keeps a nibble's lowest bit, so only 24 of the 32 decision
       registers change function, while the plan patches 32.
     - low
     - All 32 take new cones on purpose: each lane's shift and rounding
       logic is shared by its four bits, and with bit 0 left on its old
       cone a trial sweep removed 44 old cells against 811 added.
     - sign-off's equivalence check against the 1.1 synthesis (runs
       eco-first and eco-sixth, 6 of 6 items)
   * - 31
     - The loops have no absolute phase reference (lock at 0 or half a
       turn), so "positive for the symbol -1" cannot hold for a stream
       locked half a turn off.
     - medium
     - The specification defines the symbol as the one the loops resolved
       and says that the FEC resolves a stream inverted by half a turn from
       its frame alignment, in either release.
     - specification (Derotator)
   * - 32
     - The decision registers capture other values in scan mode, so test
       patterns generated from release 1.0's netlist fail on release 1.1.
     - low
     - The integration notes say that patterns must come from release
       1.1's scan netlist.
     - integration notes (Release 1.1)
   * - 33
     - The frozen scope does not compare the routing of untouched nets, and
       a rerouted neighbour (a clk_smp leaf among them) can move the scan
       tree means. Crosstalk is not analysed.
     - low
     - Sign-off's frozen check reports the nets rerouted, the own clock
       check measures the tree means again on release 1.1's database, and
       the release notes list crosstalk as not checked.
     - run eco-sixth (runs/eco-1.1.rst): frozen check 9 of 9, 1,958 nets
       rerouted, clock_tree 0 changes; own clock check on release 1.1's
       database, scan tree means 0.063 ns slow, 0.060 typical, 0.052 fast
       (release 1.0: the same); crosstalk stays in the release notes' Not
       checked
