Integration notes
=================

Icecap-CRX is delivered as one flat hard block, ``icecap_crx``, for IHP
SG13G2. It holds about 64,000 logic cells and seven SRAMs, runs on three
asynchronous functional clocks and one scan clock, and has two modes, func
and scan.

The figures below come from run ``signoff-release`` (commit e36300f), the
run that signed off release 1.0 with SIGNOFF PASS, and every table names
the run that made its figures. The hand-off set of that run is described at
the end.

Release 1.1
-----------

Release 1.1 changes one line of the interface. Each 4-bit nibble of
soft_data is the two's complement negation of release 1.0's for the same
input, so a decision is positive for the symbol -1 (bit 1) and negative for
the symbol +1, from -7 to +7 (doc/interface.rst). Ports, pin order, port
budgets, the FIFO and its handshake, the register map, throughput and
latency are release 1.0's.

The change was made as a functional ECO on release 1.0's routed database.
Only the cells between the derotator's real-part registers and its 32
decision registers are replaced, in the east of the core below the bank
SRAMs, and the nets that reach them are rerouted: 808 cells removed,
1,010 added, 0 resized or moved, 1,958 nets rerouted (sign-off's frozen
figures, run eco-sixth, runs/eco-1.1.rst). Release 1.0 has no spare
cells, so the new cells take new sites and release 1.1 changes every
layer, the base layers included: it needs a full mask set. Sign-off's
frozen check found ports, pins, pin order, outline, clock trees, the place
and master of every other cell, TopMetal1 and TopVia1 unchanged from
release 1.0's database. The signal routing below TopMetal1 is not
compared: wires of untouched nets may have moved where the router passed
the patch's nets. The decision registers capture other values in scan
mode, so test patterns must be generated from release 1.1's scan netlist;
patterns of release 1.0 fail on it.

Release 1.1's hand-off set, timing views and SPEF replace release 1.0's
as a whole. Its figures that differ from release 1.0's: functional setup
slack +0.064 ns at the slow corner (release 1.0: +0.066), +1.664 typical,
+2.544 fast; hold unchanged (+0.167, +0.094, +0.051 ns); 1,131,382 um2 of
standard cells (60.4% of the core with the SRAMs); 108.48 mW in the
workload at the typical corner (run eco-sixth). The outside distances
below were measured again on release 1.1's final database and equal
release 1.0's.

The tables below keep release 1.0's figures unless they name a release 1.1
run.

Outline
-------

The block is a rectangle at 1.6:1 with its long side along the south edge.
The standard-cell rows start a whole number of sites and rows inside the
outline, so the core is inset by 3.84 um on the west and east and by 3.78 um
on the south and north.

.. list-table:: Outline (run signoff-release)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 2,019.36 x 1,262.52 um (1.599:1), origin at the south-west corner
   * - core
     - 2,011.68 x 1,254.96 um, from (3.84, 3.78) um
   * - standard cells, final
     - 1,128,820 um2, 60.3% of the core with the SRAMs
   * - SRAMs
     - six bank SRAMs in three columns under the north edge, the FIFO SRAM in
       the south-east, 30 um off the core's east edge

The six bank SRAMs and the FIFO SRAM each have a 10 um hard placement halo
inside the block. The chip sees none of this, since the abstract blocks every
layer from Metal1 to TopMetal1 over the die. Its obstruction starts 3.84 um
east of the west edge (run ``signoff-release``), and the strip west of that holds
no shapes of ours, but it is not meant as a routing channel. TopMetal2 over
the block belongs to the chip.

The block asks for no halo of its own around the outline. Inside it, only the
pins and the wires that reach them come within 3.15 um of the edge: pins
touch the south, north and east edges, their wires start 0.32 um (south,
north) and 0.38 um (east) inside, the TopVia1 and TopMetal1 supply stops
3.15 um short of the south and north edges, and the Metal1 rails stop at
the core, 3.84 um inside the west and east edges. These distances were
measured by ``make own-outside-distances`` (scripts/outside_distances.tcl)
on release 1.1's final database (run eco-sixth) and on the rebuilt release
1.0 database (run base-1.0), with the same result; the release 1.0 text
had given them from run ``signoff-make``. We have not run DRC with
anything abutted, so the chip's halo and its spacing to the south-edge
neighbours are the chip team's to check.

