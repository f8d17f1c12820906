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

![Final layout](runs/routed.png)

The picture is the final database of run `signoff-clean` (commit a2df5cc):
standard cells and fill light blue, the seven SRAMs dark, signal wires at the
SRAM pins green. The six bank SRAMs stand in three columns along the north
edge, and the FIFO SRAM sits in the south-east, 30 um off the east edge, above
the FEC pins. Only the wires near the SRAM edges show at this scale.

## Status

The design is **not signed off**. Run `signoff-clean` built the block from a
fresh clone with an empty build folder, from synthesis to GDS, views and the
full sign-off run, but not in one uninterrupted `make signoff`: the ECO stage
stopped four times on tool errors (EST-0104 in repair_design, then in the
last round signal 11 and twice RSZ-0074), the ECO script was changed each
time, and the stage went on from its last good database ([runs/backend-clean.rst](runs/backend-clean.rst)
says exactly how). Its sign-off run (commit a2df5cc) passes 26 checks, among them drc, lvs, routing, antenna, rtl, gatesim, crossings, power and ir, and fails three: slack, clocks and electrical (SIGNOFF FAIL). Its misses stand
in [signoff/pending](signoff/pending) with figures and causes. The RTL is
frozen at commit 390cb7c, with one later change for a report's reason
(944efa1, doc/verification.rst), and CI runs the coverage check. Figures
below name their run and commit; [runs/table.rst](runs/table.rst) lists every
run. [runs/signoff.csv](runs/signoff.csv) holds the main figures of
`signoff-clean`, written by `signoff run signoff/icecap_crx.toml --record`.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 3,996 symbols per 1,000 clk_smp cycles | 4,000 | bench `workload`, signoff-clean |
| ADC pins to tuning pins | at most 8 clk_smp cycles | 8, worst of 40 trials | bench `latency`, signoff-clean |
| bench against model | bit-exact | 12 of 12 runs, RTL and both netlists (gatesim) | signoff-clean, a2df5cc |
| mutants | 85% overall, 70% in control | 28 of 30 (2 proved equivalent), 16 of 20 (1 proved equivalent) | signoff-clean, a2df5cc |
| coverage | 90% of lines and branches | 98.3% lines, 98.2% branches | signoff-clean, a2df5cc |
| equivalence | final netlist equal to the RTL | 84 of 84 outputs, 6,221 registers and 1,232 SRAM inputs proved | signoff-clean, a2df5cc |
| size | 32,000 cells planned; 64,000 in the limits file, which sign-off reads as the plan and passes up to 96,000 | 64,244 cells, buffers and ties aside, 244 over 64,000 | signoff-clean, a2df5cc |
| outline | 1.6:1, 54% at start | die 2,019.4 x 1,262.5 um, core 2,011.7 x 1,255.0 um, 54.0% at synthesis, 56.1% placed (own check: 0.1 point over 54% with 2 points of room), 60.1% final; 54% at 1.6:1 from the placed area would give a core of 2,048 x 1,280 um | signoff-clean; own utilization check |
| setup, slow corner | met in both modes | func -0.189 ns (TNS -1.77, 23 endpoints); typ +1.517, fast +2.442; scan +10.676 ns | signoff-clean, a2df5cc |
| hold, every corner | met in both modes | func +0.053 ns (fast), +0.121 (typ), +0.225 (slow); scan -0.226 (slow), -0.234 (typ), -0.208 ns (fast), scan_in pins to the first flop of their chains, 5 to 7 endpoints | signoff-clean, a2df5cc |
| electrical | Liberty limits, port buffers | every port buffered; one flop output at 315.3 fF against 300 (slow) | signoff-clean, a2df5cc |
| clock slew | at most 150 ps at the typical corner | 150.13 ps on one clock pin, both modes | signoff-clean, a2df5cc |
| hold cells | under 8% of standard-cell area | 1.21% func, 2.09% scan (with input chains) | own hold-share check, signoff-clean |
| skew, no derates | 0.5 ns clk_smp, 0.6 ns others | clk_smp 0.328, clk_fec 0.045, pclk 0.029, scan_clk 0.328 over all three trees (slow) | own clock check, signoff-clean |
| insertion delay | at most 2.7 ns | clk_smp 2.069, scan_clk 2.367 (slow) | own clock check, signoff-clean |
| scan chains | shift through all eight | 8 of 8 (777 to 778 flops) | own scan shift check, signoff-clean |
| routing | no overflow, no violation | 0 overflow at global route, 0 router violations, 0 opens, 0 shorts, 0 antenna nets | signoff-clean, a2df5cc |
| DRC, LVS | clean | DRC clean (862 KLayout rules, no marker), LVS clean (181,901 instances), the SRAMs as the kit's black boxes; density not checked | signoff-clean, a2df5cc |
| power | none given | 108.0 mW, workload, typical corner | signoff-clean, a2df5cc |
| static IR drop | 2% per rail | VDD 0.138% (1.66 mV), VSS 0.112% (1.34 mV) | signoff-clean, a2df5cc |

