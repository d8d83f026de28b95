# Mahonia-BD

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, implemented in IHP SG13G2 at 138.24 MHz. It sums the repetitions of
two search spaces into eight 512x64 accumulation banks, and at every
repetition boundary decodes the candidates that end there on four hardened
decode lanes (`bd_lane`), each with a tail-biting Viterbi decoder, a 256x64
survivor SRAM and a CRC check against four RNTIs. Matching DCIs leave on an
AXI4-Stream port, and the configuration sits behind APB3.

![bd_top after detailed routing (run top_pass3): the bank column in the west, the spine, and the lane quad in the east with the survivor SRAMs along the channel between its rows; power straps hidden](runs/top_pass3.png)

The design is **not signed off**. The lane (`bd_lane`) has been taken to
GDS and passes its sign-off run (`SIGNOFF PASS`, 29 checks, run
`lane_full2`). The top level (`bd_top`) has been routed to GDS with the
lane's views on a die widened for its logic (run `top_pass3`): placement,
its clock tree (trunks from the SW corner, the clock centre in the spine,
placed lane branches and aligned branch delays), hold repair one corner at
a time, global routing with 299 overflow and a detailed route that leaves
852 violations along the bank pin edges. Its sign-off run passes the
function, logic, power and IR-drop checks; routing, antennas, LVS, slack,
clocks and electrical limits are open. Every open item stands in
`signoff/pending`.

The RTL is frozen at commit `d98f97b`, which registers each lane's
`lane_idle` in the scheduler, the one change that the top's first pass
(run `top_pass2`) called for. The die is 3574.08 x 2233.98 um (7.98 mm2,
1.600:1), derived in section 7.2 of the specification.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that measured it (records in `runs/`) and the commit
whose sources the run used. Top figures after the clock tree are placement
estimates read one corner at a time with the sign-off mode constraints.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, lane | 7.234 ns, slow corner, 5% OCV | setup slack +0.215 ns, hold +0.031 ns (sign-off) | `lane_full2`, 9a6e28d |
| Clock, top, setup | 7.234 ns, slow corner, 5% OCV | -1.95 ns on 288 scheduler endpoints, through slews that no repair on the routed wires has buffered yet (sign-off); +0.21 ns after hold repair, estimate | `top_pass3`, 25ef4b5 |
| Clock, top, hold | 0 ns, every corner | -0.009 ns (slow), -0.047 ns (typical), -0.073 ns (fast) on at most 14 bank SRAM data pins (sign-off) | `top_pass3`, 25ef4b5 |
| Global route, top | no overflow | 299 overflow along the bank pin edges, 5.89 m of wire | `top_pass3`, 25ef4b5 |
| Detailed route, top | no violation | 852 violations along the bank pin edges after 17 iterations; sign-off: 226 shorts, 462 antenna nets, 2 LVS shorts, 141 DRC markers | `top_pass3`, 25ef4b5 |
| Port skew, top | 0.5 to 1.2 ns by clock | at most 0.585 ns (sign-off, every port clock within its limit) | `top_pass3`, 25ef4b5 |
| Throughput, 48 aggregation-24 decodes | 13,824 clk_vit cycles | 11,716 cycles (sign-off goal) | `top_pass3`, d03ef07 |
| Lane utilization | 52% | 52.0% of the rows (flow) | `lane_full2`, 9a6e28d |
| Top utilization | 50% | 27.7% of the rows, 30.2% with repair and tree cells (open) | `top_pass3`, 25ef4b5 |
| Outline | 1.6:1 | 3574.08 x 2233.98 um, 7.98 mm2 (1.5999:1) | `top_pass3`, 25ef4b5 |
| Channels between lanes | at most 30 um | 20.16 um | `top_pass3`, 25ef4b5 |
| Insertion delay | 5.1 ns | 5.037 ns flat, slow corner (lane alone 1.21 ns) | `top_pass3`, 25ef4b5 |
| Skew in a domain | 0.7 ns | 0.581 ns flat, slow corner (lane alone 0.15 ns) | `top_pass3`, 25ef4b5 |
| Skew at crossings | 0.8 ns | 0.430 ns flat, slow corner | `top_pass3`, 25ef4b5 |
| Flat timing | no negative slack | setup -2.42 ns, hold -0.022 ns (slow) and -0.099 ns (fast) | `top_pass3`, 25ef4b5 |
| Static IR drop | 1.5% per level | top 0.16%, lane 0.13% (sign-off) | `top_pass3`, `lane_full2` |
| Power | none | top 245.8 mW on the top bench workload, lanes and SRAMs 199.6 mW of it; lane 48.9 mW on its own bench (sign-off) | `top_pass3`, `lane_full2` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `top_pass3`, d03ef07 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `top_pass3`, d03ef07 |

The top's sign-off run (`top_pass3`, every check but DRC) passed lock,
design, bench, coverage, mutants, size, structure, crossings, placement,
macros, grid, corners, parasitics, sdc, constrained, exceptions and levels.
Gatesim, equiv, rtl, power, ir and goals passed every item and failed only
on their pending rows of the first pass, which are now removed. Routing,
antenna, LVS, slack, clocks and electrical are open with the figures above.
DRC, run on its own, left 141 markers of 7 rules in the bank column. The
top has no row in `runs/signoff.csv` yet.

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
