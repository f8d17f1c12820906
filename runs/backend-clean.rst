Clean make signoff
==================

Run ``signoff-clean`` is one ``make signoff`` in a fresh clone of the
repository with an empty build folder: synthesis, floorplan, power grid,
placement, clock stage, routing, three ECO rounds, GDS, views, the supply
feed points, the full sign-off run and the own layout checks, 4 threads for
every tool and 10 for the router.

How it ran
----------

make started at 05:10 at commit 5a462d3. While the router ran, the clone was
moved forward twice with ``git pull --ff-only``, to 650923f at 05:52 and to
bc68e50 at 06:25. Those commits changed only files that the ECO and later
stages read (``flow/eco.tcl``, ``flow/backend.mk``), the floorplan check
(which ``make signoff`` does not run) and the docs, so synthesis through
routing ran on the same files at either commit. After each pull the stages'
input hashes were brought up to date with
``make -f flow/backend.mk BACKEND_INNER=1 build/flow/final.inputs``. The
first move fixed the hashes themselves: in a clean build the route, ECO and
final hashes had been taken before the previous stage's hash existed, so the
views stage, a make of its own, would have found them changed and routed the
block again.

Routing ended at 06:41 (0 router markers). The first ECO round stopped at
06:44 with EST-0104 (inconsistent parasitics state) in repair_design: bc68e50
had made the placement estimates before the incremental global route
started. make exited with status 2 after 94 minutes. The fix (1eb978c, the
estimates after the incremental start and the clock-net split, as in the
scan round) was tried on the same routed database in a scratch folder, the
clone was moved to it, and ``make signoff`` was started again at 07:02 in the
same build folder. It reran the ECO stage from the extraction of the routed
database; placement, clock stage and routing were not repeated. The func and
scan rounds ran through. The third round (func2) stopped at 08:10 with
signal 11 inside repair_timing's buffer-removal move (UnbufferMove,
Resizer::stitchTrees). 1384d21 turned that move off, and the third round
alone was run by hand at 08:35 with the recipe's own command, on the scan
round's database and extraction. It stopped at 08:42 with RSZ-0074 (no tree
in the incremental global routes for a new rebuffer net). 6d09c1f makes the
last round resize cells and swap pins only; run by hand again at 08:43, the
round resized 46 cells, found no hold miss, and its electrical repair after
hold repair stopped with RSZ-0074 on a resized cell's stale global route.
a2df5cc lets the round go on past that error with a message, and the round
was run by hand a third time at 08:48. (A restart of the whole ECO stage at 08:34 was stopped
after a minute; it had begun to rewrite ``6_route.spef``, which no later
stage reads.) Then the final database, GDS and views were made with
``make flow-final flow-views power-sources``, and the sign-off run and the own
checks were run with the recipe's commands, the sign-off run with
``--record``.

So this is one clean build in two make runs, two hand-run rounds and the
recipe's last steps, not one uninterrupted ``make signoff``. The database
is: synthesis through routing as at any of these commits, the func and scan
rounds of 1eb978c, and the func2 round of a2df5cc. A clean ``make signoff``
at a2df5cc would run the first two rounds without buffer removal; in this
run the first round removed one buffer.

The tool's own lines at each stop:

.. code-block:: text

   first make at 1b97251, from the empty build folder, at once:
   [ERROR ORD-0007] .../build/flow/4_place.odb does not exist.
   func round at bc68e50, 06:44:
   [ERROR EST-0104] inconsistent parasitics state
   func2 round at 1eb978c, 08:10, in repair_timing:
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)
   func2 round at 1384d21, 08:42, in repair_timing:
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer24632/X'
     and net 'net24631' at grid (1688400, 32400): found route to 1 pins, expected 2
   func2 round at 6d09c1f, 08:47, in repair_design after hold repair:
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_243483_/Y'
     and net '_032989_' at grid (514800, 788400): found route to 1 pins, expected 2
   func2 round at a2df5cc, 08:52:
   ECO: electrical repair after hold repair not done: RSZ-0074

CI at 5a462d3 failed its floorplan check on the port buffers
(``FAIL scan/chain6: 777 flops, last ... {ends on , gated by
port_buffer_test_mode_net}``); 7c72a15 mended the check.

After the run, e6d6e71 dropped a second read of the extraction in the scan
round and limited the catch above to RSZ-0074. The repairs start from the
same parasitics, but the ECO script's hash changed, so a make at that commit
runs the ECO stage again.