Pins
----

Signal pins sit on three edges, with none on the west. Each is a 0.2 x 0.8 um
rectangle that touches the die edge, on Metal2 on the south and north edges
and on Metal3 on the east edge. The pin-order files of the hand-off set give
every pin in order along its edge and are the authority.

.. list-table:: Pin edges (run signoff-release)
   :header-rows: 1
   :widths: 10 9 41 20 20

   * - edge
     - layer
     - order
     - span along the edge
     - pitch
   * - south
     - Metal2
     - west to east: ``adc_data[0]`` to ``adc_data[95]``, adc_valid,
       clk_smp, rst_smp_n, ``tune_word[0]`` to ``tune_word[15]``,
       tune_strobe, ``soft_data[0]`` to ``soft_data[31]``, soft_valid,
       soft_ready, clk_fec, rst_fec_n (152 pins)
     - x = 19.68 to 1,999.20 um
     - 12.96 to 13.44 um
   * - north
     - Metal2
     - west to east: pclk, presetn, psel, penable, pwrite, ``paddr[0:11]``,
       ``pwdata[0:31]``, ``prdata[0:31]``, pready, pslverr (83 pins)
     - x = 1,744.32 to 1,999.20 um, east of the bank SRAMs
     - 2.88 to 3.36 um
   * - east
     - Metal3
     - south to north: test_mode, scan_en, scan_clk, then ``scan_in[n]``
       and ``scan_out[n]`` in pairs from n = 0 to 7 (19 pins)
     - y = 299.04 to 931.14 um, between the FIFO SRAM and the banks
     - 34.86 to 35.28 um

The front end and the FEC abut the south edge with fixed pins, so the ADC
bus keeps the front end's bit order and the FEC group keeps the FEC's order.

Every signal pin has a cell of its own behind it. An output is driven by a
buffer that drives nothing else, an input reaches one buffer or the first
cell of its hold delay chain, and each clock pin drives one sg13g2_buf_16.
The prdata bits that no register field reaches stay on their tie cells and
read 0.

Power
-----

The supply pins are the block's TopMetal1 straps, 4 um wide every 75 um,
running north to south over the whole height. Inside the block the Metal1
rails reach TopMetal1 through their own via stacks, and Metal5 straps stand
only over the SRAMs (:doc:`specification`, Power). Nothing of ours lies above
TopMetal1.

.. list-table:: Supply pins (run signoff-release)
   :header-rows: 1
   :widths: 12 88

   * - net
     - TopMetal1 straps
   * - VDD
     - 27 straps with their west sides at x = 29.84 + 75k um (k = 0 to
       26), from y = 3.56 to 1,258.96 um
   * - VSS
     - 27 straps, x = 21.84 + 75k um, from y = 3.15 to 1,259.37 um, and two
       short pieces at x = 1,255.92 um between the middle and eastern bank
       columns

The chip's TopMetal2 is assumed to cross our straps with a VDD and a VSS strap
at least every 150 um and to feed each rail at every crossing. Our static
IR-drop figures use ideal feeds at exactly those crossings and nowhere else,
at y = 75, 225, ..., 1,125 um on every strap (216 points for VDD and 218 for
VSS in run ``signoff-release``). A coarser TopMetal2 pitch, or crossings that
feed only one rail, makes our drop larger, and the figures below then no
longer hold.

The requirement allows a static drop of 2% of the supply per rail for the
whole chip. The drops of the chip grid, the TopMetal2 crossings and the block
add up, so the block's own share is stated here together with what it leaves
for everything above TopMetal1.

.. list-table:: Static IR drop per rail, typical corner, 1.2 V, workload power (run signoff-release)
   :header-rows: 1

   * - rail
     - block's drop
     - share of the 2% limit
     - left for the chip
   * - VDD
     - 1.21 mV (0.101%)
     - 5.0%
     - 22.8 mV (1.899%)
   * - VSS
     - 1.49 mV (0.124%)
     - 6.2%
     - 22.5 mV (1.876%)

The block draws 108.35 mW in the bench's workload at the typical corner (run
``signoff-release``), about 90 mA from 1.2 V. The drop was computed at the
typical corner only. Dynamic drop was not measured, and neither was the
static drop at the slow and fast corners.

