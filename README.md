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

The picture is the final database of run `signoff-make` (commit 6c79be1):
standard cells and fill light blue, the seven SRAMs dark, signal wires at the
SRAM pins green. The six bank SRAMs stand in three columns along the north
edge, and the FIFO SRAM sits in the south-east, 30 um off the east edge, above
the FEC pins. Only the wires near the SRAM edges show at this scale.

## Status

The design is **not signed off**. Run `signoff-make` is one uninterrupted
`make signoff` in a fresh clone at commit 6c79be1: synthesis to GDS and
views, the full sign-off run in both modes at every corner, and the own
layout checks, in 217 minutes
([runs/backend-make.rst](runs/backend-make.rst)). Its verdict is
**SIGNOFF OPEN**: 27 checks pass, among them drc, lvs, routing, antenna,
rtl, gatesim, equiv, crossings, power and ir, and every miss of the three
open checks (slack, clocks, electrical) stands in
[signoff/pending](signoff/pending) with its figure and cause. The own
utilization check fails (placed 56.1%). The RTL is frozen at commit 390cb7c,
with one later change for a report's reason (944efa1, doc/verification.rst),
and CI runs the coverage check. Figures below name their run and commit;
[runs/table.rst](runs/table.rst) lists every run.
[runs/signoff.csv](runs/signoff.csv) holds the main figures of the earlier
run `signoff-clean`, written by `signoff run signoff/icecap_crx.toml --record`;
sign-off's record check on `signoff-make` passed against it.

Since 6c79be1 the flow repairs timing at global route, sizes the scan-mode
input chains on the extraction with a hold margin of their own, and buffers
clock pins with slow edges (commits 13b7fd6 to f79db45). These changes went
through routing, the ECO and sign-off's timing group only in run
`trial-grt-repair`, which started from `signoff-clean`'s clock-stage
database, its scan round run again at f79db45
([runs/trial-grt-repair.rst](runs/trial-grt-repair.rst)): func setup
+0.096 ns at the slow corner, hold +0.053 ns at worst in both modes,
clock-pin slew 85.9 ps, electrical met; every timing item passed but the four
pending rows, which had nothing left under them. drc, lvs, the function
groups and the own checks did not run on the trial. A `make signoff` at
today's commit has not run; if it matches the trial, sign-off will fail the
four pending rows as stale until they are removed.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 3,996 symbols per 1,000 clk_smp cycles | 4,000 | bench `workload`, signoff-make |
| ADC pins to tuning pins | at most 8 clk_smp cycles | 8, worst of 40 trials | bench `latency`, signoff-make |
| bench against model | bit-exact | 12 of 12 runs, RTL and both netlists (gatesim) | signoff-make, 6c79be1 |
| mutants | 85% overall, 70% in control | 28 of 30 (2 proved equivalent), 16 of 20 (1 proved equivalent) | signoff-make, 6c79be1 |
| coverage | 90% of lines and branches | 98.3% lines, 98.2% branches | signoff-make, 6c79be1 |
| equivalence | final netlist equal to the RTL | 84 of 84 outputs, 6,221 registers and 1,232 SRAM inputs proved | signoff-make, 6c79be1 |
| size | 32,000 cells planned; 64,000 in the limits file, which sign-off reads as the plan and passes up to 96,000 | 64,244 cells, buffers and ties aside, 244 over 64,000 | signoff-make, 6c79be1 |
| outline | 1.6:1, 54% at start | die 2,019.4 x 1,262.5 um, core 2,011.7 x 1,255.0 um, 54.0% at synthesis, 56.1% placed (own check: 0.1 point over 54% with 2 points of room), 60.1% final; 54% at 1.6:1 from the placed area would give a core of 2,048 x 1,280 um | signoff-make; own utilization check |
| setup, slow corner | met in both modes | func -0.237 ns (TNS -3.42, 22 endpoints); typ +1.463, fast +2.407; scan +10.822 ns. Trial at the current flow: func +0.096 ns, scan +11.578 ns | signoff-make, 6c79be1; trial-grt-repair, f79db45 |
| hold, every corner | met in both modes | func +0.053 ns (fast), +0.121 (typ), +0.225 (slow); scan -0.229 (slow), -0.235 (typ), -0.209 ns (fast), scan_in pins to the first flop of their chains, 5 to 7 endpoints. Trial at f79db45: scan +0.225 (slow), +0.117 (typ), +0.053 ns (fast) | signoff-make, 6c79be1; trial-grt-repair, f79db45 |
| electrical | Liberty limits, port buffers | every port buffered; one flop output at 315.3 fF against 300 (slow). Trial: met | signoff-make, 6c79be1; trial-grt-repair, f79db45 |
| clock slew | at most 150 ps at the typical corner | 150.12 ps on one clock pin, both modes. Trial: 85.9 ps | signoff-make, 6c79be1; trial-grt-repair, f79db45 |
| hold cells | under 8% of standard-cell area | 1.21% func, 2.09% scan (with input chains) | own hold-share check, signoff-make |
| skew, no derates | 0.5 ns clk_smp, 0.6 ns others | clk_smp 0.329, clk_fec 0.045, pclk 0.030, scan_clk 0.329 over all three trees (slow; typ 0.214, fast 0.167) | own clock check, signoff-make |
| insertion delay | at most 2.7 ns | clk_smp 2.070, scan_clk 2.369 (slow) | own clock check, signoff-make |
| scan chains | shift through all eight | 8 of 8 (777 to 778 flops) | own scan shift check, signoff-make |
| routing | no overflow, no violation | 0 overflow at global route, 0 router violations, 0 opens, 0 shorts, 0 antenna nets | signoff-make, 6c79be1 |
| DRC, LVS | clean | DRC clean (862 KLayout rules, no marker), LVS clean (181,898 instances), the SRAMs as the kit's black boxes; density not checked | signoff-make, 6c79be1 |
| power | none given | 108.0 mW, workload, typical corner | signoff-make, 6c79be1 |
| static IR drop | 2% per rail | VDD 0.138% (1.66 mV), VSS 0.112% (1.34 mV) | signoff-make, 6c79be1 |

