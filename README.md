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

The picture is the final database of run `signoff-closure` (commit 04ef67c),
drawn by `scripts/layout_picture.py`: standard cells coloured by unit, the
six bank SRAMs under the north edge, the FIFO SRAM in the south-east, and
the pins by group on the south, north and east edges. Logic cells without a
hierarchical name take the unit of their nearest named neighbours. The clock
trees are in [runs/clock_trees.png](runs/clock_trees.png).

## Status

The design is **not signed off** and release 1.0 has not been made. Run
`signoff-closure` is one uninterrupted `make signoff` in a fresh clone at
commit 04ef67c ([runs/backend-closure.rst](runs/backend-closure.rst)). Its
verdict is **SIGNOFF FAIL** with 28 checks passing, among them slack (every
mode and corner met), clocks, drc, lvs, routing, antenna, rtl, gatesim,
equiv, power, ir and goals. Two checks fail, and each miss stands in
[signoff/pending](signoff/pending): one SRAM output pin at 64.47 fF against
64 (electrical), and the record check, whose stored wire length and
excepted endpoints the new scan chains moved. Of the own checks, the scan
tree means miss at the slow corner (0.128 ns against 0.1). soft_ready keeps
+0.104 ns of setup margin, under the 0.2 ns we want before leaving the
FIFO read side as it is, so an RTL change is due. Later commits change the
hand-off scripts, records and documents, not the flow stages.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 3,996 symbols per 1,000 clk_smp cycles | 4,000 | bench `workload`, signoff-closure |
| ADC pins to tuning pins | at most 8 clk_smp cycles | 8 | bench `latency`, signoff-closure |
| bench against model | bit-exact | RTL and both netlists (gatesim, 24 of 24) | signoff-closure, 04ef67c |
| size | planned 64,000 cells at width 6 | 64,244 logic cells (sign-off passes up to 96,000) | signoff-closure, 04ef67c |
| outline | 1.6:1, 54% starting utilization, die area 2,524,000 to 2,575,000 um2 | die 2,019.36 x 1,262.52 um (2,549,482 um2); starting 54.0%, placed 56.1%, final 60.2% | signoff-closure; own utilization check |
| setup | met in both modes | func +0.073 ns (slow), +1.672 (typ), +2.536 (fast); scan +11.552 ns (slow) | signoff-closure, 04ef67c |
| hold | met in both modes | +0.193 (slow), +0.108 (typ), +0.051 ns (fast), both modes | signoff-closure, 04ef67c |
| electrical | Liberty limits | one SRAM output, u_bank2_i A_DOUT[13], 64.47 fF against 64 | signoff-closure, 04ef67c |
| clock slew | at most 150 ps at the typical corner | 90.7 ps | signoff-closure, 04ef67c |
| hold cells | under 8% of standard-cell area | func 1.24%, scan 1.99%, every corner | own hold-share check, signoff-closure |
| scan tree means | within 0.1 ns at every corner | 0.128 ns slow, 0.068 typ, 0.050 fast | own clock check, signoff-closure |
| scan chains | shift through all eight | 8 of 8, 777 and 778 flops, 4 lockup latches | own scan shift check, signoff-closure |
| routing | no overflow, no violation | 0 overflow, 0 router markers, antenna clean | signoff-closure, 04ef67c |
| strict antenna deck | at most 220 on a 200 limit | 4 nets, worst 209.76 | own-antenna-strict on signoff-closure's GDS |
| DRC, LVS | clean | clean | signoff-closure, 04ef67c |
| power | none given | 107.9 mW, workload, typical corner | signoff-closure, 04ef67c |
| static IR drop | 2% per rail | 0.137% (1.64 mV) | signoff-closure, 04ef67c |

Open:

- The SRAM output load miss and the record check (signoff/pending).
- Scan tree means at the slow corner (runs/closure-tree-means.rst).
- soft_ready's setup margin of +0.104 ns calls for an output register on
  the FIFO read side (runs/closure-setup.rst); not made.
- `signoff run --release` has not run. `make handoff` builds the whole set
  from a final database; at 04ef67c two of its scripts stopped, fixed since.
- The integration notes and the specification's IR figures still name run
  `signoff-make`.
- The Costas loop pulls in about 1.7 MHz at most with the assumed laser and
  DAC delay (specification, Loop constants and defaults).

Closed and stated: the Metal5 straps stand only over the SRAMs, with the
reason in the specification's power section; the planned size is 64,000
cells; the utilization target is judged at the floorplan.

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
folder that is never committed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off function checks (lock, design, bench, coverage,
mutants), the four-state check and its deliberate failure, the flow from
synthesis through placement with the floorplan and scan check, and the early
sign-off on the placed database. From a clean clone with an empty HOME it
passed (5 passed, 0 failed) in 22 min 5 s at commit 04ef67c, beside the
back-end run of that commit. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/icecap_crx.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make four-state` | the Icarus four-state check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-synth`, `flow-floorplan`, `flow-pdn`, `flow-place` | flow stages, each restarting when its inputs' content changes |
| `make ci-place` | the flow through placement with its checks |
| `make flow-cts`, `flow-route`, `flow-eco`, `flow-final`, `flow-views` | clock trees, routing, ECO, GDS and views |
| `make signoff` | every stage to the GDS and views, the supply feed points, then the whole sign-off run and the own layout checks with their bad inputs |
| `make own-checks`, `own-checks-bad` | scan shift simulation, hold-cell share, clock skew, insertion and scan tree means, utilization; each on a bad input that must fail |
| `make own-antenna-strict`, `own-antenna-strict-bad` | the stricter copy of the kit's antenna deck on the final GDS (about half an hour, so outside `make signoff`), and its reading of a written report over the allowance |
| `make handoff`, `handoff-chains-bad` | the hand-off set in `build/handoff/` (below), and the chain tracing on a database with one scan input open |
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
| SDC of both modes, headed by the commit | `icecap_crx_func.sdc`, `icecap_crx_scan.sdc` |
| SPEF at nominal, maximum and minimum RC | `icecap_crx.spef`, `icecap_crx_max.spef`, `icecap_crx_min.spef` |
| pin order of each edge, from the database | `pins/{south,north,east}.txt` |
| hold cells' share and worst hold slack per mode and corner | `icecap_crx_hold_share.log`, `icecap_crx_hold.txt` |

The pictures are made by `scripts/layout_picture.py` (cells by unit) and
`scripts/clock_picture.py` (clock trees), each from a final database.
