Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner, hold is the worst hold slack at the fast corner (ideal clocks before
the tree), all in ns. Area is that of the standard cells and the SRAMs in
um2 (for synthesis with the ABC buffers that the floorplan removes).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-w7
     - 9ff418b
     - synthesis
     -
     -
     -
     -
     -
     - 2,087,241
     - synth-width.rst
   * - synth-w6
     - 9bd1421
     - synthesis
     -
     -
     -
     -
     -
     - 1,905,262
     - synth-width.rst
   * - flow-first-placement (banks at the west edge, width 7)
     - 9ff418b
     - placement
     - -0.078
     - -0.387
     - -0.234
     - 38 (trial route)
     -
     - 1,475,669
     - flow-first-placement.rst
   * - place-w6 (banks centred, width 6)
     - ec146b6
     - placement
     - -0.069
     - -0.411
     - -0.236
     - 0 (trial route, 50 iterations)
     -
     - 1,414,462
     - flow-first-placement.rst
   * - backend-cts-1
     - 8428a54
     - clock tree
     - -0.111
     - -0.601
     - 0.051
     -
     -
     - 1,574,793
     - backend-clock-tree.rst
   * - backend-cts-2
     - 8428a54
     - clock tree
     - -0.095
     - -0.360
     - 0.050
     -
     -
     - 1,561,269
     - backend-clock-tree.rst
   * - backend-route-1
     - 8428a54
     - global route (GRT-0116)
     -
     -
     -
     - 756
     -
     -
     - backend-global-route.rst
   * - backend-route-2
     - 8428a54
     - detailed route, failed in antenna repair (DRT-0352)
     - -0.77
     -
     - -0.30
     - 118
     - 12
     -
     - backend-global-route.rst
   * - backend-w7-signoff (routed, and after func and scan ECO rounds)
     - b52e8c2
     - full sign-off, width-7 netlist against width-6 RTL
     - -1.547, then -0.918
     -
     - -0.952, then -0.379 (scan)
     -
     - 8 (M2.b, M3.b)
     - 1,169,300 cells
     - backend-eco-first.rst
   * - place-w6b (FIFO SRAM 30 um off the east edge)
     - f28524b
     - placement
     - -0.05
     -
     -
     -
     -
     - 1,410,361
     - backend-w6.rst
   * - cts-w6 (two sessions, input delay chains)
     - b577a45
     - clock tree
     - 0.00
     - 0.00
     - 0.05 (func), -0.26 (scan)
     -
     -
     - 1,506,330
     - backend-w6.rst
   * - route-w6
     - b577a45
     - detailed route, antennas repaired
     - -0.88 (global route estimate)
     -
     - -0.10
     - 0
     - 0
     - 1,507,332
     - backend-w6.rst
   * - signoff-w6-eco2 (ECO rounds func, scan)
     - 7e2e97d
     - full sign-off, 27 checks pass
     - -1.275
     -
     - -0.020 (scan)
     - 0
     - 0
     - 1,508,585
     - backend-w6.rst
   * - signoff-w6-eco3 (ECO rounds func, scan, func)
     - 034bfdf
     - full sign-off
     - -0.406
     - -12.56
     - -0.060 (scan)
     - 0
     - see record
     - 1,508,879
     - backend-w6.rst, backend-w6-paths.rst
   * - extract-kit-rc (own extraction on the final database of signoff-w6-eco3)
     - 1b97251
     - extraction and timing only
     - -0.406 (was -0.120)
     - -12.56 (was -0.22)
     -
     -
     -
     -
     - backend-clean.rst
   * - eco-trial-move (func round on the routed database of signoff-w6-eco3)
     - 5a462d3
     - detailed route, stopped at 893 violations after nine iterations
     -
     -
     -
     -
     -
     -
     - backend-clean.rst
   * - eco-trial-pinbuf (the same round, pin buffers only)
     - 259cc03
     - ECO round routed and extracted
     - -0.697
     - -23.66
     - +0.012 (func)
     -
     - 0
     -
     - backend-clean.rst
   * - signoff-clean, placement
     - 5a462d3
     - placement, 234 port buffers
     - -0.10 (placement estimate)
     -
     -
     -
     -
     - 1,416,242
     - backend-clean.rst
   * - signoff-clean, routing
     - 5a462d3
     - detailed route, antennas repaired
     - -2.192 (extracted)
     - -26.75
     - -0.007 (func)
     - 0
     - 0
     - 1,510,483
     - backend-clean.rst
   * - signoff-clean, ECO func and scan rounds
     - 1eb978c
     - two ECO rounds
     - -0.377 (extracted, after the func round)
     - -0.80
     - +0.053 (func)
     - 0
     - 0
     - 1,516,767
     - backend-clean.rst
   * - signoff-clean (ECO func, scan at 1eb978c; func2 at a2df5cc)
     - a2df5cc
     - full sign-off, 26 checks pass
     - -0.189
     - -1.77
     - -0.234 (scan, typ)
     - 0
     - 0
     - 1,517,017
     - backend-clean.rst, backend-clean-paths.rst
   * - signoff-make (one uninterrupted make signoff)
     - 6c79be1
     - full sign-off, SIGNOFF OPEN, 27 checks pass
     - -0.237
     - -3.42
     - -0.235 (scan, typ)
     - 0
     - 0
     - 1,517,010
     - backend-make.rst, backend-make-paths.rst
   * - trial-grt-repair (from signoff-clean's clock stage)
     - 13b7fd6 route, 30338bb ECO
     - sign-off timing group only
     - +0.096
     - 0
     - -0.080 (scan, fast)
     - 0
     - 0 (router)
     - 1,517,618
     - trial-grt-repair.rst
   * - trial-grt-repair, scan round run again with 0.2 ns chain margin
     - f79db45
     - sign-off timing group only
     - +0.096
     - 0
     - +0.053 (scan and func, fast)
     - 0
     - 0 (router)
     -
     - trial-grt-repair.rst
   * - trial scan round on the extraction (trial-grt-repair's func-round database)
     - 04ef67c ECO
     - scan round, extraction, own clock check
     -
     -
     - +0.04 (scan, fast, own STA)
     -
     -
     -
     - closure-tree-means.rst (attempts 2 and 3, tree means 0.152 ns slow)
   * - signoff-closure (one uninterrupted make signoff)
     - 04ef67c
     - full sign-off, SIGNOFF FAIL, 28 checks pass (electrical, record fail)
     - +0.073
     - 0
     - +0.051 (both modes, fast)
     - 0
     - 0
     - 1,518,979
     - backend-closure.rst, closure-*.rst
   * - signoff-rc (one make signoff)
     - 8171e45
     - full sign-off, SIGNOFF FAIL, 28 checks pass (slew on two nets; the record's pending row)
     - +0.066
     - 0
     - +0.051 (both modes, fast)
     - 0
     - 0
     - 1,521,936
     - backend-rc.rst, closure-*.rst
   * - signoff-release (one make signoff, then --release and make handoff on its build)
     - e36300f
     - full sign-off, SIGNOFF PASS, 30 checks pass; --release SIGNOFF PASS; release 1.0
     - +0.066
     - 0
     - +0.051 (both modes, fast)
     - 0
     - 0
     - 1,522,018
     - backend-release.rst
   * - base-1.0 (release 1.0 rebuilt by make flow-final, then signoff run signoff/icecap_crx.toml, in this session's build folder)
     - 920b4f4 (flow inputs of e36300f, eco.tcl of 5b119d8)
     - full sign-off of release 1.0, SIGNOFF PASS, 30 checks pass, figures equal to signoff-release's
     - +0.066
     - 0
     - +0.051 (both modes, fast)
     - 0
     - 0
     - 1,522,018
     - eco-1.1.rst
   * - eco-first (release 1.1 patch without timing repair, on base-1.0's database)
     - 0a54048
     - patch routed (0 violations, 1 diode); sign-off stopped during drc: slack fails, frozen fails on one listed diode name, equiv and rtl pass
     - -8.475
     - 220.4 over 32 endpoints
     - not read
     - 0
     - not finished
     - not read
     - eco-1.1.rst
   * - eco-second and eco-third (cone repair; estimated and freed-site placement)
     - d143590, 44be1fe
     - second stopped in detailed routing at about 40 violations; third routed to 0 and stopped with signal 11 in repair_antennas
     - -0.76 (global-route estimate, whole block)
     -
     - -0.44 (estimate)
     -
     -
     -
     - eco-1.1.rst
   * - eco-fourth (cone repair and freed-site placement; timing checks on the routed patch before antenna repair)
     - 45c881f
     - patch routed (0 violations); antenna session stopped with signal 11 in repair_antennas; slack, electrical, clocks run on 7_patch.odb
     - -1.680
     - -33.63
     - +0.051
     - 0
     - not run
     - not read
     - eco-1.1.rst
   * - eco-fifth (eco-fourth's routed patch with the own diode stage; sign-off's layout and timing checks)
     - cf5b7e9
     - final database and GDS; placement, antenna, electrical, clocks, routing and frozen pass; slack open
     - -1.680
     - -33.64
     - +0.051
     - 0
     - not run
     - 1,527,141 (design area)
     - eco-1.1.rst
   * - eco-sixth (lane-by-lane placement and the sizing round; full sign-off with --record)
     - 1f96cac (configuration of 9e9396c but its two pending rows)
     - final database, GDS and views; 30 checks pass, slack and record fail only on stale pending rows
     - +0.064
     - 0
     - +0.051
     - 0
     - 0
     - 1,524,579 (design area)
     - eco-1.1.rst
   * - release-1.1 (make signoff in a fresh clone, and --release beside it)
     - 9e9396c
     - SIGNOFF PASS (make signoff, 32 passed) and SIGNOFF PASS (--release, 32 passed); own checks pass
     - +0.064
     - 0
     - +0.051
     - not reported
     - 0
     - 1,524,579 (design area)
     - eco-1.1.rst, doc/release.rst
   * - model-pull-in (model only, no layout)
     - see runs/model-pull-in.rst
     - closed-loop model: 2 of 192 runs unlocked from +-1.5 MHz, 0 of 96 from +-1.2 MHz
     -
     -
     -
     -
     -
     -
     - model-pull-in.rst
   * - release-1.2 (make signoff in a fresh clone, make handoff)
     - 8b9b7bb
     - SIGNOFF PASS (make signoff, 32 passed) and SIGNOFF PASS (--release, 32 passed); own checks pass; hand-off SDC clock check passes in both modes
     - +0.064
     - 0
     - +0.051
     - not reported
     - 0
     - 1,524,579 (design area)
     - release-1.2.rst, doc/release.rst
