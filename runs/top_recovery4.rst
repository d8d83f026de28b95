.. ===========================================================================
.. top_recovery4.rst  The top at the outline without global-route overflow
.. ===========================================================================

==========================================
Run top_recovery4
==========================================

This run built both levels from synthesis on the sources of commit
``4d66a42`` and then took the top through global route, detailed routing
and a trial of sign-off, changing the flow where the results showed a
cause. Each change is in the commit named below, so that the top's second
build (build 2) ran the sources of commit ``1f2df22``.

Lane
====

``make lane-final lane-abstract`` with 10 threads took 55 minutes.
``signoff run signoff/bd_lane.toml`` on its results gave the figures of
run ``lane_recovery1`` to the last digit (setup +0.2924 ns, hold
+0.0931 ns, 22,256 cells after synthesis, wire 1.2903 m, 36.1 mW), so
the lane's flow repeats at 10 threads as at 8::

  SIGNOFF FAIL bd_lane (not signed off): 29 passed; failed: record

The record check fails because ``runs/signoff.csv`` still holds release
1.0's figures.

Global route (build 1)
======================

The top ran from synthesis to the tree and the hold sessions with 10
threads in 21 minutes. The alignment target was 4.770 ns, as in run
``top_recovery3``, and after the hold sessions the worst slacks on
placement parasitics were +0.17 ns for setup at the slow corner and
+0.07 ns for hold at the fast corner. Three global routes then started
from that database, 5 threads each:

===========================  ============  ============  ============
Overflow                     a             b             c
===========================  ============  ============  ============
Metal2, Metal3 derating      0.65, 0.50    0.55, 0.40    0.65, 0.50
Congestion iterations        30            30            60
Iteration 10                 524           45            524
Iteration 20                 135           9             135
Iteration 30                 77            n/a           77
Final report                 121           0             stopped
===========================  ============  ============  ============

Build a repeats run ``top_recovery3`` exactly and stopped with
``GRT-0116``. Build c was stopped at iteration 39, once build b had
shown that the overflow goes with the derating. The router's capacity
table read 198,404 Metal2 and 336,587 Metal3 resources in build a against
240,183 and 410,518 in build b. The derating models pin access and the
follow-pin vias of the rows, and most of the top's core carries no rows:
the bank channels, the spine's routing band and the feed strips. The
overflow that was left lay where the bank channels of banks 2 and 3 and
of banks 4 and 5 turn into the spine (x 700 to 800 um). Commit
``1f2df22`` sets the top's derating to 0.55 and 0.40 (the lane keeps its
own) and applies it again at global route.

Build b's global route had 0 overflows and 5.87 m of wire, but the
repairs after it left setup at -4.52 ns. The enable of one DCI FIFO
entry's clock gate, whose pins lie 0.86 mm apart, was routed around the
lane quad, through both feed strips and the channel between the lanes
(guides from x 785 to 2369 um and y 14 to 2095 um, 8.4 mm), and drove
1.17 pF at 17.6 ns of slew. The slew and capacitance repair had left no
pin over a limit; the setup and antenna repairs that follow it route
their nets again. 281 nets had guides more than 1 mm longer than their
pins' span. The buffer that feeds the gates of ``clk_acc`` drove 21
branches against the Liberty fanout limit of 8. Commit ``1f2df22``
repairs slew and capacitance once more after the antenna repair, and
feeds the gates in runs of at most 8, each run with a buffer of its own.

Detailed route and trial sign-off of build b
============================================

Build b was routed as it stood (``make top-route``, 8 threads, 55
minutes). The first detailed route went from 21,554 violations after its
first pass to none after its eighth. Antenna repair then added 97 and 12
diodes, and each of the two routes after them ended with no violation
and no antenna fault. ``do-finish`` wrote its GDS in 6 minutes.

``signoff run signoff/bd_top.toml -D stage=b`` then ran 22 checks with
``--only`` (so no sign-off; the function checks, the record and the
mutants were left out, since the RTL and benches are those of CI), on a
database that none of the repair rounds had touched:

- passed: size, placement, antenna, grid, structure, crossings, equiv,
  macros, corners, exceptions, constrained, sdc, routing, LVS and the 24
  gate-level runs (gatesim);
- parasitics: 70 nets had no parasitics matched. The clock alignment had
  named its delay buffers' nets after the gates' cells, with the STA's
  escaped brackets, and the SPEF's names did not match the database's.
  Commit ``f51edc2`` names them with letters, digits and underscores only.
- electrical: at the slow corner 120 pins over the slew limit and 74 over
  the capacitance limit, the worst the gate enable above (17.84 ns,
  1,324 fF), and the gate feed's fanout of 21;
- slack: setup -4.80 ns on the same enable; hold -0.22 to -0.25 ns at
  every corner on scan paths into registers behind a gate (44 to 967
  endpoints);