Closed: one uninterrupted `make signoff` from a clean checkout
(`signoff-make`), the specification and interface, the design review (22 cases), the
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

- Func setup at the slow corner, -0.237 ns on 22 endpoints (TNS -3.42 ns) in
  `signoff-make`: soft_ready's paths, behind an input chain of eleven delay
  cells for scan-mode hold and a string of rebuffer cells, and the
  derotator's multiplier (-0.146 ns). Nets between the bank channel and the
  core go round the SRAM rows, up to four times their estimated length, and
  the stages before routing repaired on estimates that leave that out (the
  routed database read +0.002 ns on placement estimates and -2.192 ns
  extracted). The flow now repairs at global route: +0.096 ns in the trial,
  not yet in a full `make signoff`.
- Scan-mode hold from the scan_in pins to the first flop of their chains:
  -0.235 ns at worst in `signoff-make`; in the trial, with the chain builder
  measuring on the extraction and each delay cell at its own corner,
  -0.080 ns (fast), since the round timed the scan pad on a changed scan
  clock net 0.138 ns faster than its extraction; with the chains aiming at
  0.2 ns (f79db45), +0.053 ns in the scan round run again.
- One flop output over its load limit (u_derotator.read_i_q[26], 315 fF
  against 300) and one clock pin at 150.12 ps against 150 at the typical
  corner in `signoff-make`; both met in the trial.
- The placed utilization is 56.1%, 0.1 point over the own check's 54% with
  2 points of room, since the port buffers came in (own utilization check).
- The changed clock-stage chain builder (5eca7b6, 28100e6) ran through the
  clock stage from `signoff-clean`'s placed database (498 chain cells against
  424), but that database was not routed; the trial reused the old clock
  stage.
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

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `icecap_crx_pkg.sv` holds the sizes and loop constants |
| tb/ | self-checking top-level testbench and the four-state bench |
| model/ | bit-exact Python reference model, closed-loop plant, case generator |
| tests/cases/ | bench cases, generated by `model/make_cases.py` |
| constraints/ | SDC for the func and scan modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| scripts/ | the project's own checks, the CI test command, the layout picture and the comparison of placement estimates with extraction |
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
14 min 43 s at commit 0d3bad1, in 19 min 15 s at 5320e44 with the
sign-off run of `signoff-make` beside it, and in 17 min 8 s at 4ce8d53. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/icecap_crx.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make four-state` | the Icarus four-state check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-synth`, `flow-floorplan`, `flow-pdn`, `flow-place` | flow stages, each restarting when its inputs' content changes |
| `make ci-place` | the flow through placement with its checks |
| `make flow-cts`, `flow-route`, `flow-eco`, `flow-final`, `flow-views` | clock trees, routing, ECO, GDS and hand-off views |
| `make signoff` | every stage to the GDS and views, the supply feed points, then the whole sign-off run and the own layout checks (run `signoff-make`, 217 minutes, runs/backend-make.rst) |
| `make own-checks`, `own-checks-bad` | the scan shift simulation, hold-cell share, clock skew and insertion, and utilization checks, and each on a bad input that must fail |
| `make power-sources` | rewrite the `[power]` section of the sign-off configuration from the power grid |
