Clock trees, first two passes
=============================

These passes start from the placement of the width-7 netlist (commit
9ff418b, run flow-first-placement, first run), which was the placed
database when the back end was brought up. They have not been repeated
on the width-6 placement yet.

The clock stage builds one tree below each clock multiplexer, moves each
multiplexer to the centroid of its sinks and hangs the SRAM clock pins on
register leaves after the tree is built. The first pass used a buffer
distance of 100 um, and its clk_smp tree came out too deep:

.. code-block:: text

   Clock clk_smp                                   (slow corner)
      2.31         network latency u_interpolator.g_lane[0].u_mid.term[27]$_DFF_PN0_/CLK
              2.80 network latency u_vv_estimator.u_queue.g_entry[22].value_q[40]$_DFF_P_/CLK

   0.295    0.295 ^ clk_smp (in)
   0.450    0.745 ^ u_clk_smp_mux.u_mux/X (sg13g2_mux2_2)
   0.196    0.941 ^ clkbuf_regs_0_clk_smp/X (sg13g2_buf_16)
   ...             (14 more sg13g2_buf_16 stages of 0.11 to 0.15 ns)
   0.146    2.736 ^ clkbuf_leaf_452_clk_smp_root_regs/X (sg13g2_buf_16)

Each stage of the trunk drives only 40 to 60 fF, so its delay is almost all
the buffer's own. Doubling the buffer distance to 200 um halves the number of
trunk stages for nearly the same delay a stage.

The first pass also left scan mode badly out of balance. In scan mode
scan_clk drives all three trees, and the clk_smp tree is much deeper than the
other two. Mean arrivals at the sinks at the slow corner in scan mode were
3.15 ns (clk_smp), 1.43 ns (clk_fec) and 1.56 ns (pclk), against a budget of
0.1 ns between the means. The clock pins also drove their long wires to the
multiplexers directly.

The second pass adds a buffer beside each clock pin and a chain of pads on
the scan_clk branches of the two shallow trees, ahead of their multiplexers,
where functional mode does not see them. The first pads were stacked 10 um
apart and gave only 0.088 ns each at the slow corner against 0.132 ns for a
trunk stage, so eight pads left clk_fec 0.69 ns short. Pads now zigzag one
buffer distance apart, so that each is a trunk stage of buffer and wire, and
the scan ECO trims the chains against measured means. On the second pass
database a trial of that trim ended after ten steps with 13 pads on clk_fec
and 12 on pclk, and scan-mode means of 2.666, 2.702 and 2.725 ns.

Figures are from placement parasitics, with the 5% derates, in ns. Spread
is the largest minus the smallest late arrival at the tree's registers and
SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - pass
     - mode, corner
     - clk_smp max / spread
     - clk_fec max / spread
     - pclk max / spread
     - tree means
     - hold buffers
   * - 1 (100 um)
     - func, slow
     - 2.797 / 0.229
     - 0.952 / 0.040
     - 1.084 / 0.017
     -
     - 898
   * - 1 (100 um)
     - scan, slow
     - 3.241 / 0.229
     - 1.445 / 0.040
     - 1.570 / 0.017
     - 3.146, 1.425, 1.560
     -
   * - 2 (200 um, pads)
     - func, slow
     - 2.440 / 0.238
     - 0.906 / 0.040
     - 1.048 / 0.065
     -
     - 809
   * - 2 (200 um, pads)
     - func, fast
     - 1.245 / 0.151
     - 0.420 / 0.034
     - 0.543 / 0.070
     -
     -
   * - 2 (200 um, pads)
     - scan, slow
     - 2.802 / 0.238
     - 2.039 / 0.040
     - 2.240 / 0.065
     - 2.703, 2.018, 2.206
     -

A third pass counts each tree's insertion from the multiplexer's functional
input, so that the multiplexer's own delay is in (0.33 ns for clk_smp's,
which drives the trunk's first buffer across the die). It placed 9 zigzag
pads on each shallow branch, and after routing the scan ECO measured tree
means of 2.708, 2.732 and 2.741 ns at the slow corner, within 0.033 ns,
without trimming.

After the ECO, with extracted parasitics and the 5% derates (min early, max
late, so each spread includes the derates), the latencies in ns were:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_smp
     - clk_fec
     - pclk
     - scan_clk
   * - func, slow
     - 1.80 to 2.42
     - 0.75 to 0.92
     - 0.79 to 0.96
     -
   * - func, fast
     - 0.82 to 1.18
     - 0.33 to 0.41
     - 0.35 to 0.44
     -
   * - scan, slow
     -
     -
     -
     - 2.00 to 2.65
   * - scan, fast
     -
     -
     -
     - 0.97 to 1.35

The largest insertion delay is 2.65 ns (scan_clk, slow corner, falling
edge), under the 2.7 ns target. Sign-off's clocks check passed on the routed
database, with 0.404 ns of skew and 0.224 ns of port skew. The tree means
were not measured at the typical and fast corners, and the spread within
each tree without the derates was not measured after routing.