Closed: the specification and interface, the design review (22 cases), the
bit-exact model with its closed-loop plant, the whole RTL at size, the
testbench with both figures, the four-state check, coverage in CI, RTL freeze,
the constraints of both modes, the flow from synthesis to GDS and views, the
project's own layout checks, and CI. The nets that global routing led across
the FIFO SRAM (``flow-fifo-crossing``) go round it since the SRAM stands 30 um
off the east edge. Every signal port has a buffer of its own since placement
(234 of them), and sign-off's port-buffer item passes. The FIFO SRAM's data
pins and the bank SRAMs' outputs are within their slew and load limits, and
the scan-mode hold miss on soft_ready is gone (RTL change 944efa1 and a
larger input reserve in the ECO's func rounds). The ECO's extraction now
gives sign-off's own parasitics (the kit's cut resistances, maximum and
minimum RC at the slow and fast corners).

Open:

- Func setup at the slow corner, -0.189 ns on 23 endpoints (TNS -1.77 ns)
  in the derotator's multiplier, where cells drive long wires (the launching
  flop's Q on 162 fF, a nor2b_2 on 102 fF). The stages before routing repair on
  placement estimates, which left out most of the wire there: the routed
  database missed by 2.192 ns on its own extraction. The ECO's first round
  repaired that to -0.377 ns; the last round could only resize, because
  repair_timing's rebuffering stopped the tool twice (signal 11, RSZ-0074).
  Estimates closer to the extraction before routing are the next step
  ([runs/backend-clean.rst](runs/backend-clean.rst)).
- Scan-mode hold from the scan_in pins to the first flop of their chains,
  -0.234 ns at worst (typical corner), seven pins at the fast corner. Each scan_in now has a port buffer
  that drives the wire to a distant first flop, and the scan round sized the
  input chains on placement estimates.
- One flop output over its load limit (u_derotator.read_i_q[26], 315 fF
  against 300) after the last round's electrical repair stopped with
  RSZ-0074, and one clock pin at 150.13 ps of slew against 150 at the
  typical corner (signoff/pending).
- The placed utilization is 56.1%, 0.1 point over the own check's 54% with
  2 points of room, since the port buffers came in (own utilization check).
- The build of `signoff-clean` was not one uninterrupted `make signoff`: the
  ECO stage stopped on tool errors and was continued from its last good
  database after each fix (runs/backend-clean.rst). A clean `make signoff`
  at today's commit would differ in one buffer removed by the first round.
- The scan-mode tree means were measured only at the slow corner (2.706,
  2.748 and 2.764 ns before the scan round), against the 0.1 ns budget at
  every corner. Sign-off's clocks check and the own skew check read all
  three corners.
- The antenna check of the strict deck in the closing notes (an SRAM's
  inputs have no antenna values in its abstract) has not been run.
- The logic is twice the planned 32,000 cells at the smallest allowed symbol
  width (run record ``synth-width``), and over the 64,000 of the limits file,
  whose comment calls that figure the ceiling. Sign-off's size check passes
  it, since it allows up to 96,000.
- The Metal5 straps of the plan stand only over the SRAMs, because the grid
  generator refuses core straps parallel to the rails (``flow-pdn-metal5``).
- The Costas loop pulls in about 1.7 MHz at most with the assumed laser and
  DAC delay, so the laser's coarse control must bring the offset closer
  first (specification, Loop constants and defaults).

## Layout of the repository
## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `icecap_crx_pkg.sv` holds the sizes and loop constants |
| tb/ | self-checking top-level testbench and the four-state bench |
| model/ | bit-exact Python reference model, closed-loop plant, case generator |
| tests/cases/ | bench cases, generated by `model/make_cases.py` |
| constraints/ | SDC for the func and scan modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| scripts/ | the project's own checks, the CI test command and the layout picture |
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
mutants), the
four-state check and its deliberate failure, the flow from synthesis through
placement with the floorplan and scan check, and the early sign-off on the
placed database. From a clean clone with an empty HOME it passed in
14 min 43 s at commit 0d3bad1 (26 min 27 s at 1eb978c with a back-end run
beside it). Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/icecap_crx.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make four-state` | the Icarus four-state check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-synth`, `flow-floorplan`, `flow-pdn`, `flow-place` | flow stages, each restarting when its inputs' content changes |
| `make ci-place` | the flow through placement with its checks |
| `make flow-cts`, `flow-route`, `flow-eco`, `flow-final`, `flow-views` | clock trees, routing, ECO, GDS and hand-off views |
| `make signoff` | every stage to the GDS and views, the supply feed points, then the whole sign-off run and the own layout checks (run `signoff-clean` went through these steps in several parts, runs/backend-clean.rst) |
| `make own-checks`, `own-checks-bad` | the scan shift simulation, hold-cell share, clock skew and insertion, and utilization checks, and each on a bad input that must fail |
| `make power-sources` | rewrite the `[power]` section of the sign-off configuration from the power grid |