Changes since ``signoff-w6-eco3``
---------------------------------

Each was tried in a scratch folder before it went in.

.. list-table::
   :header-rows: 1

   * - change
     - trial and figure
   * - RTL 944efa1: the FIFO's prefetch buffer is written on every SRAM word
     - sign-off lock, design, bench, coverage and mutants pass with the same
       figures; the clock stage then gave soft_ready 1.12 ns of functional
       headroom against 1.01 before, for 1.77 ns of scan-mode need
   * - extraction with the kit's cut resistances (technology LEF, 20 ohm on
       Via1 to Via4, where setRC.tcl leaves 2 ohm) and corner copies with
       capacitance +12% (slow) and -12% (fast)
     - on the final database of ``signoff-w6-eco3``, func at the slow
       corner: the old extraction gave WNS -0.120 ns, TNS -0.22 ns, 14 slew
       and 0 load misses; the new one -0.406 ns, -12.56 ns, 32 and 3,
       which are sign-off's figures
   * - a buffer at every signal port after scan stitching
     - trial placement: 234 port buffers, 1,416,242 um2 (56%), worst setup
       -0.10 ns with placement estimates (-0.05 ns before)
   * - ECO setup margin 0.15 ns, input reserve 1.0 ns in the func rounds
     - settings, from the gaps seen in ``signoff-w6-eco3``
   * - buffers beside SRAM pins that extraction shows over their slew or
       load limit
     - trial func round on the routed database of ``signoff-w6-eco3``: 26
       pin buffers, 507 nets rerouted, detailed routing 2,049, 221, 189, 0
       violations. The first form of this change also moved the delay cells
       that drive SRAM pins beside them (121 cells); its round was at 893
       violations after nine iterations and was stopped
   * - placement estimates under the extraction in each ECO round
     - the trial round above, timed on its own extraction afterwards, had
       WNS -0.697 ns where repair had reported +0.145 ns: the nets that a
       round changes were timed without wires (EST-0027). With estimates
       read first and the extraction over them, the routed database reads
       -0.674 ns as before, repair_design's new fanout buffer shows at once
       (-1.464 ns), and repair_timing reached +0.007 ns with 137 resized
       cells and 109 buffers (session only, not routed)

Stages
------

Synthesis gave 969,857 um2 of standard cells without the ABC buffers that the
floorplan removes; with the SRAMs' 393,198 um2 that is 54.0% of the same
core as before (2,010.7 x 1,255.0 um). Placement, with the 234 port buffers,
ended at 1,416,242 um2 with the SRAMs (56%), worst setup -0.10 ns on
placement estimates. Sized from the placed area, 54% at 1.6:1 would give a
core of 2,048 x 1,280 um. The clock stage ended at 1,509,983 um2 (60%), func
setup 0.00 ns and hold +0.05 ns, scan hold -0.26 ns on soft_ready alone,
whose input chain (424 delay cells on the inputs in all) needs 1.77 ns and
has 1.12 ns of functional headroom. Global routing had no overflow
(4,422,456 um of wire), detailed routing went from 19,084 markers to 0 and
the first routed database was written at 06:17, the final one after three
antenna rounds at 06:41 (1,510,483 um2).

The routed database, timed on its own extraction, missed func setup by
2.192 ns at the slow corner (TNS -26.75 ns). The worst path runs through
the derotator's multiplier, where single-strength cells drive 0.11 to
0.17 pF of wire with slews up to 1.5 ns. Placement estimates had shown
-0.10 ns after placement and 0.00 ns after the clock stage's repair. On the
previous routed database the same comparison gave -0.015 ns on placement
estimates against -0.674 ns extracted, so the stages before routing repair
against estimates that leave out most of the wire on such nets.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round (commit)
     - found (extracted)
     - changes
     - rerouted nets, result
   * - func (1eb978c)
     - setup -2.192 ns, hold -0.007 ns, 39 slew and 4 load misses
     - pclk's root net (32 loads) split among 4 buffers and one pclk scan
       pad removed; repair_design 18 buffers, 7 resized; repair_timing 145
       resized, 81 buffers, 1 buffer removed, 49 pin swaps (+0.063 ns on
       its estimates); 20 hold buffers; 29 buffers at SRAM pins
     - 553; detailed routing 2,018, 259, 215, 0 markers; one antenna round
       (5 diodes). Extracted: setup -0.377 ns, TNS -0.80 ns, hold +0.053
       ns, 0 slew and 1 load miss
   * - scan (1eb978c)
     - setup +11.437 ns, hold -0.345 ns, 0 slew and 2 load misses, tree
       means 2.706, 2.748 and 2.764 ns (spread 0.058 ns)
     - repair_design 6 buffers, 2 resized; 233 cells added to the input
       chains (soft_ready: needs 0.29 ns more, functional setup leaves
       0.02 ns); no buffer at SRAM pins
     - 408; one antenna round (8 diodes)
   * - func2 (a2df5cc, by hand)
     - setup -0.377 ns, hold +0.053 ns, 0 slew and 1 load miss
     - repair_timing sizing only: 46 resized, 24 pin swaps (-1.142 ns on
       its estimates with every input 1.0 ns late, 37 endpoints); no hold
       miss; the electrical repair after it stopped with RSZ-0074 and was
       left out
     - 106

