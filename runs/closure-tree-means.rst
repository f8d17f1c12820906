Scan-mode tree means
====================

In scan mode scan_clk drives all three trees through their clock
multiplexers, and the plan budgets 0.1 ns between the trees' mean arrivals
at the slow, typical and fast corners. The own clock check
(``scripts/clock_tree_report.tcl``, ``make own-clock-tree``) now prints the
means at every corner, one session a corner with the SDC's derates taken
off. A sink is a register or macro clock pin under scan_clk, and it belongs
to the multiplexer that its clock net leads back to through buffers,
inverters and clock gates. The tree builder's dummy loads (inverters with
no output) are not sinks. ``make own-clock-tree-bad`` runs the scan sessions
with a limit of 0.001 ns and must see the slow corner fail.

How the flow balances the means
-------------------------------

The clock stage puts pads (sg13g2_buf_16 a buffer distance apart) ahead of
the scan input of the clk_fec and pclk multiplexers, 0.131 ns each at the
slow corner on its estimates, until their means meet clk_smp's. The ECO's
scan round adds a pad ahead of the earliest tree or takes one from the
latest while the spread is over 0.06 ns (``SCAN_TREE_TOLERANCE``), and then
routes the changed nets.

Attempts
--------

.. list-table:: Tree means spread, own clock check (ns)
   :header-rows: 1

   * - attempt
     - database
     - slow
     - typ
     - fast
   * - 1. round balanced on placement estimates (flow before 04ef67c)
     - signoff-make, final
     - 0.104
     - 0.039
     - 0.017
   * - 1. as above
     - trial-grt-repair (scan round at f79db45), final
     - 0.104
     - 0.039
     - 0.016
   * - 2. round balanced on the extraction, only changed nets estimated
       (04ef67c)
     - trial-grt-repair's func-round database, scan round run again
     - 0.152
     - 0.098
     - 0.079
   * - 3. as 2, with the nets at a changed pad renamed so that their stale
       extraction is not read
     - as above
     - 0.152
     - 0.098
     - 0.079
   * - 2 in a full run
     - signoff-closure, final
     - 0.128
     - 0.068
     - 0.050
   * - 4. as 2, each pad added in the round counted 0.02 ns later than its
       estimate (e6dea08)
     - signoff-rc (8171e45), final
     - 0.064
     - 0.060
     - 0.052

Attempt 1 balanced the three means to 0.058 ns in the round's own view, in
which every net carries a placement estimate; the extraction of the result
read 0.104 ns, with clk_fec late (2.223, 2.242 and 2.327 ns for clk_smp,
pclk and clk_fec). Attempt 2 read the round's input extraction first, with
only the changed nets estimated, and again stopped at 0.054 ns in its own
view, after adding four pads to pclk (7 to 11) and one to clk_fec (9 to 10).
Routed and extracted, pclk came out 0.13 ns late (2.030, 2.051 and
2.181 ns). The round's view of pclk was 0.09 ns early against the
extraction, about 0.02 ns for each new pad. Attempt 3 tested whether that
came from the nets a pad was inserted into, which kept an extraction that
ends at the multiplexer pin: with those nets renamed and estimated, the
round made exactly the same pad changes and the same figures, so it was
not kept.

Cause and the fix
-----------------

A pad is a coarse step (0.13 ns at the slow corner on estimates), and the
round must choose the pads before it routes them. Each new pad's net is
timed on a placement estimate that reads about 0.02 ns faster than its
route, so the more pads a round adds, the further the routed spread drifts
from the round's own. Attempt 4 (e6dea08) keeps attempt 2's view and adds
``SCAN_PAD_ROUTE_BIAS`` (0.02 ns) to a tree's mean for each pad the round
has added to it (and takes it off for each pad removed) before comparing
the means. The scan round of run ``signoff-rc`` started from a spread of
0.449 ns (pclk early, after the first func round had taken one of its pads
out), added six pads in turn to pclk and clk_fec, and stopped at 0.051 ns
with the bias and 0.079 ns without it:

.. code-block:: text

   ECO scan: step 0, means with the route bias u_pclk_mux.u_mux 1.866, u_clk_fec_mux.u_mux 2.050, u_clk_smp_mux.u_mux 2.315
   ECO scan: step 6, means with the route bias u_clk_fec_mux.u_mux 2.276, u_clk_smp_mux.u_mux 2.315, u_pclk_mux.u_mux 2.327
   ECO scan: tree means u_clk_fec_mux.u_mux 2.236, u_pclk_mux.u_mux 2.247, u_clk_smp_mux.u_mux 2.315, spread 0.079 ns

The own clock check on the final database of that run, with its
finishing-stage SPEF, read:

.. code-block:: text

   PASS scan/slow/tree_means: spread 0.064 ns, u_clk_fec_mux.u_mux 2.143 ns over 222 sinks, u_clk_smp_mux.u_mux 2.144 ns over 5846 sinks, u_pclk_mux.u_mux 2.208 ns over 165 sinks (at most 0.100 ns)
   PASS scan/typ/tree_means: spread 0.060 ns, u_clk_fec_mux.u_mux 1.391 ns over 222 sinks, u_clk_smp_mux.u_mux 1.428 ns over 5846 sinks, u_pclk_mux.u_mux 1.451 ns over 165 sinks (at most 0.100 ns)
   PASS scan/fast/tree_means: spread 0.052 ns, u_clk_fec_mux.u_mux 0.985 ns over 222 sinks, u_clk_smp_mux.u_mux 1.023 ns over 5846 sinks, u_pclk_mux.u_mux 1.037 ns over 165 sinks (at most 0.100 ns)

All three corners are within the 0.1 ns budget, and the own check's pending
row is removed. The own check's means stand 0.04 to 0.17 ns below the
round's, since it times without the SDC's derates and on the final
extraction after the last func round; only the differences between the
trees are compared. The bias is an average over pads, and the margin left
at the slow corner is 0.036 ns.
