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
================  ======  =====================================================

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

The top's sign-off run had not ended when this record was first written.
Every check that had ended passed its items, gatesim 24 of 24 runs and
electrical with no pin over a limit, and both failed only on the rule that a
pending row must have something under it::

  FAIL  electrical   19 of 20 items passed, 857 s
          fail pending/capacitance/*: nothing fails under the pending row bd_top:electrical:capacitance/*: remove the row
  FAIL  gatesim      24 of 25 items passed, 2220 s
          fail pending/*: nothing fails under the pending row bd_top:gatesim: remove the row

Both rows were removed from ``signoff/pending`` (``49b5d51``), and the top's
sign-off is run again on the same build with that list.
