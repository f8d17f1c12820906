Release 1.2
===========

Release 1.2 changes the hand-off set and the documents, not the design.
Both hand-off SDCs are now post-layout constraints: the hand-off step
writes each mode's constraints with ``set_propagated_clock [all_clocks]``
in place of the flow's condition, so a session that reads them with the
hand-off netlist and SPEF times every register with its tree's arrival.
Release 1.0's and 1.1's copies propagated the clocks only where the
project's flow set a variable, and left them ideal in any other session.
The flow's constraints, every stage input, the layout and the sign-off
configuration (``signoff/icecap_crx_1_1.toml``) are release 1.1's. The
documents state the configuration latency (6 to 25 clk_smp cycles), the
FIFO's stall cover from empty (about 460 clk_fec cycles), the pull-in
bound of 1.2 MHz and the other rules of the interface that were left open.

Release 1.2 of ``icecap_crx`` is commit 8b9b7bb, signed off by run
``release-1.2`` (runs/release-1.2.rst): one ``make signoff`` at that commit
in a fresh clone of the project, with ``build/`` a link to an empty folder
and HOME an empty folder. The clone was made at fb6284f, and its first
command, ``make eco-final eco-views``, built release 1.0's and release
1.1's stages from committed files; 8b9b7bb changes none of their inputs,
and ``make signoff`` kept them. ``make handoff`` and ``make
handoff-sdc-bad`` then ran on the same build.

.. list-table:: Verdicts of run release-1.2
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, its sign-off run
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, levels (drc
       4,367 s). Every figure equals run release-1.1's. ``make signoff``
       exited 0 (13:39 to 15:07)
   * - own checks in ``make signoff``, with their bad inputs
     - all pass (scan shift 8 of 8 chains, hold-cell share 6 of 6, clock
       trees 33 of 33, utilization 12 of 12); every bad input fails as it
       must
   * - ``make handoff``
     - exit 0; MANIFEST names 8b9b7bb, not dirty. The SDC clock check
       passes in both modes: in a session that reads only the hand-off
       files, the worst hold path (into u_bank2_q A_DIN[30], +0.0510 ns)
       has propagated clocks whose arrivals equal the trees' on the final
       database to 0.1 ps
   * - ``make handoff-sdc-bad``
     - exit 0: the writer refuses an SDC without the flow's condition, and
       the clock check fails on the scan constraints copied as they stand
   * - ``signoff run signoff/icecap_crx_1_1.toml --release``
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, levels (drc
       1,583 s, without the kit's extra rules, which sign-off leaves out of
       a release of over 10,000 cells). Started beside ``make signoff`` it
       overloaded the machine and was stopped after a minute; it ran again
       on the same build after ``make signoff`` had ended (15:07 to 15:35)

signoff/pending is empty.

Open for release 1.2:

* Liberty revision. The flow, sign-off and the block's own Liberty views
  use the flow platform's standard-cell Liberty, revision 0.1.3. The kit's
  libs.ref folder holds revision 0.1.4, with which the hand-off set misses
  setup in the functional mode at the slow corner by 0.072 ns (TNS
  -0.339 ns, 13 endpoints) and keeps +0.027 ns of hold at the fast corner
  (``make handoff-liberty-revision``, runs/release-1.2.rst). Chip timing
  with the hand-off set must use revision 0.1.3; closing the block against
  0.1.4 would take a new layout run.
* Size: 64,058 logic cells against the requirement's about 32,000.

Not checked for release 1.2, beyond release 1.1's list below: the strict
antenna deck and the outside distances were not run again, since the
layout is release 1.1's rebuilt from the same inputs (its sign-off figures
were compared, not its files); the typical corner and the block's own
Liberty views under revision 0.1.4.

Release 1.1 stays buildable from this checkout: ``make signoff`` builds
and signs off its layout, which is release 1.2's, and ``make handoff-1.1``
writes its hand-off set, with the constraints copied as they stand.

Release 1.1
===========

Release 1.1 negates every soft decision, so that it is positive for the
symbol -1 (bit 1), as the FEC now takes it. It is built as a functional ECO
on release 1.0's routed database (runs/eco-1.1.rst): ``make signoff`` runs
release 1.0's stages, applies ``eco/soft_sign.patch`` to a copy of the RTL,
synthesises it, copies the new cones of the 32 decision registers into
release 1.0's final database, places them lane by lane in the sites that
the old cones left, repairs and routes them, runs a sizing round on the
extraction of the routed patch, and signs off with
``signoff/icecap_crx_1_1.toml``. Release 1.0 carries no spare cells, so
release 1.1 changes every layer, the base layers included.

