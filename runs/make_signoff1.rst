.. ===========================================================================
.. make_signoff1.rst  First run of make signoff from a clean checkout
.. ===========================================================================

==========================================
Run make_signoff1
==========================================

``make signoff`` ran once end to end on a clean clone of commit
``c3e0956``, with an empty build folder, 8 threads for the flow and 8 jobs
for each sign-off run. It rebuilt both levels from the RTL to GDS, ran
``signoff run`` on each and then the project's own checks, in 3 hours and
3 minutes. The clone did not sit beside the locked limits, so sign-off
reported its lock check as not applicable there.

Steps
=====

The script's summary is given below.

.. code-block:: text

  PASS lane_flow (30 min)
  PASS lane_signoff (17 min)
  PASS top_flow (90 min)
  FAIL top_signoff (exit 1, 32 min, log build/signoff_run/top_signoff.log)
  PASS fourstate (0 min)
  PASS lane_floorplan (0 min)
  FAIL top_floorplan (exit 2, 0 min, log build/signoff_run/top_floorplan.log)
  PASS scan_shift_lane (0 min)
  PASS scan_shift_top (4 min)
  FAIL flat_timing (exit 2, 6 min, log build/signoff_run/flat_timing.log)

Both levels came out as their earlier runs had left them. The lane's
sign-off figures equal those of ``lane_full2`` (setup +0.215 ns, hold
+0.031 ns, 48.909 mW, cell area 513,118 um2), and the top's equal those of
``top_pass5``, the hand-off database of that commit (setup -1.082 ns, hold
-0.227 ns, 240.94 mW, cell area 840,470 um2). The flow therefore rebuilds
its results exactly from committed files at a fixed thread count.

Verdict
=======

``bd_lane`` passed (``SIGNOFF PASS``, 28 checks). ``bd_top`` passed 27
checks, DRC and LVS among them, and left slack, electrical and record open,
with the misses of ``top_pass5``. The top's placement check failed on
utilization alone (29.6% against 50%), and flat timing failed with the
figures of ``top_pass5``. The run ended with the verdict::

  make signoff: 3 of 10 steps failed (summary in build/signoff_run/summary.txt)

These misses are the work that the next pass (``top_pass6``) took up.
