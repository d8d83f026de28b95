# Mahonia-BD

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, implemented in IHP SG13G2 at 138.24 MHz. It sums the repetitions of
two search spaces into eight 512x64 accumulation banks, and at every
repetition boundary decodes the candidates that end there on four hardened
decode lanes (`bd_lane`), each with a tail-biting Viterbi decoder, a 256x64
survivor SRAM and a CRC check against four RNTIs. Matching DCIs leave on an
AXI4-Stream port, and the configuration sits behind APB3.

![bd_top after the clock and repair rounds (run top_pass7): the bank column in the west with its channels, the spine, and the lane quad in the east with the survivor SRAMs along the channel between its rows; power straps on TopMetal1 and TopMetal2 hidden](runs/top_pass7.png)

The design is **not signed off**. `make signoff` ran end to end from a
clean checkout of commit `6e04f4b` (run `make_signoff3`, 3 hours 26
minutes) and passed 10 of its 13 steps. The lane passed its sign-off
(`SIGNOFF PASS`). The top passed 28 sign-off checks, with setup +0.836 ns
and hold +0.055 ns in both modes at every corner, DRC and LVS clean, and
flat timing with the four lanes passed all six runs (insertion 4.613 ns,
skew 0.515 ns within a domain and 0.354 ns at crossings). Open, each in
`signoff/pending` with its figure and cause:

- gate-level runs of the top fail from one random start (seed 2) on a lane
  simulation assertion, at the first clock edge before any reset, because
  its arming register starts random. Commit `ef26ed8` makes the checks wait
  for a seen reset and the failing run then passes (run `make_signoff4`),
  but no sign-off run has read a final database since;
- one repeater is 0.2 fF over its 300 fF limit at the slow corner after the
  last (fast) hold round. Commit `ee800d6` adds a slow round and a second
  hold round after it, which have not yet run;
- the die is 7.98 mm2 against the locked goal of 7.1 mm2, and the top's
  utilization 29.6% against 50%. Three attempts at the goal's outline
  missed at global route or placement (run `top_outline`): the spine lacks
  vertical tracks for the crossbar's bank buses and rows for the
  configuration copies and DCI FIFO in flip-flops.

The hand-off check failed in that run on the timing model's output arcs;
the cause (the SDC's output load counted twice) was fixed in `d7325d4`,
after which the check passes on the hand-off database of `top_pass7`.
Hand-off views and the chip team's datasheet are described in
`doc/integration.rst`. No release has been made.

A fourth `make signoff`, from a clean checkout of `ee800d6` (run
`make_signoff4`), was stopped after 3 hours 52 minutes in the fifth of the
top's thirteen repair rounds, which took 15 to 22 minutes each on this
machine against about 5 in `make_signoff3`. The lane passed its sign-off
again with the same figures; the top was not signed off in it.

The RTL is frozen at commit `d98f97b`, which registers each lane's
`lane_idle` in the scheduler, the one change that the top's first pass
(run `top_pass2`) called for. Three later commits (`5a6e3e8`, `a321b72`,
`ef26ed8`) change only simulation assertions, which synthesis drops. The die is
3574.08 x 2233.98 um (7.98 mm2, 1.600:1), derived in section 7.2 of the
specification, with bank channels of 110.04 um.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that measured it (records in `runs/`) and the commit
whose sources the run used.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, lane | 7.234 ns, slow corner, 5% OCV | setup slack +0.215 ns, hold +0.031 ns (sign-off) | `lane_full2`, 9a6e28d |
| Clock, top, setup | 7.234 ns, slow corner, 5% OCV | +0.836 ns (sign-off, every mode and corner) | `make_signoff3`, 6e04f4b |
| Clock, top, hold | 0 ns, every corner | +0.055 ns (sign-off, every mode and corner) | `make_signoff3`, 6e04f4b |
| Global route, top | no overflow | 0 overflow, 5.85 m of wire | `make_signoff2`, a1a99f2 |
| Detailed route, top | no violation | 0 violations in every repair round; sign-off routing and antenna clean | `top_pass7`, 69b7ea9 |
| DRC, top | no marker | 0 markers on the hand-off GDS (`eco`) | `top_pass7`, 69b7ea9 |
| Slew and capacitance, top | Liberty and SDC limits | one pin 0.2 fF over 300 fF at the slow corner (open) | `make_signoff3`, 6e04f4b |
| Throughput, 48 aggregation-24 decodes | 13,824 clk_vit cycles | 11,716 cycles (sign-off goal) | `top_pass7`, 69b7ea9 |
| Lane utilization | 52% | 52.0% of the rows (flow) | `lane_full2`, 9a6e28d |
| Top utilization | 50% | 29.6% of the rows, 32.5% with repair and tree cells (open) | `make_signoff2`, a1a99f2 |
| Outline | 1.6:1, at most 7.1 mm2 | 3574.08 x 2233.98 um, 7.98 mm2 (1.5999:1), over the goal (open) | `make_signoff3`, 6e04f4b |
| Channels between lanes | at most 30 um | 20.16 um | `top_pass5`, 8357de1 |
| Insertion delay | 5.1 ns | 4.613 ns flat, slow corner (lane alone 1.21 ns) | `make_signoff3`, 6e04f4b |
| Skew in a domain | 0.7 ns | 0.515 ns flat, slow corner | `make_signoff3`, 6e04f4b |
| Skew at crossings | 0.8 ns | 0.354 ns flat, slow corner | `make_signoff3`, 6e04f4b |
| Flat timing | no negative slack | setup +0.317 ns (func, slow); hold +0.035 ns (fast, both modes) | `make_signoff3`, 6e04f4b |
| Static IR drop | 1.5% per level | top 0.16%, lane 0.13% (sign-off) | `top_pass7`, `lane_full2` |
| Power | none | top 245.6 mW on the top bench workload (sign-off); lane 48.9 mW on its own bench | `top_pass7`, `lane_full2` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `top_pass3`, d03ef07 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `top_pass3`, d03ef07 |

The top's sign-off run of `make_signoff3` passed lock, design, size,
structure, equiv, antenna, placement, bench, grid, parasitics, slack,
corners, crossings, constrained, clocks, exceptions, sdc, coverage,
routing, lvs, macros, power, ir, rtl, mutants, drc, levels and record, and
failed gatesim and electrical; the goals stay open on the die area. The
earlier run `top_pass7` passed every check on its database.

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
| `make top-final` | top to GDS with the lane's views, with hold repaired after the tree in one session per corner (`make top-hold`), then the clock and repair rounds on the routed database (`make top-eco`) |
| `make top-eco` | clock rounds (root buffer and gate feeds, then alignment on the extracted wires) and repair rounds, one corner each, on the top's routed database, into the variant `eco` that the top hands off |
| `make handoff`, `make handoff-check` | writes the hand-off views into `build/handoff/` (GDS, netlists with and without supply pins, the top's abstract LEF and timing model per corner, the lane's LEF and Liberty, SPEF and generated SDC per level, mode and corner, the flat clock reports), and checks the LEF and model against the routed top and flat timing; it reads the results of `make signoff` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the project's own checks, with one verdict; it takes hours and runs outside CI |
| `make flat-timing`, `make flat-timing-negative` | flat timing of the top with its four lanes in both modes at both corners, the clock insertion, skew and crossing report, and their negative tests |
| `make self-tests` | the four-state check and its negative test |
| `make fourstate`, `make scan-shift-lane` | the project's own four-state and scan shift checks |

`build/` holds every result; it may be a link to a cache folder.
