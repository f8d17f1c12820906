One make signoff at 04ef67c
===========================

Run ``signoff-closure`` is one ``make signoff`` in a fresh clone at commit
04ef67c, started 19:51:08 and left alone to its end (exit 2). Synthesis
ended 19:55, placement 20:06, the clock stage 20:13, routing 21:22, the
ECO rounds 21:46, 22:13 and 22:16, the GDS 22:17 and the views 22:19. The
sign-off run then took about an hour (drc 3,538 s), followed by the own
checks. 4 threads for every tool, 10 for the router.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank2_i.u_sram/A_DOUT[13] 64.47 fF (at most 64)
     fail capacitance/scan/slow_1p08V_125C: the same pin
   PASS  drc          3 of 3 items passed, 3538 s
   PASS  goals        4 of 4 items passed
   FAIL  record       15 of 17 items passed
     fail excepted_endpoints: 242, recorded as 250 (within 0.02)
     fail wire_length_um: 3.1598e+06, recorded as 3.2249e+06 (within 6.45e+04)
   SIGNOFF FAIL icecap_crx (not signed off): 28 passed; failed: electrical, record;
     not applicable: frozen, rebuilt, levels, faults

slack and clocks pass, with every other check. The record check compares
with the figures of earlier runs in ``runs/signoff.csv``; the new chains and
repairs moved the wire length by 2.0% and the excepted endpoints by 3%, and
the run was not made with ``--record``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - worst hold (ns)
   * - func, slow
     - +0.073
     - +0.193
   * - func, typ
     - +1.672
     - +0.108
   * - func, fast
     - +2.536
     - +0.051
   * - scan, slow
     - +11.552
     - +0.193
   * - scan, typ
     - +14.426
     - +0.108
   * - scan, fast
     - +16.093
     - +0.051

Other figures: DRC clean, LVS clean, 0 global-route overflow, 0 router
markers, antenna clean; die 2,019.36 x 1,262.52 um; standard cells
1,125,781 um2 (60.2% with the SRAMs); wire 3,159,849 um; power 107.9 mW
(workload, typical); static IR drop 0.137% (1.64 mV); clock-pin slew
90.7 ps (typ); 64,244 logic cells.

Own checks
----------

.. code-block:: text

   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed  (func 1.24%, scan 1.99%)
   clock_tree: 1 of 33 items failed, arrivals without derates
     FAIL scan/slow/tree_means: spread 0.128 ns, u_clk_smp_mux.u_mux 2.066 ns,
       u_clk_fec_mux.u_mux 2.165 ns, u_pclk_mux.u_mux 2.194 ns (at most 0.100 ns)
     PASS scan/typ/tree_means: spread 0.068 ns
     PASS scan/fast/tree_means: spread 0.050 ns
   utilization: all 12 items passed  (starting 54.0%, placed 56.1%, final 60.2%)
   each bad input failed as it must

The strict antenna deck (``make own-antenna-strict``, run beside the
sign-off on this GDS, 35 min) found 4 nets between 200.43 and 209.76, none
over 220. ``make handoff`` on this build wrote every item (GDS 80.2 MB,
hold share func 1.24% and scan 1.99% at every corner) after the fix of
ac40284; at 04ef67c it stopped in lef_check.py.

The causes and the fixes of each class are in the records
``closure-setup``, ``closure-scan-hold``, ``closure-electrical`` and
``closure-tree-means``. Not run: ``signoff run --release``, a CI run after
04ef67c, and the RTL change for soft_ready's margin (+0.104 ns).
