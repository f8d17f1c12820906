Back end on the width-6 placement
=================================

This is the first pass of the clock, routing and ECO stages on the width-6
netlist, with the RTL of commit 390cb7c. It ran in ``build/flow`` from
commits f28524b (floorplan) and b577a45 (clock stage) on, with 4 threads for
every tool and 10 for the router.

Floorplan and placement
-----------------------

The FIFO SRAM now stands 30 um west of the core's east edge. On the width-7
layout it was flush with the edge, and global routing took test_mode from
its east pin straight across the SRAM to the clock multiplexers and reset
bypasses south of it. The router then shorted it to the SRAM's pins, which
left one router marker, 268 LVS faults at the SRAM's edge and seven M3.b
errors at x = 1918 um in the sign-off run. The channel gives those nets a
way round.

Synthesis and placement ran again because the RTL had changed since the
last placed database. The standard-cell area at synthesis, without the ABC
buffers that the floorplan removes, is 968,587 um2. With the SRAMs'
393,198 um2 that gives 54.0% of a core of 2,010.7 x 1,255.0 um (1.6:1),
which is the present outline. After placement (scan flops, tie cells and
repair buffers) the cells take 1,017,163 um2, 56% of the core with the
SRAMs. Had the outline been sized from the placed area, 54% at 1.6:1 would
give a core of 2,044 x 1,278 um.

.. code-block:: text

   Design area 1410361 um^2 56% utilization.
   worst slack max -0.05

Clock trees
-----------

The clock stage now has two sessions. The first builds the three trees,
pads the scan branches of clk_fec and pclk (9 pads each, 0.133 ns a pad at
the slow corner, against clk_smp's mean of 1.886 ns) and repairs func
setup and hold. It also records the functional setup slack of the paths
from every input. The second reads the scan SDC and puts a chain of delay
cells right behind each input, within that slack less 0.3 ns, then repairs
the remaining scan-mode hold away from the input paths.

The reason is the 0 ns minimum input delay of scan mode against a scan_clk
tree of 2.1 to 2.7 ns. Left to hold repair, that delay went into the logic
behind the ports, one cell per side path, and stacked where the paths
joined. The first try of the new stage still let repair act on input paths,
and soft_ready collected five delay cells and missed func setup by 1.30 ns.

.. list-table::
   :header-rows: 1

   * - step
     - func setup WNS
     - func hold
     - scan hold
   * - trees built, before repair
     - -0.19
     - -1.79
     -
   * - func repair (16 buffers, 771 hold buffers)
     - 0.00
     - +0.05
     - -2.35
   * - input chains (491 cells)
     -
     -
     - -0.26
   * - scan hold repair off the input paths (32 hold buffers)
     - 0.00, TNS 0
     - +0.05
     - -0.26

All figures are in ns with placement parasitics. The scan hold miss is on
soft_ready alone. Its chain needs 1.72 ns at the slow corner, and func
setup leaves 1.01 ns, because soft_ready reaches 128 register enables in the
FIFO's read side behind 3.6 ns of input delay. The ECO's func round repairs
setup as if every input came 0.5 ns later, to make room for the rest of the
chain.

Tree latencies after the clock stage, slow corner, derates included, in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest
     - latest
   * - clk_smp (func)
     - 1.89
     - 2.40
   * - clk_fec (func)
     - 0.76
     - 0.90
   * - pclk (func)
     - 0.89
     - 1.07
   * - scan_clk (scan, all three trees)
     - 2.12
     - 2.71

Global route
------------

With the channel east of the FIFO SRAM and the adjustments of 0.5, 0.4 and
0.15, global routing ended with no overflow (the width-7 database had 118).
Metal2 is 45% used and Metal3 51%. The estimate at global route gives func
setup -0.88 ns and hold -0.10 ns, which the extracted figures after
detailed routing replace.

.. code-block:: text

   Total          1672980        439144           26.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4427755 um

Detailed route
--------------

The detailed router (10 threads) started from 18,598 markers and ended at 0
after its iterations. The one antenna net that remained took one repair
round and a second detailed route, which also ended at 0. The first routed
database was written 70 minutes after the clock stage.

ECO rounds
----------

Each round reads the extraction of the database before it and sees only its
own mode's constraints. The first two rounds ran with the ECO of commit
7e2e97d, the third with that of 034bfdf, which added it.

.. list-table::
   :header-rows: 1

   * - round
     - found (extracted)
     - changes
     - rerouted nets
   * - func
     - setup -0.270 ns, hold +0.017 ns, 24 slew and 6 load misses
     - 20 buffers, 18 cells resized, 9 hold buffers, setup repaired with
       inputs 0.5 ns late
     - 88, then one antenna round (2 nets)
   * - scan
     - hold -0.256 ns (input paths), 14 slew and 1 load misses, tree
       means 2.580, 2.598 and 2.623 ns
     - 15 buffers, 34 cells added to the input chains
     - 94
   * - func2
     - setup -0.923 ns, hold +0.052 ns, 14 slew misses
     - pclk's root net (32 loads) split among 4 buffers and one pclk scan
       pad removed, 43 cells resized
     - 65

Every round ended with no router marker and no antenna violation.

Sign-off after the first two rounds
-----------------------------------

The full sign-off run on the database of the func and scan rounds passed 27
checks, among them drc (54 minutes), lvs, routing, antenna, rtl, gatesim on
the synthesized and the final netlist, crossings, clocks, power (108.4 mW)
and ir. It failed two:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2751 ns, u_apb_regs.u_mirror.cfg_loaded$_DFFE_PN0P_/Q
        to u_interpolator.g_lane[3].mid_c1[17]$_DFF_PN0_/D; 325 of 12780 endpoints miss
   fail hold/scan/fast_1p32V_m40C: -0.020183 ns, scan_in[6] to
        u_vv_estimator.u_queue.g_entry[12].value_q[16]$_DFF_P_/SCD; 2 of 19045 endpoints miss
   fail slew/func/slow_1p08V_125C: 32 pins over; worst u_fifo_ram.u_sram/A_DIN[14] 1.42 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_bank1_q.u_sram/A_DOUT[27] 70.76 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_pclk_root/X 32 (at most 8)

The setup path runs through two sg13g2_buf_1 fanout buffers that the scan
round's electrical repair had added (0.73 and 0.71 ns, slews of 0.90 and
0.51 ns), which only func constraints would have kept strong. The FIFO SRAM's
data pins are driven by hold cells that the scan round placed north of the
SRAM, where the writer is, while the pins face south, and electrical repair
had run before hold repair. The pclk tree's root was built with 32 loads.
These three causes led to the third round (func2), electrical repair after
hold repair, and the clock net split.

