First ECO and sign-off runs
===========================

The routed database of the third clock and routing pass (200 um buffer
distance, scan pads, SRAM blockages on Metal5 and, from the antenna round on,
Metal4) went through sign-off once as routed and once after one ECO round per
mode. Both runs use the placement of 15:21 and its synthesized netlist, which
are older than the RTL of 17:29, so ``gatesim`` and ``rtl`` compare an old
netlist with the current bench and RTL and are not judged here.

Routed, before the ECO
----------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.5465 ns, u_bank_writer.read_word_q[1]$_DFF_PN0_/Q
        to u_bank_writer.bank_write_data_q[93]$_DFF_PN0_/D; 238 of 13178 endpoints miss
   fail removal/scan/slow_1p08V_125C: -2.2902 ns, rst_smp_n to u_rst_smp_sync.sync_stage1$_DFF_PN0_/RESET_B
   fail hold/scan/fast_1p32V_m40C: -0.95171 ns, scan_in[0] to u_soft_fifo.u_read_side.soft_data[4]$_DFFE_PN0P_/SCD;
        3571 of 19639 endpoints miss
   fail rules/Short/Metal3: inst:u_fifo_ram.u_sram and test_mode at 1918.080 200.785 um

The worst setup path has an sg13g2_a221oi_1 driving 170 fF with a 3.3 ns
slew, one of 63 pins over the slew limit at the slow corner. The scan-mode
misses are the reset pins and scan inputs, which carry 0 ns of minimum input
delay against registers that see the whole scan_clk tree.

The ECO's first version extracted parasitics in its own session and then
stopped in detailed routing with DRT-1010 (non-orthogonal wire), because
extraction rewrites the wires. Extraction now runs in a session of its own
(flow/extract.tcl). The scan round then stopped with RSZ-3009 on presetn,
since the reset pins drive the dont_touch bypass multiplexers. The ECO now
lifts dont_touch from the wrappers' multiplexers for the repair only.

After one ECO round per mode
----------------------------

The func round added 8 repair buffers and 28 hold buffers, and the scan
round 6 and 190. The scan round measured the tree means at 2.708, 2.732 and
2.741 ns at the slow corner, so the pads placed by the clock stage stayed as
they were.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.91849 ns, pwdata[13] to u_apb_regs.block_length[5]$_DFFE_PN0P_/D;
        210 of 13178 endpoints miss
   fail hold/scan/slow_1p08V_125C: -0.40532 ns, scan_in[1] to u_interpolator.g_lane[2].mid_c1[7]$_DFF_PN0_/SCD
   fail nets: 23 nets break an antenna rule: net24481 on Metal3 at place22339/A (ratio 540.62, at most 200.00)

Func setup now fails on the APB inputs, which the scan round filled with
hold delay: 13 sg13g2_dlygate4sd3_1 cells on one path from pwdata[13]. Each
mode's round sees only its own constraints, so the scan round cannot know
that func needs those paths short. The ECO round had no antenna repair, and
its rerouted nets broke the rule on 23 nets; it now repairs antennas after
its detailed route. The test_mode short was still there, now on Metal4,
because global routing took test_mode across the FIFO SRAM again.

.. list-table::
   :header-rows: 1

   * - check (worst corner)
     - routed
     - after ECO
   * - setup, func, slow
     - -1.547 ns, 238 endpoints
     - -0.918 ns, 210 endpoints
   * - hold, func, fast
     - -0.080 ns, 18 endpoints
     - met
   * - removal, scan, slow
     - -2.290 ns, 1,506 endpoints
     - met
   * - hold, scan, fast
     - -0.952 ns, 3,571 endpoints
     - -0.379 ns, 11 endpoints
   * - slew pins over, slow
     - 63
     - 63
   * - antenna nets
     - 0
     - 23
   * - router markers
     - 1
     - 2

Not run again yet: the ECO with antenna repair and the 20% slew and
capacitance margins for repair_design. Those two changes are untested.
