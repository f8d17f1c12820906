Integration notes
=================

Icecap-CRX is delivered as one flat hard block, ``icecap_crx``, for IHP
SG13G2. This page lists what the chip must provide and what it may assume.

Placement and pins
------------------

The block is a rectangle at 1.6:1 with its long side south. The front end and
the FEC abut the south edge. The ADC bus takes the western part of the south
edge in the front end's bit order (``adc_data[0]`` westmost), followed by
adc_valid, clk_smp and rst_smp_n, then the tuning word and strobe, then the
FEC group in the FEC's order. The APB pins are on the north edge near the
north-east corner, and the test pins on the east edge. The pin-order files in
``flow/pins/`` are the authority for the order.

Every signal pin has a cell of its own behind it: an output is driven by a
buffer that drives nothing else, and an input reaches one buffer or the
first cell of its scan-mode delay chain. The clock pins drive one
sg13g2_buf_16 each. Outputs that read as zero (the prdata bits that no
register field reaches) stay on their tie cells. The pin budgets of
``constraints/`` count from the clock at the block's own pin.

Clocks and resets
-----------------

clk_smp, clk_fec and pclk are asynchronous to each other. Each passes a
clock multiplexer inside the block that selects scan_clk when test_mode is
high, so the chip's test controller needs only scan_clk, scan_en and
test_mode to shift the eight chains. test_mode must be static in functional
operation.

Each domain has its own active-low reset pin with asynchronous assertion.
Release is synchronized inside the block. A reset of one domain alone is
allowed at any time and its effect on the other domains is given in
:doc:`interface`.

Power
-----

The supply pins are the block's TopMetal1 straps, running north to south.
TopMetal2 belongs to the chip. We assume that the chip's TopMetal2 straps
cross the block's TopMetal1 straps at least every 150 um and feed each rail
at every crossing, and our static IR-drop figures are computed with feed
points at those crossings only. The requirement allows 2% of the supply per
rail for the whole chip. The block's own drop must therefore stay well inside
that figure, and the chip's share of the drop above TopMetal1 is the
integrator's.

Hand-off views
--------------

``make flow-views`` writes the GDS (``final.gds``), the LEF abstract
(``icecap_crx.lef``), Liberty at the slow, typical and fast corners
(``icecap_crx_slow.lib`` and so on, each written in a session with only its
corner loaded), the scan netlist (``final.v``), SPEF and the SDC of both modes
into ``build/views/``. ``make own-hold-share`` lists, for each mode and corner,
the area of cells added for hold against the standard-cell area. The views of
run ``signoff-clean`` come from a layout that still misses func setup and
scan hold from the scan_in pins (see the README), so they are for trial
integration only.