Clocks
------

clk_smp (137.5 MHz), clk_fec (125 MHz) and pclk (50 MHz) are asynchronous to
each other. Each passes a clock multiplexer inside the block that selects
scan_clk (25 MHz) when test_mode is high, so in scan mode all three trees run
from scan_clk. The port budgets assume an sg13g2_buf_4 driving every input,
the clock pins included.

Each clock may run at any frequency up to its rated one, at any ratio to the
others. Figures counted in one clock's cycles for another clock's events
(configuration latency, FIFO stall) hold at the rated frequencies. clk_fec
may stop, which acts as a stall of soft_ready. A clk_smp reset made meanwhile
reaches the read side within four clk_fec edges after the clock runs again.

The insertion delay of a clock is the arrival of its rising edge at the
register, latch and SRAM clock pins, with the edge at our pin as time zero
and without derates. The earliest and latest arrivals come from the own
clock check (``make own-clock-tree``) of run ``signoff-release``, which
times the final database with the SPEF of the finishing stage, each mode
and corner in a session of its own.

.. list-table:: Func-mode insertion delay in ns, earliest to latest, mean in parentheses (run signoff-release)
   :header-rows: 1

   * - clock pin
     - sinks
     - slow
     - typical
     - fast
   * - clk_smp
     - 5,846
     - 1.802 to 2.115 (1.977)
     - 1.173 to 1.375 (1.289)
     - 0.819 to 0.961 (0.902)
   * - clk_fec
     - 222
     - 0.864 to 0.894 (0.884)
     - 0.550 to 0.576 (0.567)
     - 0.374 to 0.397 (0.389)
   * - pclk
     - 165
     - 0.805 to 0.836 (0.823)
     - 0.514 to 0.543 (0.532)
     - 0.348 to 0.375 (0.366)

In scan mode scan_clk reaches all 6,233 sinks (run ``signoff-release``) through
the clock multiplexers. The three functional trees then form one scan tree,
so their means must stay close to keep shift and capture paths between them
within hold.

.. list-table:: Scan-mode insertion delay from scan_clk in ns (run signoff-release)
   :header-rows: 1

   * - tree
     - slow
     - typical
     - fast
   * - all 6,233 sinks, earliest to latest (mean)
     - 1.970 to 2.283 (2.146)
     - 1.312 to 1.514 (1.427)
     - 0.941 to 1.083 (1.022)
   * - clk_smp's tree, mean
     - 2.144
     - 1.428
     - 1.023
   * - clk_fec's tree, mean
     - 2.143
     - 1.391
     - 0.985
   * - pclk's tree, mean
     - 2.206
     - 1.451
     - 1.037
   * - spread of the means
     - 0.063
     - 0.060
     - 0.052

The spread is within the specification's budget of 0.1 ns at every corner
(:doc:`specification`, Clocking).

The port budgets below already contain these insertion delays, because they
are referred to the clock at our pin. The chip's clock tree should therefore
balance our clock pins against the neighbours' clock pins as plain leaves.
If it instead pulls our pin early to line up our internal registers with the
neighbours' registers, every budget moves by the amount pulled in, and the
neighbours' shares must be worked out again.

Port timing
-----------

All budgets count from the rising edge of the clock at our pin. Skew between
the clock at our pin and at the neighbour's pin counts against the
neighbour's share. Inputs are assumed to be driven by an sg13g2_buf_4, and
outputs see 10 fF. A weaker driver or a larger load must be checked with the
Liberty views.

