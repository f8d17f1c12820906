Scan-mode hold at the scan_in pins
==================================

Run ``signoff-make`` (6c79be1) missed scan-mode hold by up to 0.235 ns, on
5 to 7 endpoints at each corner, all from a scan_in pin to the first flop
of its chain:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by scan_clk)
   Endpoint: u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_
   0.0020    0.0020 ^ scan_in[5] (in)
   ...                                   (four delay cells, 0.91 ns)
   0.1692    1.0803 ^ port_buffer_scan_in_5_/X (sg13g2_buf_4), 212.5 fF
   0.1065    1.1868 ^ u_vv_estimator.u_queue.g_entry[13].value_q[8]$_DFF_P_/SCD
   0.2498    0.3619 ^ u_clk_smp_mux_scan_pad_0/X (sg13g2_buf_16)
  -0.2351   slack (VIOLATED)           (typical corner)

Causes
------

Three things added up. The stitching cut the flops into eight height bands
and started every chain at the west end of its band, while scan_in and
scan_out are on the east edge: the first flops stood 924 to 2,099 um from
their scan_in pins, and scan_in[5]'s port buffer drove 212 fF across the
die. The scan round sized the input delay chains on placement estimates and
read every chain cell's delay at the slow corner, since the pin arrival
properties ignore the corner. And it timed the scan pad of a changed
scan_clk net without its routed wire.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 5eca7b6, 28100e6
     - the chain builder reads each cell's delay at its own corner through
       a timed path and measures on the extraction
   * - f79db45
     - the scan round's chains aim at 0.2 ns of hold (``PORT_HOLD_ECO_MARGIN``)
   * - 36c6eb0
     - each chain starts at the flop nearest its scan_in pin and ends at
       the flop nearest its scan_out pin, with each clock tree taken in a U
       through its band; lengths 777 and 778 and the four lockup latches as
       before, and no chain ends on a synchroniser's first stage

``scripts/chain_ends.tcl`` on the placed databases:

.. list-table::
   :header-rows: 1

   * - chain
     - first flop from scan_in, signoff-make (um)
     - signoff-closure (um)
     - last flop from scan_out, signoff-closure (um)
   * - 0
     - 924
     - 415
     - 623
   * - 1
     - 2,099
     - 264
     - 310
   * - 2
     - 1,979
     - 28
     - 71
   * - 3
     - 1,875
     - 76
     - 141
   * - 4
     - 2,030
     - 35
     - 147
   * - 5
     - 2,049
     - 63
     - 127
   * - 6
     - 2,042
     - 112
     - 91
   * - 7
     - 1,825
     - 69
     - 100

Chains 0 and 1 have their bands below the pins (the pins stand between
y 404 and 931 um), so their ends are as near as the band allows.

Before and after
----------------

.. list-table:: Worst scan-mode hold (ns)
   :header-rows: 1

   * - run
     - slow
     - typ
     - fast
   * - signoff-make
     - -0.229
     - -0.235
     - -0.209
   * - trial-grt-repair, first scan round
     - not read
     - not read
     - -0.080
   * - trial-grt-repair, scan round at f79db45
     - +0.225
     - +0.117
     - +0.053
   * - signoff-closure
     - +0.193
     - +0.108
     - +0.051

The scan shift simulation passes all eight chains on the final netlist of
signoff-closure (6,221 flops, four lockup latches).
