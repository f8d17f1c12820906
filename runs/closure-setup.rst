Functional setup at the slow corner
===================================

Run ``signoff-make`` (6c79be1) missed func setup at the slow corner by
0.237 ns on 22 endpoints (TNS -3.42 ns). Two groups of paths made up the
miss: soft_ready into the FIFO's read side, and the derotator's multiplier
between the bank channel and the core.

soft_ready
----------

The worst path, from sign-off's func/slow report:

.. code-block:: text

   3.6000    3.6000 v input external delay
   0.2383    3.8434 v port_delay_soft_ready_9/X (sg13g2_dlygate4sd1_1)
   ...                                             (nine more delay cells)
   0.6173    6.3804 v port_delay_soft_ready_0/X (sg13g2_dlygate4sd3_1)
   0.1368    6.5172 v hold24178/X (sg13g2_buf_2)
   0.1431    6.6603 v port_buffer_soft_ready/X (sg13g2_buf_8)
   0.3936    7.0539 ^ _167546_/Y (sg13g2_o21ai_1)
   0.2309    7.2848 ^ rebuffer24642/X (sg13g2_buf_1)
   ...                                             (five more sg13g2_buf_1)
   0.1270    7.9677 ^ rebuffer24635/X (sg13g2_buf_2)
   0.1376    8.1054 v _167553_/Y (sg13g2_nand3_1)
   ...
  -0.2374   slack (VIOLATED)

We traced soft_ready's fan-out through each stage's database of that run
with OpenROAD database queries (4_place to 7_eco). The input chain
grew in two steps: four delay cells at the clock stage and six more in the
ECO's scan round, for scan-mode hold. The string of seven buffers after
``_167546_`` first appears in ``7_eco_func.odb``: the first ECO round's
repair_timing built it. Its cells are absent from ``6_route.odb``, which
had 22 rebuffer cells in all against 103 after that round.

The cause is the way an ECO round on a routed database times its own
changes. A net that repair_timing creates has no extracted parasitics and,
inside the round, no wire either (EST-0027), so a string of sg13g2_buf_1
that splits a net's load looks cheap. Routed, each of them drives its own
wire. The scan round then spent the path's remaining margin on its hold
chain.

The fix is the repair at global route of 13b7fd6: the routing stage runs
repair_design and repair_timing on global-route parasitics, which see the
detours round the SRAMs, so the func round has little setup left to repair.
Strings of rebuffer cells in series, counted in each database:

.. list-table::
   :header-rows: 1

   * - database
     - strings of 2 / 3 / 4 / 5 / 7 rebuffer cells
   * - signoff-make, 6_route
     - 3 / 0 / 0 / 0 / 0
   * - signoff-make, after the first ECO round
     - 15 / 0 / 1 / 0 / 1
   * - trial-grt-repair, 6_route
     - 27 / 1 / 0 / 1 / 0
   * - trial-grt-repair, after the first ECO round
     - 31 / 1 / 0 / 1 / 0
   * - signoff-closure, 6_route
     - 23 / 0 / 0 / 1 / 0
   * - signoff-closure, final
     - 25 / 0 / 0 / 2 / 0

Run ``signoff-closure`` (04ef67c, one ``make signoff``) meets func setup at
every corner. Sign-off's worst func/slow endpoints:

.. code-block:: text

   slack max setup 0.073083 u_derotator.u_reader.base_q[24]$_DFFE_PN0P_/D  from u_vv_estimator.u_queue.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack max setup 0.086136 u_derotator.u_reader.base_q[25]$_DFFE_PN0P_/D  from u_vv_estimator.u_queue.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack max setup 0.104233 u_soft_fifo.u_read_side.buffer_count[1]$_DFF_PN0_/D  from soft_ready
   slack max setup 0.150781 u_derotator.sin_value_q[36]$_DFF_PN0_/D  from u_derotator.pin_index_q[36]$_DFF_PN0_/Q

.. list-table:: Func setup at the slow corner (sign-off)
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - soft_ready's worst path
   * - signoff-make (6c79be1)
     - -0.237 ns
     - -3.42 ns
     - -0.237 ns
   * - trial-grt-repair (f79db45, sign-off's timing group)
     - +0.096 ns
     - 0
     - +0.222 ns (to soft_data[28])
   * - signoff-closure (04ef67c)
     - +0.073 ns
     - 0
     - +0.104 ns (to buffer_count[1])
   * - signoff-rc (8171e45, after the read side change)
     - +0.066 ns
     - 0
     - +0.518 ns (to soft_data[8])

The read side change (4390205)
------------------------------

soft_ready kept +0.104 ns in signoff-closure, under the 0.2 ns that we set
for it. Commit 4390205 changes the read side so that each of its registers
(soft_valid, buffer_head, buffer_count, and soft_data's load enable) gets
its next value computed twice, for soft_ready high and for soft_ready low,
and soft_ready only selects between the two in front of the register. The
module is equal to the one before, cycle for cycle:
``scripts/fifo_read_equiv.sh`` proves it with Yosys (equiv_simple and
equiv_induct, 286 of 286 cells), and fails on a copy with a changed stall
enable. The bench, coverage and mutants pass as before
(doc/verification.rst, RTL freeze).

In run ``signoff-rc`` the worst soft_ready path has +0.518 ns at the slow
corner, to ``soft_data[8]``. Ahead of the port buffer it has six delay
cells and one hold buffer (2.74 ns, for scan-mode hold). After the port
buffer it passes three nor2 gates, three buffers (sg13g2_buf_8 and two
sg13g2_buf_16, as the load enable fans out to the 32 data flops) and the
a221oi/a21o pair in front of the flop: eight cells, with no string of
sg13g2_buf_1. The worst func
endpoints at the slow corner are now inside the estimator and the
derotator:

.. code-block:: text

   slack max setup 0.065560 u_vv_estimator.product_q[2]$_DFFE_PN0P_/D  from u_vv_estimator.multiplier_q[12]$_DFFE_PN0P_/Q
   slack max setup 0.143720 u_vv_estimator.product_q[6]$_DFFE_PN0P_/D  from u_vv_estimator.multiplier_q[12]$_DFFE_PN0P_/Q
   slack max setup 0.158538 u_derotator.u_reader.current_length_q[2]$_DFFE_PN0P_/D  from u_vv_estimator.u_queue.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack max setup 0.183840 u_bank_writer.bank_write_data_q[75]$_DFF_PN0_/D  from u_bank_writer.address_q[4]$_DFFE_PN0P_/Q

What is still open
------------------

Nothing of this class: soft_ready's margin is over 0.2 ns, and func setup
is met at every corner.
