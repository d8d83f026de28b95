.. ===========================================================================
.. lane_recovery3.rst  Lane rebuilt on a replaced machine, to GDS and sign-off
.. ===========================================================================

==========================================
Run lane_recovery3
==========================================

The lane was built again from an empty build folder on a replaced machine,
from the lane's sources of run ``lane_recovery2``, which the head has kept
(commit ``8cbe23d``). ``make -f flow/flow.mk lane-abstract FLOW_CORES=8``
took 12 minutes from synthesis to the abstract views on this machine,
against 54 minutes on the one before. ``signoff run signoff/bd_lane.toml -j 4``
then ran every check on the results in 11 minutes, without ``--record``::

  SIGNOFF PASS bd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed all 14 items: every figure equals the one that
``lane_recovery2`` wrote into ``runs/signoff.csv`` (22,256 cells after
synthesis, 494,270 um2 of cells, 1.290 m of wire, 36.1 mW, setup +0.292 ns
at the slow corner and hold +0.093 ns). With eight threads the lane's
flow repeats exactly on another machine.

The project's own checks on these results, run one after the other with
two threads each:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``make lane-check``        9 passed, 0 failed; chains of 882, 882, 882 and
                           879 flops
``make scan-shift-lane``   10 passed, 0 failed (18 s)
=========================  ==================================================

The top's run ``top_recovery7`` reads this run's views.
