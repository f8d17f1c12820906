Load and clock-pin slew
=======================

Run ``signoff-make`` (6c79be1) had one load miss and one clock-pin slew
miss, both with figures of ``signoff-clean`` to within 3 ps:

.. code-block:: text

   open  clocks
     slew/func/typ_1p20V_25C 150.12 ps (at most 150),
       u_soft_fifo.u_write_side.u_read_gray_sync.q[0]$_DFF_PN0_/CLK
   open  electrical
     capacitance/func/slow_1p08V_125C u_derotator.read_i_q[26]$_DFF_PN0_/Q
       315.3 fF (at most 300)

The load
--------

``u_derotator.read_i_q[26]`` captures a bank SRAM output and drives the
multiplier across the I row. Its net is routed round the SRAM row, at
309 fF extracted against an estimate of 168 fF (runs/trial-grt-repair.rst).
The stages before routing saw the estimate. The last ECO round's electrical
repair stopped with RSZ-0074 and was left out, so nothing mended the net.
The fix is the repair at global route (13b7fd6). repair_design runs there
on global-route parasitics, which carry the detour, with the margins of
``ELECTRICAL_MARGIN``. The trial met every load and slew limit.

The clock pin
-------------

The synchroniser flop ``u_read_gray_sync.q[0]`` sits under the FIFO SRAM.
The tree builder hung it on a trunk net of the clk_fec tree, whose slew at
the pin was 180.9 ps at the slow corner and 150.13 ps at the typical one.
Since 30338bb the first ECO round puts a clock buffer (sg13g2_buf_4) of its
own at every register clock pin over ``CLOCK_PIN_SLEW`` (170 ps at the slow
corner). In run signoff-closure the tree builder again left the pin on the trunk,
and the buffer took it:

.. code-block:: text

   ECO: clock pin u_soft_fifo.u_write_side.u_read_gray_sync.q[0]$_DFF_PN0_/CLK at 190.6 ps, buffered

So it is the clock-pin buffer, not the tree's clustering, that keeps the
pin's slew down. It is the only pin that the round buffered.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-make
     - trial-grt-repair
     - signoff-closure
     - signoff-rc
   * - worst load against its limit
     - 315.3 fF of 300 (slow)
     - met
     - one SRAM output, u_bank2_i.u_sram/A_DOUT[13], 64.47 fF of 64 (slow)
     - met
   * - worst slew against its limit
     - met
     - met
     - met
     - six pins on two nets, worst 3.244 ns of 2.507 (slow)
   * - worst clock-pin slew (typical)
     - 150.12 ps
     - 85.9 ps
     - 90.7 ps
     - passed (clocks check)

The load miss of signoff-closure is new: the bank SRAM output
``u_bank2_i.u_sram/A_DOUT[13]`` drives 64.47 fF against its 64 fF limit.
The ECO buffers an SRAM pin only when the round's own view shows it over
the limit (``macro_pin_buffers`` takes report_check_types violators, with
no margin), and later rounds reroute its loads. The fix is to buffer SRAM
pins within ``ELECTRICAL_MARGIN`` of their limit.

SRAM pins within the margin (0aa8a80)
-------------------------------------

``macro_pin_buffers`` now reads every slew and load line of
report_check_types, met or not, and buffers an SRAM pin that stands within
``ELECTRICAL_MARGIN`` (20%) of its limit. In run ``signoff-rc`` (8171e45)
the first func round buffered 21 SRAM pins this way, the later rounds
none, and sign-off's capacitance items passed at every corner in both
modes.

Long nets of weak drivers (0038cbc)
-----------------------------------

The same run failed electrical on slew instead:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 6 pins over; worst place20139/A 3.244 ns (at most 2.507), _179139_/A 3.243 ns (at most 2.507)
     fail slew/scan/slow_1p08V_125C: the same pins

The six pins lie on two nets. ``_089135_`` is driven by an sg13g2_o21ai_1
at (495.4, 907.2) um and reaches its two loads near y = 1,105 um, one of
them 243 um further east; ``_088855_`` has the same shape. The scan round
and the last func round both saw them over the limit in their own views
(``slew 3`` at the start of each), but the last func round's electrical
repair stopped with RSZ-0074 (a resized cell's net no longer matched its
incremental global route) and the round went on without it, as the flow
allows. Nothing else mends a net after that round.

The fix is ``net_drive_buffers``: every round, after the SRAM pin buffers,
reads the slew and load violators of its own view and puts an
sg13g2_buf_4 at the cell driver of each such signal net, taking all its
loads, so that the weak driver sees a short wire. SRAM pins, clock nets and
nets to ports are left to their own repairs. Run on the final database of
signoff-rc with its slow-corner extraction, it found exactly the two nets:

.. code-block:: text

   ECO: net _089135_ over its slew or load limit, buffer drive_buffer__089135_ after _179137_ takes its 2 loads
   ECO: net _088855_ over its slew or load limit, buffer drive_buffer__088855_ after _178846_ takes its 2 loads

Both pin scans also read the report with ``-no_line_splits`` now: a pin
name longer than the report's first column otherwise stands on a line of
its own, and the scan would have missed it.
