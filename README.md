# Mahonia-BD

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, implemented in IHP SG13G2 at 138.24 MHz. It sums the repetitions of
two search spaces into eight 512x64 accumulation banks, and at every
repetition boundary decodes the candidates that end there on four hardened
decode lanes (`bd_lane`), each with a tail-biting Viterbi decoder, a 256x64
survivor SRAM and a CRC check against four RNTIs. Matching DCIs leave on an
AXI4-Stream port, and the configuration sits behind APB3.

![bd_top after the clock and repair rounds (run top_commit1): the bank column in the west with its channels, the spine, and the lane quad in the east with the survivor SRAMs along the channel between its rows; straps and pins on TopMetal1 and TopMetal2 and the placement boundary hidden](runs/top_commit1.png)

The head is release 1.1's design: the area recovery with the three port
repairs and the commit capture repair. **Both levels pass their sign-off**
(`SIGNOFF PASS`): the lane with 30 checks (run `lane_recovery3`, on the
sources of commit `d500769`, whose lane sources the head keeps) and the top
with 30 checks (run `top_commit1`, on the sources of commit `be283f6`).
They were built to GDS with the flow's make targets, stage by stage in one
build folder (the lane, then the top to its routed database, then its
repair rounds, then each sign-off run), not by one `make signoff` from a
clean checkout, which has not been run on the head. Flat timing of the top
with its four lanes (`make flat-timing`, on both sign-off runs' netlists
and parasitics) passed all nine of its checks: insertion 4.736 ns, skew
within a domain 0.586 ns (`clk_acc`) and 0.472 ns at crossings, flat at the
slow corner. Setup closes by +0.010 ns at the slow corner, the thinnest
margin of the head.

The commit capture repair (commit `5585948`): a write of 1 to `CTRL` waits
only while a take point beat in the soft-symbol port's input buffer has not
been taken, and beats that the port took before the capture keep the set
they were taken with (Interface Specification, section 4.3). Before it, the
capture waited for every first beat in the buffer, and with one-beat
subframes held by decodes six of the eight commit writes of the port
testbench's run `commit_hold` stayed held for 145 to 297 `pclk` wait
states. That run and `commit_enable` cover the repair, and `commit_hold`
fails on the RTL before it (`tb/README.rst`, sections 9.4 to 9.6).

The port repairs (commit `16aa60b`): a commit made after the port took a
take point beat is no longer taken at that take point, no APB access
completes on a later `pclk` edge of a core reset of any width, and the adds
of a later subframe wait, as a first subframe's writes do, while their word
lies in a queued candidate's range. The port testbench
`tests/bench/bd_top_port_tb.sv` fails on each defect before the repair and
passes after it (`tb/README.rst`, section 9). The area recovery: the
crossbar is a chain of selects beside the banks, register groups that one
enable serves are clocked through clock gates instead of a multiplexer on
every bit, the divided domains release their resets through registers of
their own clocks, the lane is 979.20 x 953.82 um and the top's die is the
goal's outline, 3368.64 x 2105.46 um (7.09 mm2), with rows only where the
top's cells belong. The budget is in section 7.3 of the specification.

| Item | Release 1.0 (`make_signoff6`) | Head | Run |
|---|---|---|---|
| Lane die | 1037.76 x 953.82 um | 979.20 x 953.82 um | `lane_recovery3` |
| Lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, every figure equal to the one recorded | `lane_recovery3` |
| Lane setup, hold (sign-off) | +0.215, +0.031 ns | +0.292, +0.093 ns | `lane_recovery3` |
| Lane power | 48.9 mW | 36.1 mW | `lane_recovery3` |
| Top die | 3574.08 x 2233.98 um, 7.98 mm2 | 3368.64 x 2105.46 um, 7.09 mm2 (goal 7.1) | `top_commit1` |
| Top utilization | 29.6% of the rows | 50.2% after placement, 54.9% with repair and tree cells | `top_commit1` |
| Top global route | 0 overflow, 5.89 m | 0 overflow, 5.57 m, clock nets on Metal4 and Metal5 | `top_commit1` |
| Top detailed route | 0 violations | 0 violations, 4.73 m | `top_commit1` |
| Top sign-off | `SIGNOFF OPEN`, die-area goal open | `SIGNOFF PASS`, 30 checks | `top_commit1` |
| Top setup, hold (sign-off) | +0.182, +0.051 ns | +0.010, +0.062 ns | `top_commit1` |
| Top power (sign-off, top bench) | 245.6 mW | 173.3 mW | `top_commit1` |
| `clk_acc` after the clock rounds | 0.550 ns of skew (flat, sign-off parasitics) | 0.586 ns of skew flat on the hand-off database with sign-off's parasitics, after a late round that takes delay buffers out of chains ahead of subtrees with late sinks (0.747 ns before it) | `top_commit1` |

## Targets and results

