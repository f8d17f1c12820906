Repair at global route, input chains on the extraction, clock-pin buffers
========================================================================

Run ``trial-grt-repair`` starts from the clock-stage database of run
``signoff-clean`` (``5_cts.odb``; synthesis through the clock stage as at
6c79be1) and takes it through routing, the three ECO rounds and the final
database with the changes below, then through sign-off's timing checks. It
is a trial: its clock stage is not the one that the changed chain builder
would now give, and it was not one ``make``.

Why: wires round the SRAMs
--------------------------

``scripts/wire_estimates.tcl`` compares, on the routed database of
``signoff-clean``, the wire capacitance of every signal net with a half
perimeter of 20 um or more under the placement estimates that the stages
before routing use and under the extraction (slow corner, maximum RC);
``scripts/wire_estimates.py`` summarises it:

.. code-block:: text

   # placement estimate WNS 0.002 ns, extracted WNS -2.192 ns (func, slow)
   24465 nets with a half perimeter of 20 um or more
   half perimeter (um)   nets   extracted/estimate median   90th percentile
                  20-50   12306     1.10     1.40
                 50-100    6203     1.10     1.33
                100-200    3557     1.08     1.31
                200-400    1676     1.07     1.40
                400-800     593     1.04     1.45
                   800+     130     1.24     1.59
   nets with more than twice the estimate and over 30 fF more: 77
   largest differences: net, half perimeter um, pins, estimate fF, extracted fF
      net22256 990.527 3 171.43 335.24
      net22249 1041.152 3 180.19 336.98
      u_derotator.read_i_q\[29\] 971.928 4 168.8 320.29
      net24088 156.69 2 27.12 173.2
      u_derotator.read_i_q\[26\] 972.006 4 168.23 309.24

The estimate's capacitance per micron is right: the median ratio, 1.10, is
the slow corner's +12% on capacitance. What it misses is the route. The
SRAMs block Metal1 to Metal4 and the routing blockages over them close
Metal5, so a net between the bank channel and the core goes round a row's
end or through a column gap. The derotator's multiplier has cells on both
sides of the I row: on the worst path of the routed database, ``_149298_``
(sg13g2_xor2_1, at 1,036 / 945 um, just under the bank 1 I SRAM) drives
``_149300_`` and ``_149304_`` in the channel above it (y 1,096 to 1,100 um).
The net's half perimeter is 157 um and its estimate 27 fF; routed, it runs
east on Metal3 to the gap at x 1,224 um, up on Metal2 and back, 540 um and
107 fF. The placement-estimate slack of the routed database, +0.002 ns,
becomes -2.192 ns extracted; global routing, which sees the detours, read
-2.27 ns.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - trial before it went in
   * - 13b7fd6
     - ``flow/route.tcl``: after global routing, repair_design and
       repair_timing (setup, margin 0.1 ns, no buffer removal) on the
       global-route parasitics, each followed by legalisation and an
       incremental global route of the changed nets
     - session on ``signoff-clean``'s ``5_cts.odb``: worst setup -2.268 ns
       (TNS -138.31 ns, 518 endpoints) at global route; after repair
       -0.006 ns (TNS -0.01 ns); 27 + 348 buffers, 526 resized cells,
       320 pin swaps, +0.3% area, 412 s
   * - 5eca7b6, 28100e6
     - ``flow/port_delay.tcl``: a chain cell's delay is read at its own
       corner from a path through it (the pins' arrival properties gave the
       slow corner's 0.61 ns for sg13g2_dlygate4sd3_1 at the fast corner,
       whose arc has 0.26 ns); the chain covers its need in full where the
       functional headroom allows another cell; ``flow/eco.tcl``: the scan
       round's chain builder refreshes the extraction after each pass and
       aims at the round's hold margin (0.05 ns)
     - on the func round's database of ``signoff-clean``, scan mode: the
       extraction gave scan_in[1] -0.345 ns of hold at the slow corner where
       placement estimates gave +0.032 ns, and adc_valid +0.346 ns at the
       fast corner where they gave -0.016 ns. The old builder added 9, 154
       and 70 cells in its three passes and left scan_in ports failing; the
       new one added 15, 2 and 0, and every port but soft_ready (no
       functional headroom) ended at +0.02 ns or more on the extraction.
       The clock stage with the new builder (from ``signoff-clean``'s
       placed database, not routed further): 442, 55 and 1 cells (498)
       against 420, 4 and 0 (424), worst hold after its repair -0.26 ns as
       before
   * - 30338bb
     - ``flow/eco.tcl``: a clock buffer beside each register clock pin over
       170 ps of slew at the slow corner
     - on ``signoff-clean``'s final database with sign-off's parasitics:
       one pin of 6,233 over the limit (the synchroniser flop of the clocks
       miss, 180.9 ps), 35.5 ps after the buffer (estimated), slack
       unchanged; with the limit at 100 ps, 22 pins

