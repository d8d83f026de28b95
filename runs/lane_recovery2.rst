.. ===========================================================================
.. lane_recovery2.rst  Lane rebuilt on a new machine, to GDS and sign-off
.. ===========================================================================

==========================================
Run lane_recovery2
==========================================

The lane was built again from the sources of run ``lane_recovery1``, which
the lane's RTL and flow have kept since, on a machine with an empty build
folder. ``make lane-final lane-abstract FLOW_CORES=8`` took 54 minutes from
synthesis to the abstract views, and ``signoff run signoff/bd_lane.toml -j 4``
then ran every check on its results.

The verdict was the same as that of ``lane_recovery1``::

  SIGNOFF FAIL bd_lane (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every figure equals that run's: 22,256 cells after synthesis, 494,270 um2 of
cells, 1.290 m of wire, 36.1 mW, setup +0.292 ns at the slow corner and hold
+0.093 ns. The record check compares them with ``runs/signoff.csv``, which
holds release 1.0's figures, and fails on the moved ones, as before. The
floorplan check traced the four chains at 882, 882, 882 and 879 flops.

The top's run ``top_recovery6`` reads this run's views.

Sign-off with the figures recorded
==================================

The lane's sign-off was run again on the same results with ``--record``
(``signoff run signoff/bd_lane.toml -j 8 --record``, 23 minutes), which
writes the run's main figures into ``runs/signoff.csv`` in place of release
1.0's, as the record check asks after a change that moves them::

  SIGNOFF PASS bd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check gave the items and figures of the first run. The record
check is not applicable in a run that writes the figures; a run without
``--record`` compares against them.