The table gives each target of the specification against the head's
figure, with the run that measured it (records in `runs/`). The top's run
used the sources of commit `be283f6` and the lane's those of `d500769`. The
run records name the commands.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, lane | 7.234 ns, slow corner, 5% OCV | setup slack +0.292 ns, hold +0.093 ns (sign-off) | `lane_recovery3` |
| Clock, top, setup | 7.234 ns, slow corner, 5% OCV | +0.010 ns, `u_sched.describe_level[1]` to `u_sched.load_last[8]` (sign-off, every mode and corner) | `top_commit1` |
| Clock, top, hold | 0 ns, every corner | +0.062 ns, mode `shift`, fast corner; mode `func` +0.080 ns (sign-off) | `top_commit1` |
| Global route, top | no overflow | 0 overflow, 5.57 m of wire | `top_commit1` |
| Detailed route, top | no violation | 0 violations after routing and in every repair round; sign-off routing and antenna checks pass | `top_commit1` |
| DRC, top | no marker | 0 markers of the kit's deck on the hand-off GDS (`eco`) | `top_commit1` |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over; worst capacitance 55.75 fF of 64 at an SRAM output, slow corner | `top_commit1` |
| Throughput, 48 aggregation-24 decodes | 13,824 clk_vit cycles | 11,716 cycles (sign-off goal) | `top_commit1` |
| Lane utilization | 52% | 52.0% of the rows (floorplan check) | `lane_recovery3` |
| Top utilization | 50% | 50.2% of the rows after placement, 54.9% with repair and tree cells (floorplan check) | `top_commit1` |
| Outline | 1.6:1, at most 7.1 mm2 | 3368.64 x 2105.46 um, 7.09 mm2 (1.6000:1) | `top_commit1` |
| Channels between lanes | at most 30 um | 20.16 um (floorplan check) | `top_commit1` |
| Insertion delay | 5.1 ns | 4.736 ns flat, slow corner (`u_apb.act_cand[210]`) | `top_commit1` |
| Skew in a domain | 0.7 ns | 0.586 ns flat (`clk_acc`), slow corner; `clk_vit` 0.422 ns, `clk_fe` 0.408 ns, `pclk` 0.469 ns | `top_commit1` |
| Skew at crossings | 0.8 ns | 0.472 ns flat, slow corner | `top_commit1` |
| Flat timing | no negative slack | setup +0.010 ns (func, slow); hold +0.041 ns (shift, fast), +0.061 ns (func, fast) | `top_commit1` |
| Static IR drop | 1.5% per level | top 0.162%, lane 0.097% (sign-off) | `top_commit1`, `lane_recovery3` |
| Power | none | top 173.3 mW on the top bench workload, each lane counted at 36.1 mW (sign-off) | `top_commit1` |
| Coverage | 90% lines and branches | 100% and 100% at both levels; the top's own bench alone 99.8% | `top_commit1`, `lane_recovery3` |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 | `top_commit1` |
| Mutants, lane | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `lane_recovery3` |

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

Release 1.0's RTL was frozen at commit `d98f97b`, which registers each
lane's `lane_idle` in the scheduler, the one change that the top's first
pass (run `top_pass2`) called for. Three later commits (`5a6e3e8`,
`a321b72`, `ef26ed8`) change only simulation assertions, which synthesis
drops. Its die is 3574.08 x 2233.98 um (7.98 mm2, 1.600:1), with bank
channels of 110.04 um. Hand-off views and the chip team's datasheet are
described in `doc/integration.rst`, for release 1.0's database.

Version 1.0 is not signed off. In that run the lane gave `SIGNOFF PASS` and
the top `SIGNOFF OPEN`, with the die-area goal open: its die is 3574.08 x
2233.98 um (7.98 mm2) against the goal of 7.1 mm2, and the top's
utilization 29.6% against 50%.
Its RTL has the three port defects that the head repairs (the take point,
the APB hold in core reset and the adds into a queued candidate's words).

To rebuild it, check out commit `0430ba8` (`git checkout 0430ba8`) with
the tools listed under Tools and run `make signoff`, which takes six and a half hours or so on 15 cores and writes its
verdicts to `build/signoff_run/summary.txt` and the views to
`build/handoff/`. `make handoff` and `make handoff-check` can be run again
on its results alone.

## Release 1.1

Release 1.1, the area recovery with the port repairs and the commit
capture repair, is the head's design; no release commit has been made for
it. Its RTL, floorplan, clock and repair scripts are on the head, and both
levels have passed their sign-off on them (runs `lane_recovery3` and
`top_commit1`). Not run on the head: one `make signoff` from a clean
checkout. The top's repair rounds end with a hold round at the fast corner,
after which the slow corner was read by the sign-off run only (+0.010 ns).
`make handoff` and `make handoff-check` ran on the head's results (run
`top_commit1`); the integration notes still give release 1.0's figures.

Scripts that the head's rounds do not run stay in the tree:
`flow/bd_top/eco_clock_split.tcl`, a round that buffers far load clusters
of clock nets, was tried on run `top_recovery6` at commit `470337c` and
again, unchanged, on run `top_commit1` at commit `81b86d4`, and is not in
`ECO_ROUNDS`: the alignment below the gates (commit `4dda953`) and the late
round (commit `44be3e4`) do its work.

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