Release 1.1 of ``icecap_crx`` is commit 9e9396c, signed off by run
``release-1.1``: one ``make signoff`` at that commit in a fresh clone of
the project, with ``build/`` a link to an empty folder and HOME an empty
folder. The clone was made at d997c8e and its first command, ``make flow-final``,
built release 1.0's stages from synthesis to the final database there
(2 h 24 min); their DEF, netlist and SPEF equal run base-1.0's but for
the date lines. The clone was then fast-forwarded to 9e9396c, which
changes none of those stages' inputs (it changes the patch stage, adds the
extraction and sizing round, and the records), and ``make signoff`` kept
them, since their input hashes were equal, and ran every release 1.1 stage,
the sign-off and the own layout checks. A first ``make signoff`` there,
with HOME unset, built the release 1.1 stages (the same DEF, netlist, SPEF
and patch record as run eco-sixth, and a GDS that KLayout's LayoutDiff
finds equal to eco-sixth's) and lost its LVS: magic stops with signal 11
when HOME is unset. It was stopped, and ``make signoff`` ran again on the
same build with HOME an empty folder, which is the release run; its
stages were all up to date, so it wrote the supply feed points and ran the
sign-off and the own checks. ``make handoff`` then wrote release 1.1's set
on the same build. Beside that sign-off run, once it had started,
``signoff run signoff/icecap_crx_1_1.toml --release --out
build/signoff_release`` ran on the same build with a HOME of its own.

.. list-table:: Verdicts of run release-1.1
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, its sign-off run
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, levels. drc ran 862 KLayout rules, the kit's extra rules among them (3,906 s); every figure equals run eco-sixth's but the RTL simulation time. ``make signoff`` exited 0 (01:54 to 03:11, 1 h 16 min)
   * - ``signoff run signoff/icecap_crx_1_1.toml --release``
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, levels. Its drc
       ran 590 rules (sign-off leaves the kit's extra rules out of a
       release of over 10,000 cells). Every figure equals run eco-sixth's
       but the RTL simulation time.
   * - own checks in ``make signoff``, with their bad inputs
     - all pass (scan shift 8 of 8 chains, hold-cell share 6 of 6, clock
       trees 33 of 33, utilization 12 of 12); every bad input fails as it
       must

signoff/pending was empty. The two checks that do not apply have nothing
to judge: no view is committed, and the block holds no hardened block of
its own. Against release 1.0's run, frozen and faults now apply and pass.

Figures against release 1.0 (run ``release-1.1`` against the rebuilt
release 1.0, run base-1.0, whose figures equal ``signoff-release``'s):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func: slow, typical, fast (ns)
     - +0.065552, +1.693714, +2.561114
     - +0.064014, +1.663601, +2.543577
   * - setup slack, scan: slow, typical, fast (ns)
     - +11.327622, +14.320424, +16.055738
     - +11.315025, +14.313196, +16.051949
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - hold slack, func and scan: slow, typical, fast (ns)
     - +0.167, +0.094, +0.051
     - +0.167, +0.094, +0.051 (equal to the last digit)
   * - changed registers' worst setup, slow (own STA on sign-off's SPEF)
     - not read
     - +0.172 ns (cfg_soft_shift[0] to dec_data[23]); hold +0.393 ns at the fast corner
   * - logic cells, placed cells
     - 64,128; 77,824
     - 64,058; 78,025
   * - standard-cell area, final utilization
     - 1,128,820 um2, 60.3%
     - 1,131,382 um2, 60.4%
   * - wire, vias
     - 3,116,310 um, 498,915
     - 3,141,613 um, 502,480
   * - power (workload, typical)
     - 108.35 mW
     - 108.48 mW
   * - static IR drop
     - 1.49 mV
     - 1.49 mV
   * - router violations, global-route overflow, DRC markers, LVS, antenna
     - 0, 0, 0, clean, 0
     - 0, not reported (the patch's incremental global route prints no
       overflow figure), 0, clean, 0
   * - hold-cell share (own check), every corner
     - func 1.25%, scan 2.02%
     - func 1.25%, scan 2.01%
   * - scan tree means (own check): slow, typical, fast
     - 0.063, 0.060, 0.052 ns
     - 0.063, 0.060, 0.052 ns

Frozen check against the rebuilt release 1.0 database: ports, pins, pin
order, outline, clock trees, placement, TopMetal1 and TopVia1 0 changes
each; every one of the 808 listed cells matched; cells_added 1,010,
cells_removed 808, cells_resized 0, cells_moved 0, nets_rerouted 1,958.
The fault ``soft_sign_1_0`` (1.0's sign put back in a copy of the
project) was caught by the bench (workload, soft word 0: expected
e2d42cd0, seen 2e3ce430).

Own checks on release 1.1's build: scan shift 8 of 8 chains (6,221 flops,
4 lockup latches), hold-cell share, clock trees (33 items), utilization
(starting 54.0%), each also failing on its bad input, in ``make signoff``;
the strict antenna deck on release 1.1's GDS, 0 markers on 0 nets
(run on eco-sixth's GDS, which LayoutDiff finds equal to the release
run's); the outside distances on release 1.1's final database
(doc/integration.rst, Outline).

Not checked for release 1.1, beyond release 1.0's list below:

* Crosstalk, as for release 1.0; the functional setup margin at the slow
  corner is now 0.064 ns (u_vv_estimator, a release 1.0 path), and the
  changed registers' margin is 0.172 ns.
* The routing of untouched nets. The frozen scope compares TopMetal1 and
  TopVia1 only; the router may have moved wires of other nets where the
  patch's nets passed (1,958 nets rerouted in all).
* Why the block's worst setup path, which the patch does not contain, lost
  1.5 ps: not traced.
* Spare cells: release 1.1 adds none either.

Release 1.0 stays buildable from this checkout: ``make signoff-1.0`` runs
its stages and ``signoff/icecap_crx.toml``, and ``make handoff-1.0`` writes
its hand-off set. Two files that it reads changed after e36300f without
changing what it checks. The sign-off configuration's common part (modes,
macros, scan, crossings, supply feed points) moved into
``signoff/icecap_crx_common.toml``, which both releases include, and the
testbench reads the expected soft words from the folder that the define
SOFT_CASES names, by default ``tests/cases`` as before (release 1.0's
bench: 18 of 18, in CI and in run base-1.0).

