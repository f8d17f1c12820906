# Icecap-CRX

Icecap-CRX is the 550 MBd homodyne BPSK receiver back end of the optical
terminal, a flat hard block in IHP SG13G2 at 137.5 MHz. It takes eight 6-bit
I and Q samples per rail every clk_smp cycle from the front end, recovers
symbol timing with a parallel Gardner loop and a piecewise-parabolic
interpolator, closes the optical phase lock through a 16-bit tuning word,
removes the residual phase block by block with a Viterbi-Viterbi estimator,
and hands four-bit soft decisions to the FEC through a two-port FIFO on the
FEC's clock. Configuration is behind 32-bit APB. The design is specified in
[doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Placed cells by unit](runs/units.png)

The picture is the final database of run `signoff-release` (commit
e36300f), drawn by `scripts/layout_picture.py`: standard cells coloured by
unit, the six bank SRAMs under the north edge, the FIFO SRAM in the
south-east, and the pins by group on the south, north and east edges. Logic
cells without a hierarchical name take the unit of their nearest named
neighbours. The clock trees of the same database are in
[runs/clock_trees.png](runs/clock_trees.png). Release 1.1's patch, where its cells stand against
the old cones that it removed, is in
[runs/eco_1_1_patch.png](runs/eco_1_1_patch.png) (run `eco-sixth`'s final
database, whose DEF equals the release run's).

## Status

**Release 1.2 is commit 8b9b7bb, signed off by run `release-1.2`.** It
changes the hand-off set and the documents, not the design: both hand-off
SDCs are post-layout constraints that propagate every clock, so a session
that reads them with the hand-off netlist and SPEF times each register with
its tree's arrival (release 1.0's and 1.1's copies left the clocks ideal
outside the project's flow). Its layout and sign-off configuration
(`signoff/icecap_crx_1_1.toml`) are release 1.1's. Run `release-1.2` is one
`make signoff` at 8b9b7bb in a fresh clone whose build folder started
empty, with HOME an empty folder: **SIGNOFF PASS** (32 passed; not
applicable: rebuilt, levels), the own layout checks passing and each
failing on its bad input, and `signoff run signoff/icecap_crx_1_1.toml
--release` on the same build also gave SIGNOFF PASS (32 passed); `make
handoff` then wrote release 1.2's set on the same build, and its SDC clock
check passed in both modes
([runs/release-1.2.rst](runs/release-1.2.rst)).
[signoff/pending](signoff/pending) is empty. What was run and what was left
unchecked is in [doc/release.rst](doc/release.rst) (Release 1.2).

**Release 1.1 is commit 9e9396c, signed off by run `release-1.1`.** It
negates every soft decision, so that it is positive for the symbol -1
(bit 1), and it is a functional ECO on release 1.0's routed database: the
RTL change is `eco/soft_sign.patch`, which make applies to a copy of
`rtl/`, and the patch stage copies the new cones of the 32 decision
registers into release 1.0's final database, in the sites that the old
cones left, lane by lane ([runs/eco-1.1.rst](runs/eco-1.1.rst)). Release
1.0 has no spare cells, so release 1.1 changes every layer, base layers
included. `make signoff` builds and signs off its layout, and `make
handoff-1.1` writes its hand-off set.

Every figure in this table comes from run `release-1.2` at commit 8b9b7bb,
from sign-off's report unless the row names an own check. Each sign-off
figure equals run `release-1.1`'s (commit 9e9396c), and so do the own
checks' figures that run recorded; release 1.0's figures are in brackets
where they differ.

| target | limit | measured |
|---|---|---|
| function | soft decisions negated, bit-exact against the model | bench 18 of 18 against the model's release 1.1 soft words; the fault that puts back release 1.0's sign fails the bench |
| throughput, latency | at least 3,996 symbols per 1,000 clk_smp cycles; at most 8 cycles | 4,000; 8 |
| setup | met in both modes | func +0.064 ns slow (+0.066), +1.664 typ (+1.694), +2.544 fast (+2.561); scan +11.315, +14.313, +16.052; TNS 0; the changed registers +0.172 ns slow (own STA on sign-off's SPEF, run eco-sixth) |
| hold | met in both modes | +0.167 (slow), +0.094 (typ), +0.051 ns (fast), both modes, as release 1.0 |
| frozen against release 1.0 | ports, pins, pin order, outline, clock trees, placement, TopMetal1, TopVia1 | 0 changes each; 1,010 cells added, 808 removed (each listed), 0 resized, 0 moved, 1,958 nets rerouted |
| equivalence | netlist against the release 1.1 synthesis and RTL | equiv 6 of 6, rtl 6 of 6 |
| electrical, clocks | Liberty limits; clock slew at most 150 ps typical | met; clock-pin slew 140.5 ps |
| skew | 0.5 ns in clk_smp, 0.6 ns in the other clocks | func slow: clk_smp 0.312 (0.313), clk_fec 0.031 (0.030), pclk 0.031 ns; scan slow: scan_clk 0.312 ns (0.313); less at typical and fast (own clock check) |
| insertion delay | at most 2.7 ns on every clock | func slow: clk_smp 2.115, clk_fec 0.894, pclk 0.839 ns (0.836); scan slow: scan_clk 2.283 ns; less at typical and fast (own clock check) |
| hold cells | under 8% of standard-cell area | func 1.25%, scan 2.01% (2.02%), every corner (own hold-share check) |
| scan tree means | within 0.1 ns at every corner | 0.063 ns slow, 0.060 typ, 0.052 fast (own clock check) |
| scan chains | shift through all eight | 8 of 8, 6,221 flops, 4 lockup latches (own scan shift check) |
| routing, DRC, LVS, antenna | clean | 0 router violations, 0 DRC markers, LVS clean, 0 antenna violations; strict antenna deck 0 markers (own check, run on release 1.1's layout, run eco-sixth) |
| size | about 32,000 cells (requirement) | 64,058 logic cells (64,128): missed, twice the figure, since the interpolator forms 20 interpolants a cycle and the kit has no full-adder cell (specification, Sizes); sign-off's bar is 96,000 |
| utilization | 54% starting utilization | starting 54.0%, final 60.4% (60.3%) |
| power, IR drop | none given; 2% per rail | 108.48 mW (108.35); 1.49 mV static |
| hand-off SDCs | clocks as built | both propagate every clock; in a session that reads only the hand-off files, the worst hold path (+0.0510 ns) has the trees' arrivals to 0.1 ps, in both modes (own SDC clock check; release 1.0 and 1.1: ideal) |

Open for release 1.2:

- Liberty revision: the flow, sign-off and the block's Liberty views use
  the flow platform's standard-cell Liberty, revision 0.1.3. With the
  kit's libs.ref copy, revision 0.1.4, the hand-off set misses functional
  setup at the slow corner by 0.072 ns on 13 endpoints and keeps
  +0.027 ns of hold at the fast corner (`make handoff-liberty-revision`,
  runs/release-1.2.rst). Chip timing must use revision 0.1.3 until the
  block is closed against 0.1.4, which needs a new layout run.
- Size: 64,058 logic cells against the requirement's about 32,000 (the
  size row above, and Open under release 1.0 below).
- Nothing of sign-off. The checks that were not run are listed in
  doc/release.rst (crosstalk with the 0.064 ns margin, the routing of
  untouched nets beyond the frozen layers, the cause of the 1.5 ps loss on
  the block's worst path, and release 1.0's list).

**Release 1.0 is commit e36300f, signed off by run `signoff-release`** and
still built and signed off by `make signoff-1.0`. That
run is one `make signoff` in a fresh clone of the commit: it gave **SIGNOFF
PASS** with 30 checks passing and 4 not applicable (frozen, rebuilt, levels,
faults: the design configures none of them), and every own check passed and
failed on its bad input. On the same build, `signoff run
signoff/icecap_crx.toml --release` gave **SIGNOFF PASS** as well, and `make
handoff` wrote the whole hand-off set. [signoff/pending](signoff/pending) is
empty. The record is [runs/backend-release.rst](runs/backend-release.rst);
what was run for the release and what was left unchecked is in
[doc/release.rst](doc/release.rst). Commits after e36300f add records,
pictures and documents, and one restructuring of `flow/eco.tcl` (5b119d8:
the three buffer insertions share one procedure). Release 1.0's database
rebuilt with it (run `base-1.0`, above) signed off with the release's
figures to the last digit; the release stays e36300f.

Release 1.0's figures below come from run `signoff-release` at commit
e36300f, from sign-off's report unless the row names an own check.

| target | limit | measured |
|---|---|---|
| throughput | at least 3,996 symbols per 1,000 clk_smp cycles | 4,000 (bench `workload`) |
| ADC pins to tuning pins | at most 8 clk_smp cycles | 8 (bench `latency`) |
| bench against model | bit-exact | RTL and both netlists (gatesim, 24 of 24) |
| size | about 32,000 cells (requirement) | 64,128 logic cells: missed, twice the figure, since the interpolator forms 20 interpolants a cycle and the kit has no full-adder cell (specification, Sizes); sign-off's bar is 96,000 |
| outline | 1.6:1, 54% starting utilization, die area 2,524,000 to 2,575,000 um2 | die 2,019.36 x 1,262.52 um (2,549,482 um2); starting 54.0%, placed 56.2%, final 60.3% (own utilization check) |
| setup | met in both modes | func +0.066 ns (slow), +1.694 (typ), +2.561 (fast); scan +11.328 (slow), +14.320 (typ), +16.056 (fast); TNS 0 |
| hold | met in both modes | +0.167 (slow), +0.094 (typ), +0.051 ns (fast), both modes |
| electrical | Liberty limits | met; worst load 51.07 fF of 64 (bank SRAM output), worst slew 0.453 of 0.595 ns (FIFO SRAM input), slow corner |
| clock slew | at most 150 ps at the typical corner | 140.5 ps |
| skew | 0.5 ns in clk_smp, 0.6 ns in the other clocks | func slow: clk_smp 0.313, clk_fec 0.030, pclk 0.031 ns; scan slow: scan_clk 0.313 ns; less at typical and fast (own clock check, arrivals in doc/integration.rst, Clocks) |
| insertion delay | at most 2.7 ns on every clock | func slow: clk_smp 2.115, clk_fec 0.894, pclk 0.836 ns; scan slow: scan_clk 2.283 ns; less at typical and fast (own clock check) |
| hold cells | under 8% of standard-cell area | func 1.25%, scan 2.02%, every corner (own hold-share check) |
| scan tree means | within 0.1 ns at every corner | 0.063 ns slow, 0.060 typ, 0.052 fast (own clock check) |
| scan chains | shift through all eight | 8 of 8, 777 and 778 flops, 4 lockup latches (own scan shift check) |
| routing | no overflow, no violation | 0 router markers, 0 opens, 0 shorts, antenna clean |
| strict antenna deck | at most 220 on a 200 limit | no marker (own-antenna-strict on the release GDS) |
| DRC, LVS | clean | clean |
| power | none given | 108.35 mW, workload, typical corner |
| static IR drop | 2% per rail | VDD 1.21 mV (0.101%), VSS 1.49 mV (0.124%) |

Open:

- Nothing of sign-off. The checks that were not run, and why, are listed in
  [doc/release.rst](doc/release.rst) (Not checked), among them dynamic IR
  drop, DRC with the neighbours abutted, scan test coverage and a memory
  test of the SRAMs.
- Size: the block has 64,128 logic cells (release 1.1: 64,058) against the
  requirement's about 32,000, because the interpolator forms 20 interpolants
  a cycle with two multiply stages each and every adder bit costs three to
  five cells (specification, Sizes; runs/synth-width.rst).
- The Costas loop pulls in about 1.7 MHz at most with the assumed laser and
  DAC delay, and the laser's coarse control must bring the offset within
  1.2 MHz before the loop is closed (specification, Loop constants and
  defaults; run model-pull-in).

Closed and stated: the Metal5 straps stand only over the SRAMs, with the
reason in the specification's power section; the utilization target is judged at the floorplan; soft_ready's
margin (+0.518 ns after the FIFO read side change of 4390205,
[runs/closure-setup.rst](runs/closure-setup.rst)); the scan tree means
([runs/closure-tree-means.rst](runs/closure-tree-means.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `icecap_crx_pkg.sv` holds the sizes and loop constants |
| tb/ | self-checking top-level testbench and the four-state bench |
| model/ | bit-exact Python reference model, closed-loop plant, case generator |
| tests/cases/ | bench cases, generated by `model/make_cases.py`, and written bad inputs of the own checks |
| constraints/ | SDC for the func and scan modes |
| flow/ | ORFS synthesis settings, the project's Tcl stages and the make files of the back end, own checks and hand-off |
| signoff/ | sign-off configuration, locked limits, pending items |
| scripts/ | the project's own checks, the CI test command, the hand-off scripts, the layout pictures and analysis scripts |
| doc/ | specification, interface, integration notes, model, verification plan, design review |
| runs/ | run table, run records, layout pictures |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). `build/` is a scratch
folder that is never committed. HOME must be set, though it may be an empty
folder: magic, which sign-off's LVS runs, stops with signal 11 when HOME is
unset (runs/eco-1.1.rst, Release run).

The test command, which CI runs through `.ci/run`, is

    make ci

It makes release 1.1's RTL copy and runs its sign-off function checks
(lock, design, bench, coverage, mutants), release 1.0's lock, design and
bench, the four-state check on release 1.1's RTL and its deliberate
failure, the FIFO read side's equivalence check and its deliberate failure,
the hand-off's post-layout SDC writer on both modes and its deliberate
failure, the flow from synthesis through placement with the floorplan and scan
check, and the early sign-off on the placed database. From a clean clone
with an empty HOME it passed (12 passed, 0 failed) in 21 min 19 s at commit
f7e9909, alone on the machine, and in 22 min 33 s at 3f9a124 and 23 min
51 s at 8b9b7bb, each beside a run of the release build; at 238ba4f, with 9 steps and alone on the machine, it took 15 min
28 s. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/icecap_crx.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make four-state` | the Icarus four-state check |
| `make fifo-equiv` | the FIFO read side against its form before the soft_ready change (Yosys), and the same on a bad copy, which must fail |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-synth`, `flow-floorplan`, `flow-pdn`, `flow-place` | flow stages, each restarting when its inputs' content changes |
| `make ci-place` | the flow through placement with its checks |
| `make flow-cts`, `flow-route`, `flow-eco`, `flow-final`, `flow-views` | clock trees, routing, ECO, GDS and views |
| `make eco-rtl` | release 1.1's RTL: `rtl/` copied to `build/eco/src/rtl/` with `eco/soft_sign.patch` applied, and its design description |
| `make eco-synth`, `eco-cone`, `eco-patch`, `eco-final`, `eco-views` | release 1.1's stages on release 1.0's final database: synthesis of the patched RTL, the decision registers' cones, the patch of the routed database (with its extraction, sizing round and antenna diodes), GDS and views (`flow/patch.mk`) |
| `make signoff` | releases 1.1 and 1.2, which share one layout: release 1.0's stages, the ECO, the GDS and views, the supply feed points, then the whole sign-off run of `signoff/icecap_crx_1_1.toml` and the own layout checks on the ECO's database with their bad inputs |
| `make signoff-1.0` | release 1.0 as released: every stage to the GDS and views, then `signoff/icecap_crx.toml` and the own layout checks |
| `make bench-1.0` | release 1.0's bench |
| `make own-checks`, `own-checks-bad` | scan shift simulation, hold-cell share, clock skew, insertion and scan tree means, utilization; each on a bad input that must fail |
| `make own-antenna-strict`, `own-antenna-strict-bad` | the stricter copy of the kit's antenna deck on the final GDS (about half an hour, so outside `make signoff`), and its reading of a written report over the allowance |
| `make own-outside-distances` | the distance from each die edge to the nearest pin, signal wire, supply shape by layer, row, cell and SRAM of the final database, a report without limits |
| `make handoff`, `handoff-chains-bad`, `handoff-sdc-bad` | release 1.2's hand-off set in `build/handoff/` (below); the chain tracing on a database with one scan input open; the post-layout SDC writer on an SDC without the flow's condition and the SDC clock check on the scan constraints copied as they stand, each of which must fail. `handoff-1.1` writes release 1.1's set (the same database, the constraints copied as they stand), and `handoff-1.0` and `handoff-chains-bad-1.0` do the same for release 1.0 |
| `make handoff-liberty-revision` | the hand-off set timed in OpenSTA sessions that read only its netlist, SPEF and SDC, with the flow platform's standard-cell Liberty and with the kit's libs.ref copy, both modes, slow and fast: a report without limits in `build/handoff/logs/liberty_revision.txt` |
| `make power-sources` | rewrite the `[power]` section of the sign-off configuration from the power grid |

### Hand-off set

`make handoff` builds every item from the final database into
`build/handoff/`, after `make signoff` or on its own, and lists each with its
size in `MANIFEST.txt`. Nothing of it is committed.

| item | file |
|---|---|
| GDS, streamed with KLayout, the SRAMs as the kit's cells | `icecap_crx.gds` |
| LEF abstract: outline, pins on their edges and layers, TopMetal1 supply pins, obstructions | `icecap_crx.lef`, with what it holds in `icecap_crx_lef.txt` |
| Liberty at the slow, typical and fast corners, func mode | `icecap_crx_{slow,typ,fast}.lib`, port arcs in `icecap_crx_lib_ports.txt` |
| scan netlist and chain file (ports, lengths, flops in shift order, lockup latches) | `icecap_crx.v`, `icecap_crx_scan_chains.txt` |
| SDC of both modes, headed by the commit, as post-layout constraints that propagate every clock (`scripts/handoff/post_layout_sdc.py`), with the check that a session reading only the hand-off set times the trees' arrivals (`scripts/handoff/sdc_clock_check.sh`, logs in `logs/`) | `icecap_crx_func.sdc`, `icecap_crx_scan.sdc` |
| SPEF at nominal, maximum and minimum RC | `icecap_crx.spef`, `icecap_crx_max.spef`, `icecap_crx_min.spef` |
| pin order of each edge, from the database | `pins/{south,north,east}.txt` |
| hold cells' share and worst hold slack per mode and corner | `icecap_crx_hold_share.log`, `icecap_crx_hold.txt` |

The pictures are made by `scripts/layout_picture.py` (cells by unit) and
`scripts/clock_picture.py` (clock trees), each from a final database.
