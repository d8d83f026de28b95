.. ===========================================================================
.. top_recovery3.rst  Spine's routing band beside the bank column
.. ===========================================================================

==========================================
Run top_recovery3
==========================================

In run ``top_recovery2`` the routing-only band of the spine lay beside the
lane quad and carried almost nothing (9 overflows), while 124 of the 234
overflows at iteration 30 lay at the east end of one bank channel, where the
channel's nets turn into the spine. This build moved the 41.12 um band to
the bank column's side (``SPINE_ROUTING_SIDE`` west), so that the channel
exits get a strip without cells, and changed nothing else. It ran the
sources of commit ``0c210ea`` with that setting, from synthesis to the
global router with 12 threads, with the lane views of run
``lane_recovery1``.

The floorplan check read 50.2% of 1,240,302 um2 of placeable rows. The
alignment target stayed at 4.770 ns. After the hold sessions the worst
slacks on placement parasitics were +0.17 ns for setup at the slow corner
and +0.07 ns for hold at the fast corner.

The overflow is listed below against ``top_recovery2``.

==========================  =================  =================
Global route                ``top_recovery2``  ``top_recovery3``
==========================  =================  =================
Iteration 10                498                524
Iteration 20                265                135
Iteration 30                234                77
Final report                172                121
Wire (m)                    6.10               6.25
Placed wire length (m)      3.68               3.72
==========================  =================  =================

At iteration 10, 265 vertical overflows came from the ``scan_in`` nets,
which the router first took across the east lanes, and they were gone by
iteration 20. The final report counted Metal4 44, Metal3 36, Metal2 35 and
Metal5 6, and the router stopped with ``GRT-0116``, so detailed routing was
not started. What is left lies at the same bank channel's east end and in
the spine rows beside it. The band on the west side is the committed
setting.

.. image:: top_recovery3.png

Not run: detailed routing, the repair rounds and sign-off.
