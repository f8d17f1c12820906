Release run: one make signoff at e36300f
========================================

Run ``signoff-release`` is one ``make signoff`` in a fresh clone at commit
e36300f, the release commit of 1.0, started 04:45 and left alone to its end
(exit 0, 138 min 5 s).
The placed database was written at 04:51, the clock stage at 04:54, routing
at 05:34, the ECO rounds at 05:49, 06:06 and 06:15, the GDS and the views at
06:16 and 06:17. The sign-off run inside ``make signoff`` ended at 06:54
(drc 2,176 s), and the own checks with their bad inputs followed. 4 threads
for every tool, 10 for the router. Routing took 40 minutes here against 32
in run signoff-rc, since run signoff-rc's sign-off ran beside it.

On the same build and checkout, once the GDS and views were written,
``signoff run signoff/icecap_crx.toml --release --out build/signoff_release``
ran beside the sign-off of ``make signoff`` (06:19 to 06:32), and
``make handoff`` ran after both (2 min 30 s). The strict antenna deck
(``make own-antenna-strict``) ran beside them on the same GDS.

Sign-off
--------

``make signoff``'s sign-off run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 305 s
   PASS  routing      6 of 6 items passed, 514 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  lvs          11 of 11 items passed, 746 s
   PASS  drc          3 of 3 items passed, 2176 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 780 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults

signoff/pending is empty. The four checks that do not apply: ``frozen``
(no frozen layers are configured), ``rebuilt`` (no view is committed),
``levels`` (no hardened block inside) and ``faults`` (no project fault is
listed).

.. list-table:: Slack from sign-off (ns); TNS is 0 in every row
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - worst hold
   * - func, slow
     - +0.066
     - +0.167
   * - func, typ
     - +1.694
     - +0.094
   * - func, fast
     - +2.561
     - +0.051
   * - scan, slow
     - +11.328
     - +0.167
   * - scan, typ
     - +14.320
     - +0.094
   * - scan, fast
     - +16.056
     - +0.051

Worst items of the other checks:

.. code-block:: text

   electrical slew/func/slow_1p08V_125C: 0 pins over; worst u_fifo_ram.u_sram/A_DIN[31] 0.4529 ns (at most 0.5952)
   electrical capacitance/func/slow_1p08V_125C: 0 pins over; worst u_bank1_i.u_sram/A_DOUT[2] 51.07 fF (at most 64)
   electrical fanout/func/slow_1p08V_125C: 0 pins over; worst _124011_/Y 8 (at most 8)
   clocks slew/func/typ_1p20V_25C: 140.52 ps (at most 150), u_soft_fifo.u_write_side.packed_valid$_DFF_PN0_/CLK
   clocks port_skew/scan/slow_1p08V_125C/scan_clk: 0.17508 ns (at most 1.2)
   ir drop/VSS: 0.12433 % (at most 2), 1.49 mV at fanout26315 (1228.77, 1069.95)
   ir drop/VDD: 0.10083 % (at most 2), 1.21 mV at clkbuf_7_58__f_clk_smp_root_regs (737.04, 1005.99)
   size cells: 64128 cells (at most 96000), buffers and ties aside; 64000 planned
   goals die_area_um2: 2.5495e+06 (between 2.524e+06 and 2.575e+06)

Other figures: DRC clean, LVS clean, 0 router markers, 0 opens and shorts,
antenna clean; die 2,019.36 x 1,262.52 um; standard cells 1,128,820 um2
(60.3% of the core with the SRAMs); wire 3,116,310 um, 498,915 vias;
power 108.35 mW (workload, typical; clock 31.6 mW, SRAMs 12.8 mW); 77,824
placed cells, 6,221 registers. The clock-pin slew (140.5 ps at the typical
corner against 150) is the closest of the sign-off limits.

Own checks
----------

.. code-block:: text

   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed  (func 1.25%, scan 2.02%, every corner)
   clock_tree: all 33 items passed, arrivals without derates
     PASS scan/slow/tree_means: spread 0.063 ns
     PASS scan/typ/tree_means: spread 0.060 ns
     PASS scan/fast/tree_means: spread 0.052 ns
   utilization: all 12 items passed  (starting 54.0%, placed 56.2%, final 60.3%)
   antenna_strict: 0 markers on 0 nets, every ratio within the allowance

Each bad input of the own checks failed as it must, in the same make:

.. code-block:: text

   scan_shift failed on two swapped scan inputs, as it must
   hold_share failed on a limit of 0.1%, as it must
   clock_tree failed on a slow clk_smp leaf, as it must
   clock_means failed on a tree-means limit of 0.001 ns, as it must
   utilization failed on an aspect target of 1.0, as it must

``make own-antenna-strict-bad``, run afterwards in the same clone, failed
on its written report with one net at 231.4, as it must.

Hand-off set
------------

``make handoff`` wrote every item into ``build/handoff/`` (MANIFEST.txt,
commit e36300f16163c3ecc7f3239e6be4b65ef3ceb777):

.. code-block:: text

   icecap_crx.gds 80242462
   icecap_crx.lef 42338
   icecap_crx_lef.txt 672
   icecap_crx_slow.lib 167150
   icecap_crx_typ.lib 167147
   icecap_crx_fast.lib 167550
   icecap_crx_lib_ports.txt 41349
   icecap_crx.v 9423959
   icecap_crx_scan_chains.txt 618086
   icecap_crx_func.sdc 10292
   icecap_crx_scan.sdc 1396
   icecap_crx.spef 72210081
   icecap_crx_max.spef 72210084
   icecap_crx_min.spef 72210084
   pins/south.txt 5350
   pins/north.txt 3035
   pins/east.txt 786
   icecap_crx_hold_share.log 748
   icecap_crx_hold.txt 706

The hold-buffer report reads 1.25% in func and 2.02% in scan at every
corner, with the worst hold slacks of the table above.
