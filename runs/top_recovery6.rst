.. ===========================================================================
.. top_recovery6.rst  Top with the port repairs, clock nets on upper layers
.. ===========================================================================

==========================================
Run top_recovery6
==========================================

The top was built from its synthesis on the sources of commit ``16aa60b``,
which repairs three defects at the top's ports in ``llr_ingress`` and
``apb_regs``, with the lane's views of run ``lane_recovery2`` and 10
threads. Synthesis, floorplan, placement, the tree and both hold sessions
took 19 minutes. The floorplan check passed all 36 items: 50.1% of the
placeable rows after placement (54.8% with repair and tree cells), and four
scan chains of 1,443 flops.

Clock net on a detour
=====================

Global route ended with no overflow, but needed 24 of its 30 overflow
iterations. After the repairs on global routes the flow's report (both
corners loaded) read setup -1.13 ns and hold -10.62 ns. The worst paths of both ran through one clock
net, the root net of the gated tree of DCI FIFO entry 5::

  clkbuf_0_u_dci.g_entry[5].u_gate.gated_clk/X      cap 1.451 pF  0.259 ns
  clkbuf_2_0_0_u_dci.g_entry[5].u_gate.gated_clk/X  slew 0.474    9.622 ns

The net joins four buffers 617 um apart (x 1205 to 1278 um, y 1013 to
1557 um), but its guides ran 9.2 mm over Metal2 to Metal5, across the
whole height of the die (y 36 to 2066 um). No repair touches a clock net.
Marking the net for the incremental router in the same session, by taking
one sink off it and putting it back, left the same 9.2 mm route. Nine other
clock nets had guides of more than three times their pin span plus 300 um,
the worst 5.9 mm for 1.4 mm.

Commit ``2945d27`` routes clock nets on Metal4 and Metal5 only
(``CLOCK_MIN_ROUTING_LAYER``), where the spine's Metal2 and Metal3 take
most of the demand (47% and 52% of their resources against 41% and 24%),
and reports each clock net whose guides run over four times its pin span
plus 500 um. The global route was run again on the same database after
the hold sessions (16 minutes with 11 threads): again no overflow after 24
iterations, Metal2 47.0%, Metal3 51.5%, Metal4 40.6% and Metal5 24.2%, and
two clock nets reported, the longest with 6.4 mm of guides for 1.2 mm
across its pins. After the repairs on global routes, setup read -0.51 ns
(``u_ingress.fifo_data[36]`` to ``stage_range``, the head decode of the
ingress buffer) and 6 pins stayed over a limit after the third repair pass.
Hold read -3.82 ns in the same report, with both corners loaded, which
gives the gated clocks the slow corner's latency up to their gates at the
fast corner too. Its worst paths end on scan inputs of ``u_apb``'s active
set, whose gated tree has a leaf net of 1.1 pF, and hold is repaired one
corner at a time in the rounds on the routed database.

.. image:: top_recovery6.png
   :alt: routing demand of the second global route

The picture shows the routing demand of the second global route, drawn by
``scripts/route_demand.tcl`` and ``scripts/demand_png.py`` from its
``5_1_grt.odb``, as in run ``top_recovery5``.

Detailed route
==============

``make top-final FLOW_CORES=14`` then took the database on from the
second global route, reusing both hold sessions by their keys. Detailed
routing took 28 minutes, with 20,422 violations after the first pass, 4,799
after the second and none after the seventh, and 4.78 m of wire (Metal2
0.86 m, Metal3 1.51 m, Metal4 1.43 m, Metal5 0.98 m). The antenna check
then found 83 violations, and after 98 diodes and a second detailed route
(none left after its fifth pass) it found none.

Not run
=======

The repair rounds on the routed database, sign-off, flat timing and scan
shift did not run on this build.