.. list-table:: Port budgets at our pin
   :header-rows: 1
   :widths: 22 9 9 25 35

   * - ports
     - mode
     - clock
     - budget
     - the neighbour must meet
   * - adc_data, adc_valid
     - func
     - clk_smp
     - input, 0.3 ns min, 3.3 ns max
     - the front end's data changes no earlier than 0.3 ns and settles no
       later than 3.3 ns after the edge
   * - tune_word, tune_strobe
     - func
     - clk_smp
     - output, 0 ns min, 2.9 ns max
     - the DAC's setup time plus wire at most 2.9 ns, its hold time less
       wire at most 0 ns
   * - soft_data, soft_valid
     - func
     - clk_fec
     - output, 0 ns min, 3.6 ns max
     - the FEC's setup time plus wire at most 3.6 ns, its hold time less
       wire at most 0 ns
   * - soft_ready
     - func
     - clk_fec
     - input, 0 ns min, 3.6 ns max
     - the FEC's soft_ready changes no earlier than the edge and settles no
       later than 3.6 ns after it
   * - psel, penable, pwrite, paddr, pwdata
     - func
     - pclk
     - input, 0 ns min, 10 ns max
     - the APB master's request changes no earlier than the edge and settles
       no later than 10 ns after it
   * - prdata, pready, pslverr
     - func
     - pclk
     - output, 0 ns min, 10 ns max
     - the master's setup time plus wire at most 10 ns, its hold time less
       wire at most 0 ns
   * - rst_smp_n, rst_fec_n, presetn
     - func
     - own clock
     - asynchronous assertion, and inside the block the pin reaches its
       synchronizer within one period of that clock
     - no timing against the clock, since release is synchronized inside
       the block
   * - every port
     - scan
     - scan_clk
     - 0 ns min, 20 ns max each way
     - the test controller changes inputs between 0 and 20 ns after the
       edge and captures outputs with at most 20 ns of its own

The layout of run ``signoff-release`` meets every budget above in both
modes and at every corner. The smallest margins at the slow corner are
+0.066 ns of setup inside the block (the estimator) and, at the ports,
+0.518 ns from soft_ready to the FIFO read side. The worst hold slack is
+0.051 ns at the fast corner in both modes.

The interfaces themselves, with the meaning of every port, are in
:doc:`interface`.

Scan
----

Every register of the block is a scan flop on one of eight chains. test_mode
high selects scan_clk at the three clock multiplexers and takes each reset
pin past its synchronizer. scan_en high shifts and scan_en low captures. The
scan constraints leave scan_en free, so shift and capture paths are both
timed. In functional operation test_mode and scan_en
must be low, and scan_clk and scan_in should be held low, since the func
constraints assume all four constant at 0.

.. list-table:: Scan chains (run signoff-release)
   :header-rows: 1

   * - chain
     - in
     - out
     - flops
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 778
     - 1
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 778
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 778
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 778
     - 1
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 778
     - 1
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 777
     - 1
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 777
     - 0
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 777
     - 0

The chains hold 6,221 flops (run ``signoff-release``). None of them inverts, and
a lockup latch adds no shift cycle, so a full load takes 778 scan_clk cycles.
The own scan shift check passed 256 bits through each chain of the final
netlist (run ``signoff-release``), in a simulation with zero cell delays. Where a
chain passes from one clock tree to another, a lockup latch on the launching
flop's clock joins them. The chain file of the hand-off set gives the order of
the flops.

Each scan_out is driven by an AND of the chain's last flop and test_mode, so
it reads 0 in functional operation.

In scan mode each reset pin reaches its domain's registers directly through
the bypass multiplexer of its reset synchronizer, so the test controller owns
the resets. rst_smp_n, rst_fec_n and presetn must be high during shift,
because a low pin clears its domain's flops and with them the chain contents.
They are timed as ordinary scan-mode inputs.

The SRAMs are not on the chains, and the block contains no memory test.

Resets
------

Each domain has its own active-low reset pin. Assertion is asynchronous, and
release passes a two-stage synchronizer on the domain's own clock, so the
pin needs no timing against the clock but the clock must run for the release
to take effect. A reset of one domain alone is allowed at any time. The
domains then clear their crossings through handshakes, which need the clocks
on both sides of each crossing running.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - effect
     - first access after release
   * - rst_smp_n
     - The datapath and the FIFO's contents are lost, tune_word goes to 0
       and tune_strobe stays low. The APB registers keep their values.
     - The front end may drive words at once. Those before the
       configuration has arrived are ignored, and the first word with
       adc_valid high after it is window 0. SNAPSHOT bit 1 reads 0 once the
       configuration is in place. Software that has just reset clk_smp waits
       three pclk cycles before it polls the bit.
   * - rst_fec_n
     - The FIFO's read side and the soft output are reset, soft_valid is
       low, and the datapath runs on.
     - soft_valid rises with the first word written after the handshake.
       Words completed in between are discarded and counted.
   * - presetn
     - The APB registers take their reset values, which then go to the
       datapath in a configuration transfer.
     - pready is low in reset and for two to three pclk cycles after
       release, so the master must honour pready. An access in the first
       cycle after the synchronized release takes one wait state.

