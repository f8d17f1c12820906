Release 1.2 (run release-1.2)
=============================

Release 1.2 is commit 8b9b7bb. It changes the hand-off set and the
documents: both hand-off SDCs are post-layout constraints that propagate
every clock (``scripts/handoff/post_layout_sdc.py``), and
``scripts/handoff/sdc_clock_check.sh`` confirms, in a session that reads
only the hand-off files, that a reported path's clock arrivals equal the
trees'. The flow's own constraints, every stage input, the layout and the
sign-off configuration (``signoff/icecap_crx_1_1.toml``) are release 1.1's.

Build
-----

A fresh clone of the project at fb6284f, with ``build/`` a link to an
empty folder outside the checkout and HOME an empty folder. Its first
command, ``make eco-final eco-views``, built release 1.0's stages from
synthesis to the final database (10:32 to 13:08) and release 1.1's stages
on it (to 13:39), 3 h 7 min with the other work of the session beside it.
The clone was then fast-forwarded to 8b9b7bb, which changes no input of
those stages (it changes the hand-off make file and scripts, the CI script,
the Makefile's comments and documents), and ``make signoff`` ran there,
kept every stage and ran the supply feed points, the sign-off and the own
layout checks:

.. code-block:: text

   commit 8b9b7bb status: 0 changed files; HOME an empty folder (0 entries); start 13:39:46
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 47 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  frozen       9 of 9 items passed, 713 s
   PASS  routing      6 of 6 items passed, 979 s
   PASS  equiv        6 of 6 items passed, 1002 s
   PASS  rtl          6 of 6 items passed, 1249 s
   PASS  lvs          11 of 11 items passed, 1409 s
   PASS  drc          3 of 3 items passed, 4367 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       1 of 1 items passed, 57 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx-1.1: 32 passed; not applicable: rebuilt, levels
   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed
   clock_tree: all 33 items passed, arrivals without derates
   utilization: all 12 items passed
   scan_shift failed on two swapped scan inputs, as it must
   hold_share failed on a limit of 0.1%, as it must
   clock_tree failed on a slow clk_smp leaf, as it must
   clock_means failed on a tree-means limit of 0.001 ns, as it must
   utilization failed on an aspect target of 1.0, as it must
   make signoff exit 0 at 15:07:05

(An excerpt: the other 17 checks passed as well.) The sign-off name is
release 1.1's, since the configuration is. Every sign-off figure equals run
release-1.1's to the digits that its report gives: setup func +0.064014,
+1.663601, +2.543577 and scan +11.315025, +14.313196, +16.051949 ns (slow,
typical, fast), TNS 0, hold +0.167023, +0.094180, +0.051022 (func) and
+0.166987, +0.094143, +0.051022 ns (scan), 64,058 logic cells, 78,025
placed cells, cell area 1,131,382 um2, wire 3,141,613 um, 502,480 vias,
108.48 mW, IR drop 1.49 mV, clock-pin slew 140.5 ps, 0 DRC markers, 0
router violations; frozen against release 1.0: cells added 1,010, removed
808, resized 0, moved 0, nets rerouted 1,958.

The own clock check (``make own-checks`` inside ``make signoff``), arrivals
without derates, in ns:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - insertion, slow / typical / fast
     - skew, slow / typical / fast
     - limits
   * - func, clk_smp (5,846 sinks)
     - 2.115 / 1.375 / 0.961
     - 0.312 / 0.202 / 0.142
     - 2.7; 0.5
   * - func, clk_fec (222)
     - 0.894 / 0.576 / 0.397
     - 0.031 / 0.026 / 0.024
     - 2.7; 0.6
   * - func, pclk (165)
     - 0.839 / 0.545 / 0.377
     - 0.031 / 0.029 / 0.027
     - 2.7; 0.6
   * - scan, scan_clk (6,233)
     - 2.283 / 1.514 / 1.083
     - 0.312 / 0.202 / 0.142
     - 2.7; 0.6

Scan tree means 0.063, 0.060 and 0.052 ns apart (at most 0.1); hold-cell
share func 1.25% and scan 2.01% at every corner; utilization starting
54.0%, final 60.4%.

Beside this run, a ``signoff run signoff/icecap_crx_1_1.toml --release``
on the same build was started at 13:40 and stopped a minute later, because
the two runs together loaded the machine's 15 cores with 24 processes. It
ran again on the same build, with a HOME of its own and ``--out
build/signoff_release``, after ``make signoff`` had ended (15:07 to
15:35):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       1 of 1 items passed, 68 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx-1.1: 32 passed; not applicable: rebuilt, levels

Hand-off set
------------

``make handoff`` and ``make handoff-sdc-bad`` on the same build, at
8b9b7bb (14:23 to 14:31), both exit 0. MANIFEST.txt:

.. code-block:: text

   # Icecap-CRX hand-off set, commit 8b9b7bb8fd4940a6cee52a5f1a54fa87cad2c0b0
   icecap_crx.gds 80638924
   icecap_crx.lef 42338
   icecap_crx_lef.txt 674
   icecap_crx_slow.lib 167150
   icecap_crx_typ.lib 167147
   icecap_crx_fast.lib 167550
   icecap_crx_lib_ports.txt 41349
   icecap_crx.v 9450834
   icecap_crx_scan_chains.txt 618083
   icecap_crx_func.sdc 10473
   icecap_crx_scan.sdc 1577
   icecap_crx.spef 72527334
   icecap_crx_max.spef 72527337
   icecap_crx_min.spef 72527337
   pins/south.txt 5347
   pins/north.txt 3032
   pins/east.txt 783
   icecap_crx_hold_share.log 748
   icecap_crx_hold.txt 706

Each SDC starts with ``# commit 8b9b7bb..., constraints/scan.sdc,
post-layout: every clock propagated`` and holds
``set_propagated_clock [all_clocks]`` in place of the flow's conditional
block; the rest is the constraints file as committed.

The SDC clock check. The hand-off session is OpenSTA reading the fast
Liberty views that the flow and sign-off read, the hand-off netlist,
``icecap_crx_min.spef`` and the mode's hand-off SDC, and nothing of the
build; the other session is OpenROAD on the final database with the same
SPEF and the project's constraints with the clock trees marked built, as
the project's own timing sessions read them. Both report the worst hold
path into a register data pin:

.. code-block:: text

   sdc_clock_check func: hand-off session: endpoint u_bank2_q.u_sram/A_DIN[30], launch propagated 0.8391 ns, capture propagated 0.9325 ns, hold slack 0.0510 ns
   sdc_clock_check func: final database:  endpoint u_bank2_q.u_sram/A_DIN[30], launch propagated 0.8391 ns, capture propagated 0.9325 ns, hold slack 0.0510 ns
   PASS sdc_clock_check func: clock arrivals equal the trees' within 0.0005 ns
   sdc_clock_check scan: hand-off session: endpoint u_bank2_q.u_sram/A_DIN[30], launch propagated 0.9450 ns, capture propagated 1.0495 ns, hold slack 0.0510 ns
   sdc_clock_check scan: final database:  endpoint u_bank2_q.u_sram/A_DIN[30], launch propagated 0.9450 ns, capture propagated 1.0495 ns, hold slack 0.0510 ns
   PASS sdc_clock_check scan: clock arrivals equal the trees' within 0.0005 ns

The capture arrivals lie inside the own clock check's fast-corner ranges
(clk_smp 0.819 to 0.961 ns, scan_clk 0.941 to 1.083 ns), and the hold
slack equals sign-off's worst (+0.051022 ns). The bad inputs
(``make handoff-sdc-bad``): the writer refused
``tests/cases/sdc_without_clock_condition.sdc`` ("the conditional
set_propagated_clock block occurs 0 times, not once"), and the clock check
failed on the scan constraints copied as they stand, release 1.1's form
("the hand-off SDC leaves the clocks ideal (launch ideal, capture
ideal)"). A trial of the check on release 1.0's database, rebuilt in this
clone (a hand-off folder made by hand from its netlist and SPEF), passed in
both modes with the same endpoint and +0.0510 ns.

Liberty revision (make handoff-liberty-revision)
------------------------------------------------

The first trial of the SDC clock check, on release 1.0's database, read
the kit's standard-cell Liberty from its libs.ref folder and found
arrivals 20 ps away from the database session's. The two copies differ: the flow platform's, which the
flow, sign-off and the block's own Liberty views use, is revision 0.1.3;
the kit's libs.ref copy is revision 0.1.4. ``scripts/handoff/liberty_revision.sh``
(commit e49a040; run on this build's hand-off set, OpenSTA sessions that
read only the hand-off netlist, SPEF and SDC) gives, in ns:

.. code-block:: text

   liberty_revision flow-0.1.3 func slow setup 0.0640 tns 0.0000 failing_endpoints 0 hold 0.1670
   liberty_revision flow-0.1.3 scan slow setup 11.3150 tns 0.0000 failing_endpoints 0 hold 0.1670
   liberty_revision kit-0.1.4 func slow setup -0.0723 tns -0.3386 failing_endpoints 13 hold 0.1578
   liberty_revision kit-0.1.4 scan slow setup 11.1384 tns 0.0000 failing_endpoints 0 hold 0.1578
   liberty_revision flow-0.1.3 func fast setup 2.5436 tns 0.0000 failing_endpoints 0 hold 0.0510
   liberty_revision flow-0.1.3 scan fast setup 16.0519 tns 0.0000 failing_endpoints 0 hold 0.0510
   liberty_revision kit-0.1.4 func fast setup 2.5231 tns 0.0000 failing_endpoints 0 hold 0.0273
   liberty_revision kit-0.1.4 scan fast setup 15.9372 tns 0.0000 failing_endpoints 0 hold 0.0273

With revision 0.1.3 the hand-off set alone gives sign-off's figures (to
the 0.1 ps that the report prints, on the hand-off SPEF corners). With
0.1.4 the functional mode misses setup at the slow corner by 0.072 ns on 13
endpoints (the worst u_derotator.real_part_q[29], then u_vv_estimator
product and late/early registers, u_costas_loop.phase_error and
u_derotator.dec_data), and the worst hold at the fast corner falls to
+0.027 ns (into u_bank1_q A_DIN[27]). The block is closed and signed off
against 0.1.3 only; this stays open (README, doc/release.rst). Not run:
the typical corner with 0.1.4, and the kit's 0.1.4 views of the block
itself.

Not run for release 1.2
-----------------------

- Crosstalk, DRC with the neighbours abutted, dynamic IR drop and the rest
  of release 1.0's and 1.1's lists (doc/release.rst).
- The strict antenna deck and the outside distances were not run again:
  the layout is release 1.1's, rebuilt from the same inputs, and this run
  compared its figures, not its files, with run release-1.1's.
