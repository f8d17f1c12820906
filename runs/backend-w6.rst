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
