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
   * - worst load against its limit
     - 315.3 fF of 300 (slow)
     - met
     - one SRAM output, u_bank2_i.u_sram/A_DOUT[13], 64.47 fF of 64 (slow)
   * - worst clock-pin slew (typical)
     - 150.12 ps
     - 85.9 ps
     - 90.7 ps

The load miss of signoff-closure is new: the bank SRAM output
``u_bank2_i.u_sram/A_DOUT[13]`` drives 64.47 fF against its 64 fF limit.
The ECO buffers an SRAM pin only when the round's own view shows it over
the limit (``macro_pin_buffers`` takes report_check_types violators, with
no margin), and later rounds reroute its loads. The fix is to buffer SRAM
pins within ``ELECTRICAL_MARGIN`` of their limit; it has not been made or
tried.