Own checks
----------

Run on the final database, its extraction and netlist (``make -k own-checks
own-checks-bad``):

- scan shift: 8 of 8 chains, 256 bits each, none wrong after 777 or 778
  cycles;
- hold cells: 1.21% of the standard-cell area in func (831 cells), 2.09% in
  scan with the input chains (1,488 cells), every corner;
- skew and insertion without derates, slow / typical / fast: clk_smp 0.328 /
  0.214 / 0.166 ns skew and 2.069 / 1.344 / 0.954 ns insertion; clk_fec 0.045
  / 0.038 / 0.035 and 0.819 / 0.531 / 0.368; pclk 0.029 / 0.026 / 0.024 and
  0.833 / 0.539 / 0.371; scan_clk over all three trees 0.328 / 0.214 / 0.166
  and 2.367 / 1.565 / 1.132 ns;
- outline: die 2,019.36 x 1,262.52 um (1.599:1), core 2,011.68 x 1,254.96 um
  (1.603:1); placed utilization 56.1% with the SRAMs, which fails the check's
  54% within 2 points by 0.1 point since the port buffers came in; final
  60.1%.

Each bad-input target failed as it must (swapped scan inputs, a hold-share
limit of 0.1%, a delay cell as a clk_smp leaf, an aspect target of 1.0).

Sign-off
--------

``signoff run signoff/icecap_crx.toml --record`` in the clone at a2df5cc,
09:13 to 10:01 (48 minutes; drc alone 48). Verdict SIGNOFF FAIL: 26 checks
pass, slack, clocks and electrical fail; record was not judged, since the
run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-w6-eco3
     - signoff-clean
   * - setup, func, slow
     - -0.406 ns, 99 endpoints, TNS -12.56 ns
     - -0.189 ns, 23 endpoints, TNS -1.77 ns
   * - setup, func, typ / fast
     - +1.872 / +2.702 ns
     - +1.517 / +2.442 ns
   * - hold, func, slow / typ / fast
     - +0.175 / +0.105 / +0.038 ns
     - +0.225 / +0.121 / +0.053 ns
   * - hold, scan, slow / typ / fast
     - +0.115 / +0.009 / -0.060 ns (soft_ready)
     - -0.226 / -0.234 / -0.208 ns (scan_in pins)
   * - setup, scan, slow
     - +11.52 ns
     - +10.68 ns
   * - slew at the FIFO SRAM's data pins
     - up to 1.42 ns (32 pins)
     - within the limits
   * - load at the bank SRAMs' outputs
     - up to 70.8 fF (3 pins)
     - within the limits; one flop output at 315.3 fF against 300
   * - ports without buffer
     - 79
     - 0
   * - clock slew, typical corner
     - within 150 ps
     - 150.13 ps on one pin
   * - cells (sign-off size)
     - 64,125
     - 64,244
   * - power, workload, typical
     - 108.4 mW
     - 108.0 mW
   * - static IR drop
     - VDD 0.139%, VSS 0.133%
     - VDD 0.138%, VSS 0.112%
   * - DRC, LVS, routing, antenna
     - clean
     - clean (181,901 instances compared)

Two rows of the pending list that the run read (FIFO slews, port buffers)
had nothing left to fail, and sign-off failed them as stale; the list now
holds this run's misses. Worst paths: runs/backend-clean-paths.rst.

Not run: the strict antenna deck of the closing notes, and an uninterrupted
``make signoff`` at a2df5cc, which would take about four hours.
