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

The picture is the final database of run `signoff-w6-eco3` (commit 034bfdf):
standard cells and fill light blue, the seven SRAMs dark, signal wires at the
SRAM pins green. The six bank SRAMs stand in three columns along the north
edge, and the FIFO SRAM sits in the south-east, 30 um off the east edge, above
the FEC pins. Only the wires near the SRAM edges show at this scale.

## Status

The design is **not signed off**. The flow runs from the RTL to a routed,
DRC-clean GDS with the hand-off views, and the full sign-off run on it
(`signoff-w6-eco3`, commit 034bfdf, `make signoff` stages run in
`build/flow`) passes every check but two: slack and electrical. Their misses
stand in [signoff/pending](signoff/pending) with figures and causes. The RTL
is frozen at commit 390cb7c, and CI runs the coverage check. Figures below
name their run and commit; [runs/table.rst](runs/table.rst) lists every run.
[runs/signoff.csv](runs/signoff.csv) holds the main figures of that run, written
by `signoff run signoff/icecap_crx.toml --record` for sign-off's record check.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 3,996 symbols per 1,000 clk_smp cycles | 4,000 | bench `workload`, 034bfdf |
| ADC pins to tuning pins | at most 8 clk_smp cycles | 8, worst of 40 trials | bench `latency`, 034bfdf |
| bench against model | bit-exact | 12 of 12 runs, RTL and both netlists (gatesim) | signoff-w6-eco3, 034bfdf |
| mutants | 85% overall, 70% in control | 28 of 30 (2 proved equivalent), 16 of 20 (1 proved equivalent) | signoff-w6-eco3, 034bfdf |
| coverage | 90% of lines and branches | 98.3% lines, 98.2% branches | sign-off coverage, RTL 390cb7c |
| equivalence | final netlist equal to the RTL | 84 of 84 outputs, all registers and SRAM inputs proved | signoff-w6-eco3, 034bfdf |
| size | 32,000 cells planned; 64,000 in the limits file, which sign-off reads as the plan and passes up to 96,000 | 64,125 cells, buffers and ties aside, 125 over 64,000 | signoff-w6-eco3, 034bfdf |
| outline | 1.6:1, 54% at start | die 2,018.4 x 1,262.5 um, core 2,010.7 x 1,255.0 um, 54.0% at synthesis, 55.9% placed, 59.8% final | place-w6b, f28524b; own utilization check |
| setup, slow corner | met in both modes | func -0.406 ns (TNS -12.56, 99 endpoints); scan +11.52 ns | signoff-w6-eco3, 034bfdf |
| hold, every corner | met in both modes | func +0.038 ns (fast); scan -0.060 ns (fast, soft_ready, 2 endpoints) | signoff-w6-eco3, 034bfdf |
| electrical | Liberty limits, port buffers | FIFO SRAM data pins up to 1.42 ns slew, bank SRAM outputs up to 70.8 fF, 79 ports without buffer | signoff-w6-eco3, 034bfdf |
| hold cells | under 8% of standard-cell area | 1.19% func, 1.91% scan (with input chains) | own hold-share check, 034bfdf |
| skew, no derates | 0.5 ns clk_smp, 0.6 ns others | clk_smp 0.373, clk_fec 0.036, pclk 0.031, scan_clk 0.373 over all three trees (slow) | own clock check, 034bfdf |
| insertion delay | at most 2.7 ns | clk_smp 2.132, scan_clk 2.259 (slow) | own clock check, 034bfdf |
| scan chains | shift through all eight | 8 of 8 (777 to 778 flops, 5 lockup latches) | own scan shift check, 034bfdf |
| routing | no overflow, no violation | 0 overflow at global route, 0 router markers, 0 antenna nets | route-w6, signoff-w6-eco3 |
| DRC, LVS | clean | DRC clean (862 KLayout rules, no marker), LVS clean, the SRAMs as the kit's black boxes; density not checked | signoff-w6-eco3, 034bfdf |
| power | none given | 108.4 mW, workload, typical corner | signoff-w6-eco3, 034bfdf |
| static IR drop | 2% per rail | VDD 0.139% (1.67 mV), VSS 0.133% (1.59 mV) | signoff-w6-eco3, 034bfdf |

Closed: the specification and interface, the design review (22 cases), the
bit-exact model with its closed-loop plant, the whole RTL at size, the
testbench with both figures, the four-state check, coverage in CI, RTL freeze,
the constraints of both modes, the flow from synthesis to GDS and views, the
project's own layout checks, and CI. The nets that global routing led across
the FIFO SRAM (``flow-fifo-crossing``) go round it since the SRAM stands 30 um
off the east edge (0 overflow in ``route-w6``).

Open:

- Func setup at the slow corner, -0.406 ns on 99 endpoints in the derotator
  and interpolator. The last ECO round saw its own extraction (nominal RC),
  while sign-off reads maximum RC, and left weak fanout buffers on these
  paths. Another func round against sign-off's RC is the next step
  ([runs/backend-w6-paths.rst](runs/backend-w6-paths.rst)).
- Scan-mode hold on soft_ready, -0.060 ns at the fast corner. soft_ready
  reaches 128 register enables in the FIFO's read side, so its functional
  setup slack cannot hold the full delay chain that scan mode needs. Writing
  the prefetch buffer on every SRAM word, which the bench passes bit-exactly,
  would take 96 enables off soft_ready. It is an RTL change after freeze
  with this report as its reason, and it has not been taken through the
  back end.
- Electrical: slow edges at the FIFO SRAM's data pins, loads on bank SRAM
  outputs, and no port buffers on 79 ports (signoff/pending).
- The scan-mode tree means were measured only at the slow corner (2.580,
  2.598 and 2.623 ns before the last round), against the 0.1 ns budget at
  every corner. Sign-off's clocks check and the own skew check pass.
- The antenna check of the strict deck in the closing notes (an SRAM's
  inputs have no antenna values in its abstract) has not been run.
- The logic is twice the planned 32,000 cells at the smallest allowed symbol
  width (run record ``synth-width``), and 125 cells over the 64,000 of the
  limits file, whose comment calls that figure the ceiling. Sign-off's size
  check passes it, since it allows up to 96,000.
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
placed database. From a clean clone it took 19 min 52 s at commit b9657c2. Other
targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/icecap_crx.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make four-state` | the Icarus four-state check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-synth`, `flow-floorplan`, `flow-pdn`, `flow-place` | flow stages, each restarting when its inputs' content changes |
| `make ci-place` | the flow through placement with its checks |
| `make flow-cts`, `flow-route`, `flow-eco`, `flow-final`, `flow-views` | clock trees, routing, ECO, GDS and hand-off views |
| `make signoff` | every stage to the GDS and views, the supply feed points, then the whole sign-off run and the own layout checks |
| `make own-checks`, `own-checks-bad` | the scan shift simulation, hold-cell share, clock skew and insertion, and utilization checks, and each on a bad input that must fail |
| `make power-sources` | rewrite the `[power]` section of the sign-off configuration from the power grid |