Release 1.0
===========

Release 1.0 of ``icecap_crx`` is commit e36300f, signed off by run
``signoff-release``: one ``make signoff`` in a fresh clone of that commit
and, on the same build, ``signoff run signoff/icecap_crx.toml --release``
(beside the sign-off run of ``make signoff``, once the GDS and views were
written) and ``make handoff`` (after both). The records are
``runs/backend-release.rst`` (the run) and ``runs/table.rst`` (its row).
Later commits add records, pictures and documents, and one change to a flow
input: 5b119d8 gives the ECO's three buffer insertions (SRAM pins, drivers
of long nets, clock pins) one shared procedure. Called the same way on run
signoff-rc's final database, the procedures before and after it wrote
byte-identical DEF files; no full run was made at that commit, and the
release is e36300f.

This page says what was run for the release, what each run found, and what
was left unchecked and why.

Sign-off
--------

``make signoff`` ran every stage from synthesis to the GDS and the views,
wrote the supply feed points, ran ``signoff run signoff/icecap_crx.toml``
and then the own layout checks with their bad inputs. The release run
repeated the sign-off with ``--release`` on the same build.

.. list-table:: Verdicts of run signoff-release
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, its sign-off run
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults. drc ran 862 KLayout rules, the kit's extra rules among them
       (2,176 s).
   * - ``signoff run signoff/icecap_crx.toml --release``
     - SIGNOFF PASS: 30 passed, the same four not applicable. Its drc ran
       590 rules: sign-off leaves the kit's extra rules out of a release
       of over 10,000 cells, and the run above had passed them on the same
       GDS.
   * - own checks in ``make signoff``, with their bad inputs
     - all pass; every bad input fails as it must

signoff/pending was empty. The four checks that do not apply have nothing
to judge in this design: no frozen layers are configured, no view is
committed, the block holds no hardened block of its own, and no project
fault is listed.

