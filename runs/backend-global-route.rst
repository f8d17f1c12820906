Global route at the bank channels
=================================

These passes start from the placement of the width-7 netlist (commit
9ff418b, run flow-first-placement, first run), which was the placed
database when the back end was brought up. They have not been repeated
on the width-6 placement yet.

The first routing run used the layer adjustments that had served other
flat IHP blocks of this size (0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5). Global routing stopped after 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          191490         99785           52.11%             1 /  1 / 250
   Metal3          351574        196707           55.95%             2 /  1 / 97
   Metal4          465887         71807           15.41%             0 /  2 / 389
   Metal5          599112        102247           17.07%             2 /  0 / 20
   Total          1608063        470546           29.26%             5 /  4 / 756
   [ERROR GRT-0116] Global routing finished with congestion.

The block as a whole uses under a third of its tracks. Of the 745 overflowing
edges, 660 lie between y = 800 and 1,200 um, in the bank channels between
the I and Q SRAMs and at the mouths of the gaps between the bank columns.
There the SRAMs block Metal1 to Metal4 and the macro grid's Metal5 straps take
part of the rest. Many of the marked edges have no capacity at all, and a
clock net or a single signal crosses them.

The second run gives Metal2 and Metal3 back some capacity (0.5 and 0.4) and
lets global routing end with overflow, so that the detailed router deals with
what is left:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, above)
     - overflow Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
   * - 0.65, 0.5, 0.15
     - 250
     - 97
     - 389
     - 20
     - 756 (GRT-0116, stopped)
   * - 0.5, 0.4, 0.15
     - 8
     - 59
     - 30
     - 21
     - 118

The remedy belongs in the floorplan: the bank channels carry each bank's
address, data and read registers, and are the only crowded region. The
second run's antenna repair at global route then spent over half an hour
rerouting the 282 nets it touched, and stopped with GRT-0232 (routing
congestion too high), so antennas are now repaired on the routed wires only.

Detailed routing
----------------

With antenna repair moved after it, the detailed router took 45 minutes on
8 threads and went from 19,711 violations to 12 by the fourth iteration, and
no further in the remaining 60:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12.
   Viol/Layer      Metal5
   Short               12
   violation type: Short
           srcs: net:test_mode net:VSS
           bbox = (1923.5800, 226.9200) - (1923.7800, 229.1200) on Layer Metal5
   violation type: Short
           srcs: net:clknet_7_62__leaf_clk_smp_root_regs net:VDD
           bbox = (801.8200, 1174.7200) - (802.0200, 1176.9200) on Layer Metal5

All 12 are two nets that global routing led north to south across an SRAM
(test_mode across the FIFO SRAM, a clock leaf across bank 1 Q). The SRAM
leaves only gaps on Metal2 to Metal4, so the router jogged on Metal5 across
the macro grid's Metal5 straps. The routing stage now places routing
blockages over the SRAMs while it routes, and removes them before it writes
the database. With Metal5 blocked, the next run ended its first detailed
route at one marker, test_mode on the SRAM's Metal4 VSS pin; with Metal4
blocked as well, on the SRAM's Metal3 obstruction; and the ECO, with Metal2
to Metal5 blocked inside a 2 um margin, again on Metal4. Global routing,
which may end with overflow here, keeps taking test_mode straight across
the FIFO SRAM: its pin sits on the east edge at y = 298.9 um, just above the
SRAM (132.3 to 269.3 um), which reaches the east edge of the core, and four
of its loads lie south of it. That is left for the floorplan.

The same run then failed in its antenna loop. After the 63 antenna nets got
271 diodes, the second detailed route stopped with DRT-0352 (input route
guides are congested): repair_antennas reroutes the diodes' nets globally,
and without -allow_congestion it marks their guides as congested. The run
wrote no database. The stage now passes the same tolerance of overflow to
repair_antennas and to the ECO's incremental global route, and saves the
database after the first detailed route.

A third pass (the same clock trees, Metal5 routing blockages over the SRAMs)
had its detailed route down to one violation after ten iterations, and was
still working on it when this record was last written. Its antenna repair,
ECO, fill and GDS had not run, so no routed database stands in the
repository's records yet.
