One make signoff at 8171e45
===========================

Run ``signoff-rc`` is one ``make signoff`` in a fresh clone at commit
8171e45 (the FIFO read side change of 4390205, SRAM pins buffered within
the electrical margin, and the scan pads' route bias), started 03:04 and
left alone to its end (exit 2, 126 min). The placed database was written at
03:09, the clock stage at 03:12, routing at 03:44, the ECO rounds at 03:57,
04:11 and 04:23, the GDS at 04:24; the sign-off run ended at 05:02 (drc
2,154 s), and the own checks followed. 4 threads for every tool, 10 for the
router.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 116 s
     fail slew/func/slow_1p08V_125C: 6 pins over; worst place20139/A 3.244 ns (at most 2.507), _179139_/A 3.243 ns (at most 2.507)
     fail slew/scan/slow_1p08V_125C: 6 pins over; worst place20139/A 3.244 ns (at most 2.507), _179139_/A 3.243 ns (at most 2.507)
   PASS  drc          3 of 3 items passed, 2154 s
   FAIL  record       17 of 18 items passed, 0 s
     fail pending/*: nothing fails under the pending row icecap_crx:record: remove the row
   SIGNOFF FAIL icecap_crx (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The record item fails only on its pending row, which said that the
figures would move and had not been recorded. They were then written with
``signoff run --only bench,size,placement,goals,slack,constrained,
exceptions,power,routing,parasitics,corners --record`` on this build (all
eleven groups pass) and committed in e36300f. The slew miss and its fix
(0038cbc) are in ``closure-electrical``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - worst hold (ns)
   * - func, slow
     - +0.066
     - +0.168
   * - func, typ
     - +1.712
     - +0.095
   * - func, fast
     - +2.572
     - +0.051
   * - scan, slow
     - +11.241
     - +0.168
   * - scan, typ
     - +14.273
     - +0.095
   * - scan, fast
     - +16.029
     - +0.051

Other figures: DRC clean, LVS clean, 0 router markers, antenna clean; die
2,019.36 x 1,262.52 um; standard cells 1,128,738 um2 (60.3% with the
SRAMs); wire 3,117,380 um; power 108.35 mW (workload, typical); static IR
drop 1.21 mV (0.10%) on VDD and 1.49 mV (0.12%) on VSS; clock-pin slew
140.5 ps (typical, at u_soft_fifo.u_write_side.packed_valid); 64,128
logic cells; soft_ready's worst path +0.518 ns (``closure-setup``).

Own checks
----------

.. code-block:: text

   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed  (func 1.25%, scan 2.02%, every corner)
   clock_tree: all 33 items passed, arrivals without derates
     PASS scan/slow/tree_means: spread 0.064 ns
     PASS scan/typ/tree_means: spread 0.060 ns
     PASS scan/fast/tree_means: spread 0.052 ns
   utilization: all 12 items passed  (starting 54.0%, placed 56.2%, final 60.3%)
   each bad input failed as it must

The strict antenna deck (``make own-antenna-strict``, run beside the
sign-off on this GDS) found no marker: ``antenna_strict: 0 markers on 0
nets, every ratio within the allowance``.
