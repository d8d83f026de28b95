# Mahonia-BD

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, implemented in IHP SG13G2 at 138.24 MHz. It sums the repetitions of
two search spaces into eight 512x64 accumulation banks, and at every
repetition boundary decodes the candidates that end there on four hardened
decode lanes (`bd_lane`), each with a tail-biting Viterbi decoder, a 256x64
survivor SRAM and a CRC check against four RNTIs. Matching DCIs leave on an
AXI4-Stream port, and the configuration sits behind APB3.

![bd_top after the repair rounds (run top_pass5): the bank column in the west with its channels, the spine, and the lane quad in the east with the survivor SRAMs along the channel between its rows; power straps hidden](runs/top_pass5.png)

The design is **not signed off**. The lane (`bd_lane`) has been taken to
GDS and passes its sign-off run (`SIGNOFF PASS`, 29 checks, run
`lane_full2`). The top level (`bd_top`) is built by `make top-final`: the
flow to GDS with the lane's views, then three repair rounds on the routed
database (fast, slow, slow), whose database (`eco`) is the one handed off
(run `top_pass5`). Global and detailed routing end without overflow or
violation, and its sign-off run found routing, antennas, clocks, LVS, the
grid and the function and logic checks clean (see below). Slack and
the electrical limits are open: the last repair round left 4 setup
endpoints at -1.08 ns behind one net that it could not buffer, small hold
misses, and 61 slew and 35 capacitance misses on nets routed far longer
than the repair's estimate. Flat timing puts the clock insertion delay at
5.680 ns against 5.1 and the skew within `clk_acc` at 0.875 ns against 0.7.
In the trial before it (run `top_pass4`) the same repair rounds passed
every slack and clock item. Every open item stands in `signoff/pending`.

The RTL is frozen at commit `d98f97b`, which registers each lane's
`lane_idle` in the scheduler, the one change that the top's first pass
(run `top_pass2`) called for. The die is 3574.08 x 2233.98 um (7.98 mm2,
1.600:1), derived in section 7.2 of the specification, with bank channels
of 110.04 um.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that measured it (records in `runs/`) and the commit
whose sources the run used.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, lane | 7.234 ns, slow corner, 5% OCV | setup slack +0.215 ns, hold +0.031 ns (sign-off) | `lane_full2`, 9a6e28d |
| Clock, top, setup | 7.234 ns, slow corner, 5% OCV | -1.08 ns at 4 endpoints through one net of 773 fF (sign-off); +0.268 ns in trial `top_pass4` | `top_pass5`, 2a796e4 |
| Clock, top, hold | 0 ns, every corner | -0.025 ns at one SRAM data pin (func, fast), -0.227 ns from one soft-symbol input (shift, slow) (sign-off); +0.035 ns in trial `top_pass4` | `top_pass5`, 2a796e4 |
| Global route, top | no overflow | 0 overflow, 5.84 m of wire | `top_pass5`, 8357de1 |
| Detailed route, top | no violation | 0 violations at the 6th iteration; sign-off routing and antenna clean | `top_pass5`, 2a796e4 |
| DRC, top | no marker | 0 markers on the hand-off GDS (`eco`) and on the flow's own (`base`) | `top_pass5`, 2a796e4 |
| Throughput, 48 aggregation-24 decodes | 13,824 clk_vit cycles | 11,716 cycles (sign-off goal) | `top_pass3`, d03ef07 |
| Lane utilization | 52% | 52.0% of the rows (flow) | `lane_full2`, 9a6e28d |
| Top utilization | 50% | 29.6% of the rows, 32.5% with repair and tree cells (open) | `top_pass5`, 8357de1 |
| Outline | 1.6:1 | 3574.08 x 2233.98 um, 7.98 mm2 (1.5999:1) | `top_pass5`, 8357de1 |
| Channels between lanes | at most 30 um | 20.16 um | `top_pass5`, 8357de1 |
| Insertion delay | 5.1 ns | 5.680 ns flat, slow corner (open; 5.037 ns in `top_pass3`; lane alone 1.21 ns) | `top_pass5`, 2a796e4 |
| Skew in a domain | 0.7 ns | 0.875 ns in `clk_acc` flat, slow corner (open; 0.581 ns in `top_pass3`) | `top_pass5`, 2a796e4 |
| Skew at crossings | 0.8 ns | 0.766 ns flat, slow corner | `top_pass5`, 2a796e4 |
| Flat timing | no negative slack | setup -1.19 ns (func, slow), hold -0.045 ns (func, fast), -0.394 ns (shift, slow) | `top_pass5`, 2a796e4 |
| Static IR drop | 1.5% per level | top 0.15%, lane 0.13% (sign-off) | `top_pass5`, `lane_full2` |
| Power | none | top 240.9 mW on the top bench workload (sign-off); lane 48.9 mW on its own bench | `top_pass5`, `lane_full2` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `top_pass3`, d03ef07 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `top_pass3`, d03ef07 |

The top's sign-off run on the hand-off database (`top_pass5`) passed lock,
design, size, structure, placement, grid, crossings, equiv, parasitics,
corners, bench, macros, exceptions, constrained, sdc, coverage, power, ir,
rtl, gatesim and mutants. Antenna, clocks, routing and LVS passed every
item and failed only on their pending rows of the third pass, which are now
removed. DRC failed only on its pending row too: the kit's deck found no marker
on the hand-off GDS (50 minutes). Slack and electrical are open with the
figures above, and record because the top has no row in
`runs/signoff.csv` yet.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, design review record |
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` wrappers |
| `model/` | bit-exact reference model and test-vector generators |
| `tb/` | self-checking testbenches of `bd_top` and `bd_lane` |
| `tests/` | generated test cases, model self-test, four-state and scan checks |
| `constraints/` | SDC of both levels for modes `func` and `shift`, and the flow variant |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks for both levels |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Only
`SIGNOFF PASS` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model self-test, own checks and their negative tests, bench, mutants and coverage of both levels, lane flow through global placement with its checks, and `signoff --early` on both levels |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make lane-final`, `make lane-abstract` | lane to GDS, then its LEF and one Liberty view per corner |
| `make top-place`, `make top-check` | top through placement with the lane's views, and its floorplan and scan check |
| `make top-final` | top to GDS with the lane's views, with hold repaired after the tree in one session per corner (`make top-hold`), then the repair rounds on the routed database (`make top-eco`) |
| `make top-eco` | repair rounds on the top's routed database, one per corner, into the variant `eco` that the top hands off |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the project's own checks, with one verdict; it takes hours and runs outside CI |
| `make flat-timing`, `make flat-timing-negative` | flat timing of the top with its four lanes in both modes at both corners, the clock insertion, skew and crossing report, and their negative tests |
| `make self-tests` | the four-state check and its negative test |
| `make fourstate`, `make scan-shift-lane` | the project's own four-state and scan shift checks |

`build/` holds every result; it may be a link to a cache folder.
