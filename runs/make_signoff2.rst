.. ===========================================================================
.. make_signoff2.rst  Second run of make signoff from a clean checkout
.. ===========================================================================

==========================================
Run make_signoff2
==========================================

``make signoff`` ran end to end on a clean clone of commit ``a1a99f2``
beside the locked limits, with an empty build folder, 8 threads for the
flow and 8 jobs for each sign-off run, in 3 hours and 19 minutes. That
commit reads sign-off's corner RC in the repair rounds and the lane's
timing views (capacitance times 1.12 at the slow corner and 0.88 at the
fast corner), buffers SRAM and lane outputs that are over a limit at the
pin, and ends the rounds at the slow corner.

Steps
=====

The script's summary is given below.

.. code-block:: text

  PASS lane_flow (18 min)
  PASS lane_signoff (11 min)
  PASS top_flow (121 min)
  FAIL top_signoff (exit 1, 37 min, log build/signoff_run/top_signoff.log)
  PASS fourstate (0 min)
  PASS lane_floorplan (0 min)
  FAIL top_floorplan (exit 2, 0 min, log build/signoff_run/top_floorplan.log)
  PASS scan_shift_lane (0 min)
  PASS scan_shift_top (4 min)
  FAIL flat_timing (exit 2, 6 min, log build/signoff_run/flat_timing.log)
  PASS handoff (0 min)

  make signoff: 3 of 11 steps failed (summary in build/signoff_run/summary.txt)

The lane passed (``SIGNOFF PASS``, 29 checks, lock included) with the
figures of ``lane_full2``. Its global route and detailed route were
unchanged, since only its timing views read the new scaling.

Top
===

The top routed with no global-route overflow (5.85 m) and no detailed-route
violation. The rounds' own extractions gave the following.

=====  =====  =========  =========  ========================
Round  Kind   Setup ns   Hold ns    Pins over a limit (slow)
=====  =====  =========  =========  ========================
1      tree   -0.97      -1.01      193
2      align  -0.80      -0.19      193
3      fast   +2.59      0.00       2 (fast)
4      slow   +0.90      +0.04      17
5      slow   +0.90      +0.12      11
6      fast   +2.59      -0.06      2 (fast)
7      slow   +0.90      +0.14      10
8      slow   +0.90      +0.14      8
9      slow   +0.90      +0.14      8
=====  =====  =========  =========  ========================

Reading sign-off's slow capacitance, the rounds now saw the 193 pins that
the nominal extraction of ``top_pass6`` had hidden, and the slow rounds
took them down to about ten. The rest did not go away, because the
resizer strung ``sg13g2_buf_1`` repeaters on a net from the north feed
strip to the south one, sized for its straight estimate across the lane
quad. Routed round the lanes, they drove up to 0.57 pF against their
0.3 pF limit::

  wire27698/X                             0.30    0.57   -0.27 (VIOLATED)
  wire27694/X                             0.30    0.49   -0.19 (VIOLATED)
  wire27697/X                             0.30    0.42   -0.12 (VIOLATED)

Sign-off of the top passed 28 checks, DRC (no marker, 37 minutes), LVS and
every slack item among them (setup +0.904 ns, hold +0.018 ns). Electrical
stayed open with 6 pins over the slew limit (worst 4.065 ns against 2.507
at ``place18447/A``) and 2 over the capacitance limit (545.5 fF at
``wire27759/X``). Record failed on the setup slack, which moved from the
recorded +0.694 ns by more than 2% of the period. Gatesim failed in every
run from one of its three random starts::

  [4000] %Error: bd_lane.sv:220: Assertion failed in bd_top_tb.dut.u_u_lane2:
         bd_lane: input register loaded on an edge without acc_phase

The lane's simulation checks armed themselves at the first clock edge
whenever that start set their arming register, long before the bench's
first reset. The lane's RTL, which the top's gate-level runs use for the
lanes, now arms them only after a reset has been seen (commit
``5a6e3e8``). The lane's synthesized netlist is the same as before apart
from source attributes, and the lane passed its whole sign-off again with
the change.

Own checks
==========

Flat timing with the four lanes failed on one hold endpoint at the fast
corner (-0.0015 ns, ``u_bank3`` SRAM address, whose clock arrived 0.20 ns
after its register's), and met insertion delay (4.739 ns), skew (0.593 ns)
and crossings (0.448 ns). The top's placement check failed on utilization
alone (29.6% against 50%). Both scan shift runs and the four-state run
passed.

What followed
=============

The repeater fault is taken up in ``top_pass7``, which keeps this run's
routed database and reruns the rounds with ``sg13g2_buf_1`` and
``sg13g2_buf_2`` kept out of them.