How it ran
----------

Routing ran at 13b7fd6 (``make -f flow/backend.mk`` with the build folder
and placed database of ``signoff-clean``, 4 threads, 10 for the router), the
ECO and final stages at 30338bb: the first make was stopped once routing had
written its database, because the later commits changed the ECO's settings,
and was started again with ``-o`` on the clock-stage and route databases and
their hashes, so that only the ECO and final stages ran. Sign-off's timing
group ran on the result with ``signoff run signoff/icecap_crx.toml -D
flow_build=... --only timing -j 4``; the other groups (drc, lvs, function)
were not run on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - signoff-clean
     - trial-grt-repair
   * - global route, func slow, before / after the new repair
     - -2.27 ns
     - -2.27 / -0.01 ns (TNS -0.01)
   * - routed, router markers after antenna repair
     - 0
     - 0
   * - routed and extracted, func slow (ECO's first line)
     - -2.192 ns, hold -0.007, 39 slew and 4 load misses
     - -0.296 ns, hold -0.137, 8 slew and 4 load misses
   * - after the func round, extracted
     - -0.377 ns
     - +0.096 ns, hold +0.049 (fast), no slew or load miss
   * - scan round: input chain cells added
     - 233 (passes 9, 154, 70)
     - 19 (passes 16, 3, 0)
   * - func2 round
     - 46 cells resized
     - no miss at its start, so it repaired nothing
   * - design area after the ECO
     - 1,517,010 um2
     - 1,517,618 um2
   * - sign-off, func setup (slow / typ / fast)
     - -0.189 / +1.517 / +2.442 ns
     - +0.096 / +1.786 / +2.614 ns
   * - sign-off, func hold (slow / typ / fast)
     - +0.225 / +0.121 / +0.053 ns
     - +0.225 / +0.117 / +0.053 ns
   * - sign-off, scan hold (slow / typ / fast)
     - -0.226 / -0.234 / -0.208 ns
     - +0.065 / -0.043 / -0.080 ns (3 and 8 endpoints at typ and fast,
       scan_in pins to their first flop)
   * - sign-off, scan setup (slow)
     - +10.676 ns
     - +11.577 ns
   * - clock-pin slew, worst (typ)
     - 150.13 ps
     - 85.9 ps
   * - electrical
     - one flop output at 315.3 fF
     - passes

Sign-off's timing group on the trial: parasitics, corners, sdc, constrained
and exceptions pass; slack fails on scan hold at the typical and fast
corners; clocks and electrical fail only on their pending rows, which have
nothing left under them (sign-off fails a stale row).

What was left
-------------

The scan_in pins still missed hold at the fast corner (-0.080 ns, scan_in[3]
worst, five delay cells and the port buffer, 194 fF on its wire to the first
flop). The ECO's own extraction of the scan round's routed database gives
the same -0.080 ns, while the round, measuring on the extraction with the
new nets estimated, had brought every scan_in to +0.05 ns.

The scan round run again
------------------------

On the trial's func-round database, the scan round was run again with the
recipe's commands (a makefile that includes ``flow/backend.mk``), first with
the nets that the round changes left out of the extraction it reads (not
kept: -0.077 ns at the fast corner), then, at f79db45's settings, with the
input chains aiming at 0.2 ns of hold (``PORT_HOLD_ECO_MARGIN``). The
expanded clock path of the miss shows where the 0.13 ns went: the clk_smp
tree's scan pad, with the wire from scan_clk's port buffer that the round's
tree balancing had changed, read 0.051 ns in the round's view and 0.189 ns
once routed and extracted.

With the 0.2 ns margin the round added 84 chain cells (passes 77, 7, 0)
against 19. The last round (nothing to repair) and the final database
followed, and sign-off's timing group on it:

.. code-block:: text

   setup_slack  func slow +0.095778, typ +1.733615, fast +2.578284;
                scan slow +11.578058
   hold_slack   func slow +0.224692, typ +0.116627, fast +0.053199;
                scan slow +0.224655, typ +0.116593, fast +0.053189
   clock_slew_ps 85.927
   FAIL slack, clocks, electrical: only their pending rows, with nothing
   under them ("remove the row"); every other item passes

Not run on the trial: drc, lvs, the function groups, power and IR, the own
checks, and the clock stage with the changed chain builder followed by
routing.