The full sequences are in :doc:`interface` (Datapath at the ports, Resets of
one domain under APB registers, and Resets under Soft-decision FIFO), and the
start of the datapath in :doc:`specification` (Sample windows and start).

SRAM test inputs
----------------

The seven SRAMs are the kit's RM_IHPSG13_1P_256x32_c2_bm_bist (six) and
RM_IHPSG13_2P_256x32_c2_bm_bist (one). Each port has a BIST port beside its
functional one, and its BIST enable selects which of the two drives the
array, the clock included. The block has no BIST controller and no pins for
one, so the SRAM wrappers tie every BIST enable low and every other BIST
input (clock, enables, address, data and bit mask) to 0. The functional port
then always owns the array, the deselected BIST clock stays still, and no
SRAM input floats. There is nothing for the chip to connect. A memory test of
these SRAMs would need an RTL change.

Hand-off set
------------

``make handoff`` writes release 1.2's set into ``build/handoff/``, with
the size of each item in ``MANIFEST.txt`` (``make handoff-1.1`` and
``make handoff-1.0`` write the earlier releases'). For release 1.2 it ran
on the build of run ``release-1.2`` (commit 8b9b7bb): the GDS is 80.6 MB,
the LEF 42 kB, each Liberty view 167 kB, the netlist 9.5 MB, the chain
file 618 kB and each SPEF 72.5 MB (runs/release-1.2.rst lists every
item). Release 1.1's set is the same but for the two SDCs. For release 1.0 it ran on the build of run
``signoff-release`` (commit e36300f): the GDS is 80.2 MB, the LEF 42 kB,
each Liberty view 167 kB, the netlist 9.4 MB, the chain file 618 kB and
each SPEF 72.2 MB (runs/backend-release.rst lists every item).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - GDS
     - the final layout
   * - LEF abstract
     - outline, pins and obstructions, as described above
   * - Liberty
     - timing models at the slow, typical and fast corners
   * - scan netlist and chain file
     - the final Verilog netlist with the scan chains, and the order of the
       flops and latches on each chain
   * - SDC
     - the func and scan constraints as post-layout constraints, each with a
       header line naming the commit they come from. Both propagate every
       clock (``set_propagated_clock [all_clocks]``), so read with the
       netlist and SPEF they time each register with its tree's arrival.
       Release 1.0's and 1.1's sets copied the project's constraints as they
       stand, which propagate the clocks only inside the project's flow and
       leave them ideal in any other session.
   * - SPEF
     - the parasitics of the final layout, one file for each RC corner
       (nominal, maximum and minimum). Our flow times the slow corner with
       maximum RC and the fast corner with minimum RC.
   * - pin-order files
     - the pins of each edge in order, read from the final database
   * - hold-buffer report
     - the cells added for hold and their share of the standard-cell area,
       by mode and corner

The Liberty views of run ``signoff-release`` model the functional mode only, and
scan_clk is a plain input in them. Scan timing at the chip level therefore
needs the scan SDC with the netlist and SPEF, and from release 1.2 that SDC
propagates scan_clk through the three functional trees, so chain links and
crossings between the trees carry their skew.

The block's Liberty views, the flow and sign-off use the standard-cell
Liberty of the flow platform, revision 0.1.3. The kit's libs.ref folder
holds revision 0.1.4, and with it the hand-off set misses functional setup
at the slow corner by 0.072 ns on 13 endpoints and keeps +0.027 ns of hold
at the fast corner (run release-1.2, ``make handoff-liberty-revision``).
Chip timing with the hand-off set must read revision 0.1.3.

.. list-table:: Hold cells, every corner (run signoff-release)
   :header-rows: 1

   * - mode
     - cells
     - area
     - share of the standard-cell area
   * - func
     - 866
     - 14,134 um2
     - 1.25%
   * - scan, with the input delay chains
     - 1,431
     - 22,753 um2
     - 2.02%