Sign-off after the third round
------------------------------

The second full run, on the final database of all three rounds
(``signoff-w6-eco3``), passed everything that the first passed, and the
misses shrank:

.. list-table::
   :header-rows: 1

   * - item
     - func, scan
     - func, scan, func2
   * - setup, func, slow
     - -1.275 ns, 325 endpoints
     - -0.406 ns, 99 endpoints (TNS -12.56)
   * - hold, scan, fast
     - -0.020 ns, 2 endpoints
     - -0.060 ns, 2 endpoints (soft_ready)
   * - fanout, pclk root
     - 32 loads
     - met
   * - slew, FIFO SRAM data pins
     - 1.42 ns
     - 1.42 ns
   * - load, bank SRAM outputs
     - 70.8 fF
     - 70.8 fF
   * - ports without buffer
     - 79
     - 79

The third round's electrical repair found the FIFO data nets over no limit in
its own extraction, so the slews stand. The worst setup path now runs through
the derotator's sine table (runs/backend-w6-paths.rst). The ports have had no
buffer since placement: the placement stage never inserts them. The own
checks on this database all passed: 8 of 8 scan chains, hold cells 1.19%
(func) and 1.91% (scan) of the standard-cell area, 30 of 30 clock items
(clk_smp 2.132 ns insertion and 0.373 ns skew at the slow corner, without
derates), and utilization (59.8% final with the SRAMs).

Not run: the strict antenna deck of the closing notes, the scan-mode tree
means at the typical and fast corners, and another ECO round against
sign-off's maximum RC, for which the session had no time left.
