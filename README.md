# Mahonia-BD

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, implemented in IHP SG13G2 at 138.24 MHz. It sums the repetitions of
two search spaces into eight 512x64 accumulation banks, and at every
repetition boundary decodes the candidates that end there on four hardened
decode lanes (`bd_lane`), each with a tail-biting Viterbi decoder, a 256x64
survivor SRAM and a CRC check against four RNTIs. Matching DCIs leave on an
AXI4-Stream port, and the configuration sits behind APB3.

![bd_top after the clock and repair rounds (run make_signoff6): the bank column in the west with its channels, the spine, and the lane quad in the east with the survivor SRAMs along the channel between its rows; power straps and pins on TopMetal1 and TopMetal2 hidden](runs/make_signoff6.png)

The design is **not signed off**: the top's die is over its locked goal.
`make signoff` ran end to end from a clean checkout of commit `0430ba8`, the
release commit (run `make_signoff6`, 6 hours 16 minutes with 14 threads a
flow), and rebuilt both levels to GDS, the top's thirteen repair rounds
included. The lane passed its sign-off (`SIGNOFF PASS`). The top's verdict
was `SIGNOFF OPEN`, with 30 checks passed and only the die-area goal open:
setup +0.182 ns and hold +0.051 ns over both modes and every corner, DRC
and LVS clean, no pin over a slew, capacitance or fanout limit, and all 24
gate-level runs passed. Flat timing with the four lanes passed all nine of
its checks (insertion 4.612 ns, skew 0.550 ns within a domain and 0.370 ns
at crossings). Every own check passed except the top's utilization, which
is listed. Every figure equals that of the run before it (`make_signoff5`,
commit `ff7323a`, the same design and flow files). Open, each in
`signoff/pending` with its figure and cause:

- the die is 7.98 mm2 against the locked goal of 7.1 mm2, and the top's
  utilization 29.6% against 50%. Three attempts at the goal's outline
  missed at global route or placement (run `top_outline`): the spine lacks
  vertical tracks for the crossbar's bank buses and rows for the
  configuration copies and DCI FIFO in flip-flops.

The table below and the picture are from release 1.0. Since then the
top's RTL has had three defects at its ports repaired (commit `16aa60b`): a
commit made after the port took a take point beat is no longer taken at that
take point, no APB access completes on a later `pclk` edge of a core reset
of any width, and the adds of a later subframe wait, as a first subframe's
writes do, while their word lies in a queued candidate's range. The port
testbench `tests/bench/bd_top_port_tb.sv` fails on each defect before the
repair and passes after it (`tb/README.rst`, section 9). The design has
also been reworked for area (release 1.1, in progress, not yet run
through `make signoff`): the crossbar is a chain of selects beside the
banks, register groups that one enable serves are clocked through clock
gates instead of a multiplexer on every bit, the divided domains release
their resets through registers of their own clocks, the lane is 979.20 x
953.82 um and the top's die is the goal's outline, 3368.64 x 2105.46 um
(7.09 mm2), with rows only where the top's cells belong. The budget is in
section 7.3 of the specification. What the head has shown so far:

| Item | Release 1.0 | Head | Run |
|---|---|---|---|
| Lane die | 1037.76 x 953.82 um | 979.20 x 953.82 um | `lane_recovery1` |
| Lane sign-off | `SIGNOFF PASS` | 29 checks pass; record fails on moved figures (the same figures again in `top_recovery4`) | `lane_recovery1` |
| Lane power | 48.9 mW | 36.1 mW | `lane_recovery1` |
| Lane setup, hold | +0.215, +0.031 ns | +0.292, +0.093 ns | `lane_recovery1` |
| Lane insertion delay (view) | 1.06 ns | 1.51 ns | `lane_recovery1` |
| Top die | 7.98 mm2 | 7.09 mm2 (goal 7.1) | `top_recovery1` |
| Top utilization | 29.6% | 50.2% (placement) | `top_recovery2` |
| Top global route | 0 overflow, 5.89 m of wire | 0 overflow, 5.77 m of wire (Metal2 and Metal3 derated less) | `top_recovery4` |
| Top setup, hold after the tree | +0.182, +0.051 ns (sign-off) | +0.17, +0.07 ns (placement parasitics) | `top_recovery4` |
| Top setup after global route and repair | n/a | +0.20 ns (global-route parasitics) | `top_recovery4` |
| Top detailed route | 0 violations | 0 violations, antennas clean, before the repair rounds | `top_recovery4` |
| Top setup on routed wires before the rounds | n/a | -1.72 ns at the slow corner (scheduler) with the platform's wire RC; first slow round -0.19 ns | `top_recovery4` |
| Top wire estimates | platform's per-layer RC | fitted to the top's extraction: Metal5 0.192 fF/um against the platform's 0.086 | `top_recovery5` |
| Top global route with fitted RC | n/a | 0 overflow, 5.97 m; setup +0.03 ns after the repair loop on global routes | `top_recovery5` |
| Top setup on routed wires before the rounds, fitted RC | n/a | -0.23 ns at the slow corner; 10 pins over a limit after the first round (82 before) | `top_recovery5` |
| Skew within `clk_acc` after the clock rounds (flat, flow's extraction) | 0.550 ns (sign-off parasitics) | 1.520 ns after the alignment round; 0.763 ns after two trim rounds (limit 0.7) | `top_recovery5` |
| Skew within `pclk` (flat, flow's extraction) | within limit | 1.42 ns: the APB's gates hang on pclk leaves; feeding them from the root left 11 and 26 global-route overflows (open) | `top_recovery5` |
| Lane rebuilt on an empty build folder | n/a | the same figures and verdict as `lane_recovery1` | `lane_recovery2` |
| Top utilization with the port repairs | 29.6% | 50.1% of the rows after placement, 54.8% with repair and tree cells | `top_recovery6` |
| Skew after the clock rounds with the port repairs (flat, flow's extraction) | 0.550 ns (`clk_acc`) | `pclk` 0.281 ns, `clk_vit` 0.373 ns, `clk_fe` 0.216 ns; `clk_acc` 1.473 ns and insertion 5.828 ns below the active set's gate (open) | `top_recovery6` |
| Top global route with the port repairs | n/a | 0 overflow after 24 of 30 overflow iterations; a clock net on 9.2 mm of guides (hold -10.6 ns) until clock nets were kept to Metal4 and Metal5, then setup -0.51 ns after the repairs | `top_recovery6` |

Release 1.0's RTL was frozen at commit `d98f97b`, which registers each
lane's `lane_idle` in the scheduler, the one change that the top's first
pass (run `top_pass2`) called for. Three later commits (`5a6e3e8`,
`a321b72`, `ef26ed8`) change only simulation assertions, which synthesis
drops. Its die is 3574.08 x 2233.98 um (7.98 mm2, 1.600:1), with bank
channels of 110.04 um. Hand-off views and the chip team's datasheet are
described in `doc/integration.rst`, for release 1.0's database.

## Targets and results

The table gives each target of the specification against the latest
`make signoff` figure, with the run that measured it (records in `runs/`)
and the commit whose sources the run used. Every row is release 1.0's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, lane | 7.234 ns, slow corner, 5% OCV | setup slack +0.215 ns, hold +0.031 ns (sign-off) | `make_signoff6`, 0430ba8 |
| Clock, top, setup | 7.234 ns, slow corner, 5% OCV | +0.182 ns, a recovery path of the core reset; data paths +0.434 ns (sign-off, every mode and corner) | `make_signoff6`, 0430ba8 |
| Clock, top, hold | 0 ns, every corner | +0.051 ns, mode `shift`, fast corner; mode `func` +0.081 ns (sign-off) | `make_signoff6`, 0430ba8 |
| Global route, top | no overflow | 0 overflow, 5.89 m of wire | `make_signoff6`, 0430ba8 |
| Detailed route, top | no violation | 0 violations in every repair round; sign-off routing and antenna clean | `make_signoff6`, 0430ba8 |
| DRC, top | no marker | 0 markers on the hand-off GDS (`eco`); the stricter antenna deck 0 markers | `make_signoff6`, 0430ba8 |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over; worst capacitance 296 fF of 300 at the slow corner | `make_signoff6`, 0430ba8 |
| Throughput, 48 aggregation-24 decodes | 13,824 clk_vit cycles | 11,716 cycles (sign-off goal) | `make_signoff6`, 0430ba8 |
| Lane utilization | 52% | 52.0% of the rows (floorplan check) | `make_signoff6`, 0430ba8 |
| Top utilization | 50% | 29.6% of the rows, 32.5% with repair and tree cells (open) | `make_signoff6`, 0430ba8 |
| Outline | 1.6:1, at most 7.1 mm2 | 3574.08 x 2233.98 um, 7.98 mm2 (1.5999:1), over the goal (open) | `make_signoff6`, 0430ba8 |
| Channels between lanes | at most 30 um | 20.16 um | `make_signoff6`, 0430ba8 |
| Insertion delay | 5.1 ns | 4.612 ns flat, slow corner | `make_signoff6`, 0430ba8 |
| Skew in a domain | 0.7 ns | 0.550 ns flat (`clk_acc`), slow corner | `make_signoff6`, 0430ba8 |
| Skew at crossings | 0.8 ns | 0.370 ns flat, slow corner | `make_signoff6`, 0430ba8 |
| Flat timing | no negative slack | setup +0.182 ns (func, slow); hold +0.035 ns (fast, both modes) | `make_signoff6`, 0430ba8 |
| Static IR drop | 1.5% per level | top 0.126%, lane 0.135% (sign-off) | `make_signoff6`, 0430ba8 |
| Power | none | top 245.6 mW on the top bench workload (sign-off); lane 48.9 mW on its own bench | `make_signoff6`, 0430ba8 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `make_signoff6`, 0430ba8 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `make_signoff6`, 0430ba8 |
| Mutants, lane | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | `make_signoff6`, 0430ba8 |

## Release 1.0

Version 1.0 is commit `0430ba8`. It holds the RTL frozen at
`d98f97b` with the assertion-only changes up to `ef26ed8`, the constraints
of both modes, the synthesis, floorplan, grid, clock, repair and ECO
scripts as of `ee800d6`, and the hand-off views that `make handoff` writes
from those results into `build/handoff/` (GDS, netlists with and without
supply pins, SPEF and generated constraints per mode and corner, the
abstract LEF and timing models of `bd_top`, the lane's LEF and Liberty, and
the flat clock reports), as section 11 of the integration notes lists them.
Run `make_signoff6` is its own run: `make signoff`, hand-off views and
their check included, from a clean checkout of that commit. The commits
after it up to `80050c8` change only records and documents, and the area
recovery follows them.

Version 1.0 is not signed off. In that run the lane gave `SIGNOFF PASS` and
the top `SIGNOFF OPEN`, with the die-area goal open. The die-area goal and
the top's utilization stand open with the figures and cause given above.
Its RTL has the three port defects that the head repairs (the take point,
the APB hold in core reset and the adds into a queued candidate's words).

To rebuild it, check out commit `0430ba8` (`git checkout 0430ba8`) with
the tools listed under Tools and run `make signoff`, which takes six and a half hours or so on 15 cores and writes its
verdicts to `build/signoff_run/summary.txt` and the views to
`build/handoff/`. `make handoff` and `make handoff-check` can be run again
on its results alone.

## Release 1.1

Release 1.1, the area recovery with the port repairs, is not made yet. Its
RTL, floorplan and clock scripts are on the head, and the lane has been
built to GDS and run through sign-off with them twice, with equal figures
(runs `lane_recovery1` and `lane_recovery2`). The top has been globally
routed at the goal's outline without overflow and detailed routed (runs
`top_recovery4` to `top_recovery6`). Its wire estimates are fitted to its
own extraction, a trim round after the clock alignment takes out delay
buffers that routing made late, `pclk` is aligned within itself, and clock
nets are globally routed on Metal4 and Metal5 only. Not yet run on the
head: the repair rounds after the clock rounds and their round table, both
sign-off runs with the figures written again into `runs/signoff.csv`, flat
timing, scan shift and the hand-off views, all from one clean `make
signoff`. The `pclk` skew is within its limit once `pclk` is aligned
within itself (0.281 ns in `top_recovery6`). The `clk_acc` skew and
insertion (1.473 and 5.828 ns after the clock rounds of `top_recovery6`,
below the gate of an active set whose registers spread over the spine)
stay open.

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
