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

What is still open
------------------

soft_ready keeps +0.104 ns, under the 0.2 ns that we set for it, so the
read side has to change so that soft_ready reaches one or two levels of
logic before a register (an output skid register, whose enable alone sees
soft_ready). That is an RTL change after freeze, with this report as its
reason, and the bench must stay bit-exact. It has not been made yet: it
needs the bench, coverage and mutants again and a new full run.
