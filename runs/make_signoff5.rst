.. ===========================================================================
.. make_signoff5.rst  Fifth make signoff from a clean checkout
.. ===========================================================================

==========================================
Run make_signoff5
==========================================

``make signoff`` ran from a clean checkout of commit ``ff7323a`` with 14
threads for each flow and nothing else heavy on the machine. Its design and
flow files are those of ``ef26ed8`` (lane checks armed only after a seen
reset) and ``ee800d6`` (lane views without the SDC's output load, and a slow
round and a second hold round after the first hold round). It rebuilt both
levels to GDS, with all thirteen entries of ``ECO_ROUNDS`` taken in order by
``make top-final``, and ran both sign-off runs and the project's own checks.

================  ======  =====================================================
Step              Result  Note
================  ======  =====================================================
lane_flow         PASS    35 min
lane_signoff      PASS    ``SIGNOFF PASS``, 30 checks, 25 min; setup +0.215 ns,
                          hold +0.031 ns, as in ``make_signoff3``
top_flow          PASS    220 min: synthesis to routed GDS 73 min, 0 router
                          violations; eleven repair rounds, two left out by
                          their condition
top_signoff       FAIL    65 min; every check passed its items, and the run
                          failed on two stale pending rows and the record
fourstate         PASS
lane_floorplan    PASS    52.0% of the rows
top_floorplan     FAIL    35 of 36, utilization 29.6% (listed)
scan_shift_lane   PASS    10 of 10
scan_shift_top    PASS    48 of 48, 11 min
handoff_sdc       PASS    5 min
flat_timing       PASS    9 of 9, 12 min
handoff           PASS    10 min
handoff_check     PASS    LEF 7 of 7, timing model 77 of 77 arcs at each corner
================  ======  =====================================================

The whole command took 6 hours 35 minutes and ended with ``make signoff: 2
of 13 steps failed``.

.. image:: make_signoff5.png
   :alt: bd_top of this run after its repair rounds, power straps and pins on
         TopMetal1 and TopMetal2 hidden

The repair rounds as their own extraction sessions read them (slack in ns at
the round's corner) are listed below. Rounds 1 to 4 gave the same figures as
in ``make_signoff4`` with 8 threads.

=====  =======  ==========  ==========  ============  =====  ====
Round  Kind     Setup WNS   Hold WNS    Pins over a   Cells  Min
                                        slew or cap
                                        limit
=====  =======  ==========  ==========  ============  =====  ====
1      tree     +0.24       -0.91       172 (slow)    3      26
2      align    +0.78       -0.24       173 (slow)    91     15
3      fast     +2.67       0.00        2 (fast)      553    15
4      slow     -0.14       +0.03       2 (slow)      192    16
5      slow     -0.50       +0.08       0 (slow)      13     17
6      fast     +2.67       +0.08       0 (fast)      26     13
7      slow     +0.18       +0.10       0 (slow)      5      8
8, 9   slow_if  left out    n/a         n/a           n/a    0
10     sram     +0.18       +0.10       0 (slow)      8      7
11     hold     +2.67       +0.08       0 (fast)      0      8
12     slow     +0.18       +0.10       0 (slow)      0      8
13     hold     +2.67       +0.08       0 (fast)      0      8
=====  =======  ==========  ==========  ============  =====  ====

Round 5 repaired the fourth round's seven setup endpoints and its detours
left -0.50 ns on one path in the new extraction, which round 7 took up. The
two conditional slow rounds were left out, as their rule states, because no
pin was over a slew or capacitance limit. The last four rounds changed
nothing, so the hand-off database is the one of round 10.

A copy of the kit's antenna deck with the stricter rule of ``signoff help
closing`` was run on this GDS (about 38 minutes) and reported no marker. The
four gates at cumulative ratios of 200.2 to 201.1 in ``top_pass7`` are gone,
since the rounds keep the ratios 5% under the limit (``6e04f4b``).

Sign-off of the top
===================

Every check of the top's sign-off passed its items: gatesim 24 of 24 runs,
electrical with no pin over a slew, capacitance or fanout limit (worst
capacitance 296 fF of 300), DRC with no marker, LVS, routing and antenna
clean. Setup +0.182 ns and hold +0.051 ns over both modes and all three
corners, power 245.57 mW, static IR drop 0.126% (VDD), cell area 858,382
um2, 4.85 m of wire. The verdict was nonetheless a failure, on two pending
rows that had nothing left under them and on the record::

  FAIL  electrical   19 of 20 items passed, 857 s
          fail pending/capacitance/*: nothing fails under the pending row bd_top:electrical:capacitance/*: remove the row
  FAIL  gatesim      24 of 25 items passed, 2220 s
          fail pending/*: nothing fails under the pending row bd_top:gatesim: remove the row
  FAIL  record       14 of 16 items passed, 0 s
          fail excepted_endpoints: 3362, recorded as 3360 (within 0.02)
          fail setup_slack_ns: 0.18224, recorded as 0.88007 (within 0.145)

Both misses that the rows listed are fixed by the commits made for them:
``ef26ed8`` for the gate-level runs and ``ee800d6`` for the capacitance. The
rows were removed (``49b5d51``) and the top's sign-off was run again on the
same build with ``--record``, which renewed ``runs/signoff.csv``::

  SIGNOFF OPEN bd_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The worst setup path is no longer a data path. It is the recovery of
``u_sched.result_data[46]`` from the core reset synchronizer (+0.182 ns),
with the worst data path at +0.434 ns, against +0.836 ns in
``make_signoff3``. The ``clk_acc`` skew in flat timing rose from 0.515 to
0.550 ns, with ``u_sched.result_data[130]`` the latest sink. Both stay
inside their limits, and the cause was not traced further in this run.

============================  ===============  ===============
Figure                        make_signoff3    make_signoff5
============================  ===============  ===============
Setup, top (sign-off)         +0.836 ns        +0.182 ns
Hold, top (sign-off)          +0.055 ns        +0.051 ns
Capacitance, worst pin        300.2 fF (over)  296 fF
Gate-level runs               12 of 24 fail    24 of 24 pass
Flat setup, func slow         +0.317 ns        +0.182 ns
Flat hold, fast               +0.035 ns        +0.035 ns
Insertion, flat, slow         4.613 ns         4.612 ns
Skew in a domain, flat, slow  0.515 ns         0.550 ns
Skew at crossings, flat       0.354 ns         0.370 ns
Power                         245.61 mW        245.57 mW
============================  ===============  ===============

The view check passed at every corner, with the largest difference 7.7 ps
(``m_dci_tdata[45]`` clock to output at the slow corner) against 30 ps.
The die-area goal and the top's utilization stay open in
``signoff/pending``.
