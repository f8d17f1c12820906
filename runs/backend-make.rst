One uninterrupted make signoff
==============================

Run ``signoff-make`` is one ``make signoff`` in a fresh clone of the
repository at commit 6c79be1 (``git clone``, no build folder), started at
12:16:48 and left alone to its end: synthesis, floorplan, power grid,
placement, clock stage, routing, the three ECO rounds, final database and
GDS, the three Liberty views, the supply feed points, the full sign-off run
(both modes, every corner) and the own layout checks with their bad inputs.
4 threads for every tool, 10 for the router. Nothing in the clone was
changed by hand while it ran, and ``git status`` in the clone was clean
at its end (the feed-point step wrote the configuration's ``[power]``
section with the same content). The machine also carried the trials of
``trial-grt-repair`` and a CI run, so stage times are longer than alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figure
   * - synthesis, floorplan, power grid
     - 12:18:55
     - 131,903 cells in the netlist (sign-off's count), 64,244 logic cells
   * - placement
     - 12:26:22
     - 56.1% placed utilization (own check)
   * - clock stage (func, then scan)
     - 12:32:16
     -
   * - routing, three antenna rounds
     - 13:41:01
     - global route -2.27 ns on its own estimates; 0 router markers
   * - ECO func
     - 14:03:59
     - routed and extracted: -2.192 ns, hold -0.007 ns, 39 slew and 4 load
       misses at its start; 29 SRAM-pin buffers, 553 nets rerouted
   * - ECO scan
     - 14:30:21
     - hold -0.345 ns at its start; 233 input-chain cells, 408 nets
       rerouted
   * - ECO func2 (sizing only)
     - 14:43:20
     - -0.331 ns at its start; its electrical repair after hold repair
       stopped with RSZ-0074 and the round went on, as the script allows;
       112 nets rerouted
   * - final database, GDS, views
     - 14:45:54
     - 1,517,010 um2 (60% of the core)
   * - sign-off run
     - 15:43
     - SIGNOFF OPEN, 27 checks pass; slack, clocks and electrical open,
       every miss under a pending row; drc took 3,211 s
   * - own checks and bad inputs
     - 15:54:09
     - scan shift 8 of 8, hold share, clock tree 30 of 30 pass;
       utilization fails (placed 56.1%); each bad input fails as it must

``make`` took 217 min 21 s and exited with status 2 because the own
utilization check fails; every step ran. The ECO stage ran the same commands, on the same routed database,
as a copy of the stage run beside it on ``signoff-clean``'s routed database
(same figures at each round's start), which also went through.

Sign-off (report of the run)
----------------------------

.. code-block:: text

   SIGNOFF OPEN icecap_crx (not signed off): 27 passed; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults
   open  slack
     setup/func/slow_1p08V_125C -0.23743 ns, soft_ready to
       u_soft_fifo.u_read_side.buffer_count[1]$_DFF_PN0_/D; 22 of 12783
       endpoints miss, by 3.424 ns in all
     hold/scan/slow_1p08V_125C -0.22853 ns, scan_in[5] to
       u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_/SCD; 5 of 19044
     hold/scan/typ_1p20V_25C -0.23512 ns, same path; 7 of 19044
     hold/scan/fast_1p32V_m40C -0.20929 ns, same path; 7 of 19044
   open  clocks
     slew/func/typ_1p20V_25C 150.12 ps (at most 150),
       u_soft_fifo.u_write_side.u_read_gray_sync.q[0]$_DFF_PN0_/CLK
     slew/scan/typ_1p20V_25C the same pin
   open  electrical
     capacitance/func/slow_1p08V_125C u_derotator.read_i_q[26]$_DFF_PN0_/Q
       315.3 fF (at most 300); the same in scan

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - worst hold
   * - func, slow
     - -0.237 ns (TNS -3.42 ns, 22 of 12,783 endpoints)
     - +0.225 ns
   * - func, typ
     - +1.463
     - +0.121
   * - func, fast
     - +2.407
     - +0.053
   * - scan, slow
     - +10.822
     - -0.229 (5 endpoints)
   * - scan, typ
     - +14.028
     - -0.235 (7)
   * - scan, fast
     - +15.887
     - -0.209 (7)

Other figures: DRC 0 markers, LVS clean, router markers 0, antenna clean;
die 2,019.36 x 1,262.52 um, core 2,011.68 x 1,254.96 um; standard cells
1,123,812 um2 final (60.1% with the SRAMs); wire 3,224,860 um, 499,215
vias; power 108.03 mW (workload, typical); static IR drop 0.138% (1.66 mV);
coverage 98.3% lines, 98.2% branches; mutants 93.3% (control 80.0%);
clock-pin slew 150.12 ps (typ); the record check passes against
``runs/signoff.csv`` (figures of ``signoff-clean``).

The setup miss differs from ``signoff-clean``'s (-0.189 ns in the
derotator), since that run's ECO was run in parts at other commits: here
the worst paths start at soft_ready, whose input chain holds eleven delay
cells for scan-mode hold (2.8 ns at the slow corner) and then a string of
seven rebuffer cells from an earlier ECO round; the derotator's path follows at
-0.146 ns. The scan_in hold misses, the clock-pin slew and the load miss are
those of ``signoff-clean`` to within 3 ps.

Own checks (the run's output)
-----------------------------

.. code-block:: text

   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed  (func 1.21%, scan 2.09%, under 8%)
   clock_tree: all 30 items passed, arrivals without derates
     func/clk_smp/slow skew 0.329 ns, insertion 2.070 ns
     scan/scan_clk/slow skew 0.329 ns, insertion 2.369 ns
     scan/scan_clk/typ  skew 0.214 ns, insertion 1.567 ns
     scan/scan_clk/fast skew 0.167 ns, insertion 1.133 ns
   FAIL placed/utilization: 56.1%, 73684 cells of 1023044 um2 and macros
     of 393198 um2 in 2524578 um2 (54% within 2 points)
   utilization: 1 of 8 items failed
   scan_shift failed on two swapped scan inputs, as it must
   hold_share failed on a limit of 0.1%, as it must
   clock_tree failed on a slow clk_smp leaf, as it must
   utilization failed on an aspect target of 1.0, as it must

Not run: the strict antenna deck of the closing notes.
