Release 1.1 (in progress)
=========================

Release 1.1 negates every soft decision, so that it is positive for the
symbol -1 (bit 1), as the FEC now takes it. It is built as a functional ECO
on release 1.0's routed database (runs/eco-1.1.rst): ``make signoff`` runs
release 1.0's stages, applies ``eco/soft_sign.patch`` to a copy of the RTL,
synthesises it, copies the new cones of the 32 decision registers into
release 1.0's final database, and signs off with
``signoff/icecap_crx_1_1.toml``. Release 1.0 carries no spare cells, so
release 1.1 changes every layer, the base layers included.

Release 1.1 is not signed off. Its function checks pass, release 1.0's
rebuilt database signed off with release 1.0's figures, and the patch
stage is still being closed: the first patch missed setup on the new cones
by 8.475 ns at the slow corner, and with cone repair and placement in the
sites that the old cones left the latest misses by 1.680 ns (run
eco-fifth, whose frozen, placement, routing, antenna, electrical and clocks
checks pass; runs/eco-1.1.rst). Open are one ``make signoff`` from a clean checkout with SIGNOFF
PASS, ``make handoff`` on its build, the own checks and the strict antenna
deck on its database, the outside distances on its layout, and the
records (signoff/pending lists the sign-off items).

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
