Release 1.1 ECO: soft decisions negated on release 1.0's layout
================================================================

Release 1.1 negates every soft decision. It is built as a functional ECO on
release 1.0's routed database: ``make eco-rtl`` applies
``eco/soft_sign.patch`` to a copy of ``rtl/``, ``make eco-synth``
synthesises the copy with release 1.0's settings, ``make eco-cone`` takes
the fan-in cones of the 32 decision registers (``u_derotator.dec_data``)
from that netlist, and ``make eco-patch`` copies them into release 1.0's
final database, sweeps the old cones, places the new cells and reroutes
what changed. Release 1.0 has no spare cells, so the new cells take new
sites and the ECO changes every layer, base layers included.

The runs up to eco-sixth were made in one build folder, with release 1.0's
flow and settings (4 threads, 10 for the router), not from a clean
checkout; the release run is at the end.

Base: release 1.0 rebuilt (run base-1.0)
-----------------------------------------

``make flow-final`` at 920b4f4, whose flow inputs equal those of e36300f
but for the restructured ``flow/eco.tcl`` of 5b119d8, rebuilt release 1.0's
final database from committed files in 2 h 31 min (14:42 to 17:13, beside
the other work of the session). ``signoff run signoff/icecap_crx.toml`` on
it gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4325 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal release 1.0's records (runs/backend-release.rst) to the
last digit given there: setup slack +0.065552 ns and hold slack +0.051022
ns, 64,128 logic cells and 77,824 placed cells, cell area 1,128,820 um2,
wire 3,116,310 um with 498,915 vias, 108.35 mW, clock-pin slew 140.524 ps.
This database is the start of the ECO and of the frozen check.

First patch (run eco-first)
---------------------------

The first form of the patch repaired only slew, load and fanout on the new
nets. The 1.1 cones held 778 cells after 903 ABC buffers were left out;
the patch added them with 83 leaf buffers, swept 809 cells of the old
cones (811 found before any edit), added 74 fanout buffers and rerouted
1,021 nets. Detailed routing ended with 0 violations, and one antenna
violation was repaired with one diode. Sign-off on it:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 241 s
         fail setup/func/slow_1p08V_125C: -8.4754 ns (at least 0), u_apb_regs.u_mirror.cfg_soft_shift[0]$_DFFE_PN1P_/Q
              to u_derotator.dec_data[2]$_DFF_PN0_/D; 32 of 12779 endpoints miss, by 220.4 ns in all
         fail setup/func/typ_1p20V_25C: -1.9724 ns (at least 0), ...
   FAIL  frozen       8 of 9 items passed, 565 s
         fail listed: 1 frozen.except names that match no change: ANTENNA_64
   PASS  equiv        6 of 6 items passed, 859 s
   PASS  rtl          6 of 6 items passed, 1081 s

All other checks that ran before the run was stopped passed (electrical,
clocks, placement, routing, antenna, lvs, bench, gatesim, crossings,
coverage, mutants, power, ir among them); drc, faults and record did not
finish, since the run was stopped for the second patch.

The worst path runs through 14 cells of the new cone and ten fanout
buffers, all of unit drive (sg13g2_buf_1, nand2_1, nor2_1), with 30 to 110
fF on each net. Release 1.0's cones had been sized by every repair of the
flow, while the copied cones come straight from synthesis. The placement
picture showed the second cause: the new cells sat in a spread of about
250 um between the real-part and the decision registers, away from the
sites that the old cones left (runs/eco_1_1_first.png).

ANTENNA_64, an antenna diode on an old cone net, was removed by the sweep,
and sign-off saw no change under its name. The patch's antenna repair had
given a new diode elsewhere the same name, which first looked like the
cause; run eco-fifth, where no name was taken again, showed the same miss,
so the frozen check does not count diodes at all, and
``scripts/frozen_except.py`` leaves removed diodes out of the list.

Second and third patch (stopped)
--------------------------------

The patch stage then repaired setup on the new cones with every 1.0 cell
and net held, first on placement estimates and then on global routes.
With the cones placed from the estimates alone (second patch), the
placement estimate read +0.15 ns after repair, and detailed routing stalled
at about 40 violations over several iterations; the run was stopped. A
trial with each cone cell moved to the nearest site freed by the old cones
reached 0 violations in the same time, so the stage takes that placement
(commit 44be1fe). Its figures before detailed routing, worst of the whole
block at the slow corner:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
   * - placement estimates, after repair
     - -0.33
   * - global routes, before repair
     - -0.86
   * - global routes, after repair
     - -0.76 (hold -0.44)