Each check of the sign-off, as it stood in the release run:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - result
     - what it left out, in its own notes
   * - lock
     - PASS, 2 of 2
     - no note
   * - design
     - PASS, 14 of 14
     - no note
   * - bench
     - PASS, 18 of 18
     - no note
   * - coverage
     - PASS, 3 of 3
     - 8 points in constant functions, or in code that constants switch off, are not counted
   * - mutants
     - PASS, 2 of 2
     - no note
   * - gatesim
     - PASS, 24 of 24
     - no note
   * - size
     - PASS, 2 of 2
     - no note
   * - equiv
     - PASS, 6 of 6
     - compared only with scan_en = 0, test_mode = 0; outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - rtl
     - PASS, 6 of 6
     - compared only with scan_en = 0, test_mode = 0; outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - structure
     - PASS, 7 of 7
     - latches that are listed: 4; constant outputs that are listed: 8; unread inputs that are listed: 2
   * - crossings
     - PASS, 8 of 8
     - crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen; an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it; structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - placement
     - PASS, 3 of 3
     - no note
   * - macros
     - PASS, 11 of 11
     - no note
   * - grid
     - PASS, 7 of 7
     - no note
   * - routing
     - PASS, 6 of 6
     - the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   * - antenna
     - PASS, 1 of 1
     - no note
   * - power
     - PASS, 5 of 5
     - activity comes from a run without cell delays, so glitch power is left out
   * - ir
     - PASS, 2 of 2
     - static, with ideal supplies: VSS at the 218 points of power.sources; VDD at the 216 points of power.sources
   * - drc
     - PASS, 3 of 3
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's); the kit's extra rules were not run in the release run (they ran and passed in make signoff's run); density was not checked
   * - lvs
     - PASS, 11 of 11
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   * - corners
     - PASS, 12 of 12
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   * - parasitics
     - PASS, 3 of 3
     - no note
   * - slack
     - PASS, 42 of 42
     - no note
   * - clocks
     - PASS, 16 of 16
     - no note
   * - electrical
     - PASS, 19 of 19
     - no note
   * - sdc
     - PASS, 23 of 23
     - no note
   * - constrained
     - PASS, 19 of 19
     - no note
   * - exceptions
     - PASS, 3 of 3
     - no note
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS, 4 of 4
     - no note
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - PASS, 17 of 17
     - no note

Own checks
----------

The checks that sign-off does not make are the project's own
(doc/verification.rst, Layout checks). Each was run on the release build
and each was seen to fail on its bad input: the four layout checks in the
same ``make signoff``, the others by their own targets.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - own check
     - result on the release build
     - bad input
   * - ``make own-scan-shift``
     - 8 of 8 chains shift 256 bits, 6,221 flops, 4 lockup latches
     - a netlist with two scan inputs swapped fails
   * - ``make own-hold-share``
     - func 1.25%, scan 2.02% at every corner (under 8%)
     - a limit of 0.1% fails
   * - ``make own-clock-tree``
     - 33 of 33: skew, insertion and the scan tree means (0.063, 0.060
       and 0.052 ns) at every corner
     - a slowed clk_smp leaf and a means limit of 0.001 ns fail
   * - ``make own-utilization``
     - starting 54.0%, placed 56.2%, final 60.3%, outline 1.599:1
     - a 1:1 outline fails
   * - ``make own-antenna-strict``
     - no marker on the release GDS
     - a written report over the allowance fails
   * - ``make fifo-equiv``
     - the FIFO read side equals its form before the soft_ready change
       (286 of 286 cells proven)
     - a changed stall enable fails (32 unproven)
   * - ``make four-state`` (in ``make ci``)
     - passes
     - a held rst_smp_n fails

``make ci``, the test command, passed from a clean clone with an empty HOME
at 8171e45 (7 of 7 steps); its run at the final commit is named in the
project overview.

Not checked
-----------

* Dynamic IR drop, and the static drop at the slow and fast corners. The
  static drop was computed at the typical corner with the workload's power
  and ideal feeds at the assumed TopMetal2 crossings (doc/integration.rst,
  Power).
* DRC with the neighbours abutted, and metal density. The block's DRC runs
  on the block alone, and fill is the chip's (sign-off's note: density was
  not checked).
* The inside of the SRAMs. DRC and LVS take the kit's SRAM cells as black
  boxes, and crossings inside the two-port FIFO SRAM are not seen by the
  crossings check.
* Scan test coverage. No ATPG was run: the own scan check shifts a pattern
  through each of the eight chains on the final netlist, and sign-off's
  equivalence and RTL checks compare the netlist with scan_en and test_mode
  at 0 only.
* Memory test of the SRAMs. The block has no BIST controller, and every
  BIST input is tied off (doc/integration.rst, SRAM test inputs).
* Gate-level simulation with delays. The bench runs the RTL and the
  netlists without cell delays (doc/verification.rst, Not checked), and the
  power check's activity comes from such a run, so glitch power is left
  out.
* The Liberty views against flat timing at the chip level. The views are
  written one corner a session, with each corner's RC, but no top-level run
  has used them.
* The RC corners. The kit's extraction rules are nominal only, so the
  maximum and minimum RC are the nominal capacitance times 1.12 and 0.88.
* Crosstalk. The flow and sign-off time every path without signal
  integrity (no coupling delay or noise), and the functional setup margin
  at the slow corner is 0.066 ns (run signoff-release), so a coupling delta
  of that size on the worst path is not covered.
* Spare cells. Release 1.0 carries none, so any later functional fix
  changes every layer, base layers included.
