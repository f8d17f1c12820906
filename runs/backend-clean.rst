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
placement estimates. The clock stage ended at 1,509,983 um2 (60%), func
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