These are estimates over the whole block, whose 1.0 nets were not
re-extracted, so they do not say which paths miss. The third patch (that
placement, run by ``make eco-patch``) routed to 0 violations, and then
stopped with signal 11 in ``repair_antennas`` (``RepairAntennas::setDiodeLoc``,
``dbInst::getBBox``) on six antenna violations. The antenna repair and fill
now run in a session of their own (``flow/eco_antenna.tcl``) from the
routed database.

Fourth patch (run eco-fourth)
-----------------------------

``make eco-patch`` at 45c881f routed the patch to 0 violations
(``7_patch.odb``), and the antenna session then stopped with the same
signal 11 in ``repair_antennas`` (``RepairAntennas::setDiodeLoc``,
``dbInst::getBBox``) on six antenna violations. The crash therefore follows
the database, not the session, and the patch stage writes no ``7_eco.odb``
yet. The cells now lie in the sites of the old cones
(runs/eco_1_1_patch.png): 808 cells removed, 1,134 added with the repair
buffers.

Sign-off's timing checks were run on the routed ``7_patch.odb`` (without
fill or antenna repair) through a scratch configuration with
``--only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 155 s
   OPEN  slack        41 of 42 items passed, 155 s
         fail setup/func/slow_1p08V_125C: -1.68 ns (at least 0), u_apb_regs.u_mirror.cfg_soft_shift[0]$_DFFE_PN1P_/Q
              to u_derotator.dec_data[7]$_DFF_PN0_/D; 32 of 12779 endpoints miss, by 33.63 ns in all
   PASS  clocks       16 of 16 items passed, 346 s
   figures: period_ns=7.272 setup_slack_ns=-1.68 hold_slack_ns=0.051022