- clocks: 292 ps of clock slew at the typical corner against 150 ps at 15
  registers of the staged configuration group;
- DRC passed its three items (the lanes and banks as black boxes, density
  not checked);
- power and ir: not run, since the parasitics did not match the layout
  (the 70 nets above).

The repair rounds, which the flow runs on the routed database for the
slews, capacitances, clock sinks and hold that these items list, had not
run on build b.

The run read a die of 7.0925 mm2, a core of 6.9741 mm2, 816,400 um2 of
cells with the tree, repair and antenna cells (858,382 in release 1.0's
hand-off database), 4.89 m of routed wire and 30,300 cells after
synthesis::

  SIGNOFF FAIL bd_top (not signed off): 16 passed; failed: power, ir,
  parasitics, slack, clocks, electrical; not run: lock, design, bench,
  coverage, mutants, rtl, frozen, rebuilt, levels, goals, faults, record

The reset's recovery paths, which set release 1.0's worst setup slack
through 2.1 ns of delay cells, had +4.58 ns on this database: each divided
domain's reset is now released by a register of its own clock.

Build 2
=======

Build 2 ran the sources of commit ``1f2df22`` from the tree on, with 6
threads to global route and 8 after it (``make top-cts top-hold top-grt``,
then ``make top-final``). The tree fed the 23 register group gates from 4
buffers, at most 8 branches each, and kept the alignment target of
4.770 ns. After the hold sessions the worst slacks on placement
parasitics were +0.17 ns for setup at the slow corner and +0.07 ns for
hold at the fast corner.

Global route took 40 minutes: 10 overflows at iteration 20 and none in
the final report, with 5.77 m of wire. After the repairs on the global
routes setup stood at +0.20 ns, one pin at 2.55 ns of slew against
2.51 ns (an antenna diode's) and no pin over its fanout limit. 231 nets
had guides more than 1 mm longer than their pins' span, the worst 3.4 mm
(8.4 mm in build b). The report's hold figure with both corners loaded
(-2.11 ns) is not a measure, for the reason that the hold sessions give.
A session of the slow corner alone on the global routes read the worst
setup path in ``clk_acc`` at +0.20 ns, from the scheduler's logic into
``u_sched.slot_mask``, and the reset's recovery paths at +4.70 ns.

Detailed routing took 52 minutes: 22,361 violations after the first pass
and none after the seventh; 115 antenna diodes and then 1 more, each
followed by a route that ended with no violation, and no antenna fault
left.

A session of the slow corner alone on the routed database and its
extracted parasitics read setup at -1.72 ns, on the path of the global
route's worst (+0.20 ns) into ``u_sched.slot_mask``: a ``sg13g2_nor3_1``
there drove 154 fF of routed wire at 2.97 ns of slew and took 2.38 ns.
The repair rounds (``make top-eco``, part of ``make top-final``) then
started on that database. Three of the thirteen had run when this record
was written, and the fourth was running. Their lines of the round table
(``rounds.txt``; setup and hold as each round's corner reads them, on the
parasitics before the round and extracted after it)::

  Round  Kind   Corner  Inserted  Resized  Removed  Rerouted   Setup            Hold             Pins over  Nets in
                                                              before   after   before   after    a limit    a margin
  1      tree   slow           3        0       16        19  -1.724   -1.721  -0.274   -1.133        82        308
  2      align  slow         245        0       16        45  -1.721   -1.823  -1.133   -0.207        82        310
  3      fast   fast        1364        0       16      1306  +2.091   +2.093  -0.290   -0.088         0          5

The tree and alignment rounds move the clock, so the slow corner's hold
first falls and is then aligned back; the fast round's hold buffers took
hold at the fast corner from -0.290 to -0.088 ns once routed. The slow
rounds, which repair the 82 pins over a limit and the setup above, had not
run. Which rounds change nothing at this outline is therefore not yet
known, and the flow keeps all thirteen.

.. image:: top_recovery4.png

The picture shows the routing demand of build 2's global route: the
guides that cross each 20 um square, from blue through green to red at
the 99.5th percentile, over the banks and lanes in grey. It was drawn from
the guides in ``5_1_grt.odb`` by a script outside the repository.

The rounds were then taken up again on the same database with 10
threads (``make top-eco``, which reused rounds 1 to 3 by their keys), and
round 4 ran to its end::

  4      slow   slow         282       26       16       187  -1.731   -0.192  +0.080   -0.278        19         58

It took setup at the slow corner from -1.73 to -0.19 ns, left 19 pins
over a limit, and lost hold at the slow corner. Round 5 was stopped in
its repair once the cause of the routed setup was found in the wire
estimates (run ``top_recovery5``), and build 2 went no further.

Not run: rounds 5 to 13, sign-off on build 2, flat timing, scan shift and
the hand-off views.