.. list-table:: Worst setup at the slow corner, func mode (sign-off's extraction)
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - endpoints missing
     - worst hold
   * - base-1.0
     - +0.066
     - 0
     - 0
     - +0.051
   * - eco-first
     - -8.475
     - -220.4
     - 32
     - not read
   * - eco-fourth (7_patch.odb)
     - -1.680
     - -33.63
     - 32
     - +0.051

The typical and fast corners and scan mode now meet setup. The worst path
still runs through unit-drive cone cells on long nets: an sg13g2_o21ai_1
drives 124 fF with a 1.86 ns slew, and the next three cells drive 53 to
69 fF. The nearest-site placement takes the cells in the order of the
netlist, so that connected cells land in either of the two clusters that
the old cones left, about 300 um apart. The global-route repair did not
size these cells up, because its estimates read the block's worst at
-0.76 ns (hold -0.44 ns) against the extraction's -1.68 (+0.051).

Fifth patch (run eco-fifth)
---------------------------

``flow/eco_antenna.tcl`` now places the diodes itself: one beside the gate
of each net that check_antennas reports, legalized with every other cell
held. ``make eco-final`` at that commit (cf5b7e9) ran only that stage
and the finishing stage on eco-fourth's routed patch, whose inputs had not
changed: 7 diodes on the 6 nets, detailed routing 19, 5, 1, then 0
violations, and check_antennas 0. Sign-off on the final database, with the
except list written by ``scripts/frozen_except.py`` (808 cells; the one
removed diode is left out, since the frozen check does not count diodes):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 124 s
   OPEN  slack        41 of 42 items passed, 124 s
         fail setup/func/slow_1p08V_125C: -1.68 ns (at least 0), ... 32 of 12779 endpoints miss, by 33.64 ns in all
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  routing      6 of 6 items passed, 441 s
   frozen: ports, pins, pin_order, outline, clock_tree, placement,
           layer/TopMetal1, layer/TopVia1: 0 changes each; listed: every name matches
   figures: cells_added=1134 cells_removed=808 cells_resized=0 cells_moved=0 nets_rerouted=2117

equiv, rtl, drc, lvs, power, ir and the function checks were not run on
this database (equiv and rtl passed on eco-first, whose cones are the same
netlist), nor the own checks, the strict antenna deck or the outside
distances.

The next patch took both steps that this section planned: the freed sites
lane by lane, and a sizing round on the extraction of the routed patch.

Sixth patch (run eco-sixth)
---------------------------

Two changes at 1f96cac. In ``flow/eco_patch.tcl`` each new cone cell takes
a site freed by an old cone cell that fed the same decision registers:
both cones are walked from each of the 32 registers on its own, a site
whose old cell shared at least half of the new cell's registers comes
first, and cells that feed fewer registers choose first. In run
eco-fourth the nearest free site in netlist order had put an o21ai_1 at
x = 1,880 um and its load at 1,585 um, the next load at 1,763 um and the
one after at 1,650 um (eco_cone_702, 638, 478 and 304). The old cones of
the eight lanes lie in boxes of about 70 x 40 um each (release 1.0's final
database), grouped in three clusters: lanes 0, 1, 2, 4 and 5, lanes 3 and
7, and lane 6. ``flow/eco_extract.tcl`` and ``flow/eco_round.tcl`` are a
new stage after the routed patch: an extraction with the kit's cut
resistances in a session of its own, and a round that resizes only added
cells on it, with every other cell and net held, and reroutes what
changed.

A trial of sizing alone on run eco-fifth's final database, all else held,
took the worst slack at the slow corner only from -1.680 to -1.596 ns
before it was stopped: the long wires, not the drive strengths, made the
miss.

``make eco-patch`` and ``make eco-final eco-views`` on this build (the
patch stage run by hand with the same script and settings into a folder of
its own, then copied into ``build/eco`` with its input hash):

.. code-block:: text

   Patch: the old cones hold 811 cells
   Patch: 861 cells added, 809 removed
   Patch: cone cells on sites of old cells with the same registers
     (at least half in common) 721, with some in common 57, other 0
   repair_design: 73 buffers in 11 nets
   repair_timing, placement estimates: -4.816 -> -0.060 ns (130 resized, 55 buffers, 23 pin swaps)
   global routes: -0.23 ns; repair_timing: -0.228 -> -0.144 ns (17 resized, 21 buffers, 26 pin swaps)
   detailed route: 697, 299, 352, 2, 0 violations
   (the incremental global route prints no overflow figure)
   Round: changed registers, worst setup slack 0.172 ns, worst hold slack 0.393 ns
   Round: 0 added cells resized
   check_antennas: 0 net violations, 0 pin violations (no diode placed)

The round found nothing to resize (its margin of 0.1 ns is met at every
changed register, and the block's worst endpoint below it, +0.064 ns, is a
release 1.0 path that the round holds), so the routed patch went on to
fill and the finishing stage unchanged.

``signoff run signoff/icecap_crx_1_1.toml --record`` on this build, at
9e9396c's configuration but for the two pending rows that it still read:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 693 s
   PASS  routing      6 of 6 items passed, 972 s
   PASS  equiv        6 of 6 items passed, 1004 s
   PASS  rtl          6 of 6 items passed, 1242 s
   PASS  lvs          11 of 11 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 3489 s
   PASS  faults       1 of 1 items passed, 42 s
   FAIL  slack        42 of 43 items passed, 295 s
         fail pending/*: nothing fails under the pending row icecap_crx-1.1:slack: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row icecap_crx-1.1:record: remove the row
   SIGNOFF FAIL icecap_crx-1.1 (not signed off): 30 passed; failed: slack, record; not applicable: rebuilt, levels

Every other check passed (lock, design, bench, placement, size, structure,
antenna, grid, parasitics, electrical, crossings, corners, macros,
mutants, coverage, constrained, clocks, exceptions, sdc, gatesim, power,
ir, goals). The two failures are the stale rows, which 9e9396c removes
with the 15 recorded figures. Frozen figures: cells_added 1,010,
cells_removed 808, cells_resized 0, cells_moved 0, nets_rerouted 1,958;
ports, pins, pin_order, outline, clock_tree, placement, TopMetal1 and
TopVia1 0 changes each.

.. list-table:: Setup and hold slack (ns) by mode and corner, sign-off's figures
   :header-rows: 1

   * - mode, corner
     - setup 1.0 (base-1.0)
     - setup 1.1 (eco-sixth)
     - hold 1.0
     - hold 1.1
   * - func, slow
     - +0.065552
     - +0.064014
     - +0.167023
     - +0.167023
   * - func, typ
     - +1.693714
     - +1.663601
     - +0.094180
     - +0.094180
   * - func, fast
     - +2.561114
     - +2.543577
     - +0.051022
     - +0.051022
   * - scan, slow
     - +11.327622
     - +11.315025
     - +0.166987
     - +0.166987
   * - scan, typ
     - +14.320424
     - +14.313196
     - +0.094143
     - +0.094143
   * - scan, fast
     - +16.055738
     - +16.051949
     - +0.051022
     - +0.051022

No endpoint misses in either run, so TNS is 0 throughout. The worst setup
path of the block is release 1.0's (u_vv_estimator.multiplier_q[12] to
product_q[2]); it lost 1.5 ps at the slow corner, and the cause was not
traced.
Other figures against base-1.0: 64,058 logic cells (64,128), 78,025
placed cells (77,824), cell area 1,131,382 um2 (1,128,820), wire
3,141,613 um (3,116,310) with 502,480 vias (498,915), 108.48 mW
(108.35), static IR drop 1.49 mV, 0 router violations, 0 DRC markers.

Worst paths that the patch touches, from an own OpenSTA session on the
final database with sign-off's SPEF of each corner (func mode):

.. code-block:: text

   setup, slow: u_apb_regs.u_mirror.cfg_soft_shift[0] -> u_derotator.dec_data[23]  +0.172 ns
     through eco_leaf_11 (buf_2), four fanout buffers, 25 cone cells and repair buffers
   hold, fast: u_derotator.real_part_q[104] -> u_derotator.dec_data[24]  +0.393 ns
     through eco_leaf_0, eco_cone_68, eco_cone_66, eco_cone_16

The setup path holds three sg13g2_buf_1 in series (rebuffer26446 to
26448) that the global-route repair left; they cost about 0.38 ns of the
path and were left, since the path meets with 0.172 ns.

Own checks on this build's final database (``make own-checks
own-checks-bad``, ``make own-antenna-strict`` and ``make
own-outside-distances``, each with ``BACKEND_BUILD=build/eco``):

- scan shift: all 8 chains passed, 6,221 flops, 4 lockup latches;
- hold-cell share: func 1.25% (866 cells, 14,134 um2) and scan 2.01%
  (1,431 cells, 22,753 um2) at each of the slow, typical and fast
  corners, under 8%;
- clock trees: 33 items passed; scan tree means 0.063 ns slow, 0.060
  typical, 0.052 fast (at most 0.1 ns); clk_smp skew 0.312, 0.202 and
  0.142 ns;
- utilization: starting 54.0%, placed 56.2%, final 60.4%;
- each check failed on its bad input, as it must;
- strict antenna deck on the 1.1 GDS: 0 markers on 0 nets;
- outside distances (a report, no limits): pins at 0 um on the south,
  north and east edges (none on the west, whose nearest pin shape is
  19.58 um along the south edge), their wires from 0.32 um (south, north)
  and 0.38 um (east); everything else from 3.15 um on the south and north
  (TopVia1 and TopMetal1 supply) and 3.84 um on the west and east (Metal1
  rails). These equal release 1.0's measurement in the integration
  notes.

Release run (run release-1.1)
-----------------------------

A fresh clone of the project, with ``build/`` a link to an empty folder
outside the checkout, made at d997c8e. Its first command, ``make
flow-final``, built release 1.0's stages from synthesis to the final
database (22:17 to 00:41, 2 h 24 min, beside the runs above). Their DEF,
netlist and SPEF equal run base-1.0's but for the date lines. The clone
was then fast-forwarded to 9e9396c, which changes none of those stages'
inputs, and ``make signoff`` ran there.

The first ``make signoff`` (from 00:41, with HOME unset) rebuilt every
release 1.1 stage; its patch and round logs gave the lines quoted for run
eco-sixth above, its final DEF, netlist and SPEF (date lines left out) and
patch record equal eco-sixth's byte for byte, and KLayout's LayoutDiff
found the two GDS files equal. Its LVS stopped at once: magic, which sign-off's LVS
runs, ends with signal 11 when HOME is unset (seen again on a two-line
script: exit 139 with HOME unset, 0 with HOME an empty folder). The
run was stopped, and ``make signoff`` was started again at 01:54 with HOME
an empty folder, on the same build, so that only the power feed points,
the sign-off run and the own checks ran again:

.. code-block:: text

   commit 9e9396c status: 0 changed files; HOME an empty folder (0 entries); start 01:53:55
   PASS  frozen       9 of 9 items passed, 579 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 1275 s
   PASS  lvs          11 of 11 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 3906 s
   PASS  faults       1 of 1 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icecap_crx-1.1: 32 passed; not applicable: rebuilt, levels
   scan_shift: all 8 chains passed, 6221 flops, 4 lockup latches
   hold_share: all 6 items passed
   clock_tree: all 33 items passed, arrivals without derates
   utilization: all 12 items passed
   (each of the five failed on its bad input, as it must)
   make signoff exit 0 at 03:10:31

Every sign-off figure of this run equals run eco-sixth's but the RTL
simulation time, so the tables of the section above hold for the release.
Beside it, ``signoff run signoff/icecap_crx_1_1.toml --release --out
build/signoff_release`` on the same build, with a HOME of its own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1514 s   (590 rules: the kit's extra rules are left out of a release of over 10,000 cells)
   SIGNOFF PASS icecap_crx-1.1: 32 passed; not applicable: rebuilt, levels

A first ``--release`` run beside the first ``make signoff``, with HOME
unset, had failed on the same LVS stop (magic, signal 11) and passed every
other check.

``make handoff`` on the same build then wrote release 1.1's set (exit 0,
03:14, commit 9e9396c in its MANIFEST.txt, not dirty): GDS 80,638,924
bytes, LEF 42,338, Liberty 167,150, 167,147 and 167,550 (slow, typical,
fast), netlist 9,450,834, chain file 618,083, each SPEF 72.5 MB, the SDC
of both modes, the three pin-order files and the hold-cell report.
