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

Round 1 of the repair rounds read the routed database at the slow corner,
on the flow's extraction scaled by 1.12: setup +0.25 ns against -0.23 ns in
build rc of run ``top_recovery5``, hold -0.82 ns (TNS -97.9 ns) before any
hold repair on the routed wires, and 146 signal nets inside the rounds'
slew and capacitance margins.

Clock rounds
============

The first four rounds ran with 14 threads (the second twice, since its
first session stopped on a script that changed under it). Their lines of
the round table, the fourth being the first repair round (hold at the fast
corner, 1,369 delay cells)::

  round 1 (tree) at slow: 3 inserted, 0 resized, 16 removed, 18 nets routed again;
    setup +0.253 to +0.246 ns, hold -0.818 to -1.150 ns, 6 pins over a limit, 149 nets inside a margin
  round 2 (align) at slow: 329 inserted, 0 resized, 16 removed, 60 nets routed again;
    setup +0.246 to +0.235 ns, hold -1.150 to -0.589 ns, 6 pins over a limit, 148 nets inside a margin
  round 3 (trim) at slow: 0 inserted, 0 resized, 16 removed, 30 nets routed again;
    setup +0.235 to +0.226 ns, hold -0.589 to -0.589 ns, 6 pins over a limit, 149 nets inside a margin
  round 4 (fast) at fast: 1369 inserted, 0 resized, 16 removed, 1303 nets routed again;
    setup +2.569 to +2.568 ns, hold -0.637 to -0.178 ns, 0 pins over a limit, 1 nets inside a margin

The column of removed cells reads 16 in every round. The trim round's own
log says that it removed 16 delay buffers, but the first two removed none,
so the count in ``eco.tcl`` also takes in cells that ``remove_fillers``
takes out and that its first list had not left out. The alignment target
was 4.562 ns, and ``pclk``'s own 4.423 ns. The flat clock report (``scripts/clock_report.tcl`` on the round's netlist
and slow extraction with the lanes' routed netlist and slow extraction,
mode ``func``) gave the figures below.

=========  ================  ================  ================
Clock      After round 1     After round 2     After round 3
           min to max, ns    min to max, ns    min to max, ns
=========  ================  ================  ================
clk_vit    4.052 to 4.712    4.414 to 4.786    4.414 to 4.787
clk_acc    3.288 to 4.765    4.360 to 5.828    4.355 to 5.828
clk_fe     3.725 to 3.938    4.431 to 4.647    4.431 to 4.648
pclk       3.859 to 4.432    4.378 to 4.801    4.262 to 4.543
=========  ================  ================  ================

After round 2 the skew is 0.372 ns in ``clk_vit``, 0.216 ns in ``clk_fe``
and 0.423 ns in ``pclk`` (0.573 ns before its alignment), all within the
0.7 ns limit. ``clk_acc`` spreads over 1.467 ns. Its latest sinks
(``u_apb.act_rnti[122]``, 5.828 ns, over the 5.1 ns insertion limit) lie
below the gate of the active set of search space 1, whose tree has a net
with pins 1.4 mm apart that carried 1.1 pF on the global routes. The trim
round took 16 delay buffers out of groups up to 0.29 ns late and brought
``pclk`` to 0.281 ns, but left ``clk_acc`` at 1.473 ns, because those late
sinks lie below the gate and not below a delay chain. The spread of the
active set's registers over the spine is the next item to close. One
crossing pair is over its 0.8 ns limit, ``u_ingress.fifo_data[47]`` to
``u_apb.act_rmax_log2[4]`` (1.304 ns), a scan connection into the active
set.

The crossing check of sign-off ran on the flow's routed database before
the rounds (``signoff run signoff/bd_top.toml --only crossings -D
stage=base``) and passed all 8 items, with the core reset now clearing the
APB side's core-ready synchronizer.

Clock split trial
=================

The late ``clk_acc`` sinks were traced to their gates on round 3's
database. All of them lie below the gates of the two active sets and of
the staged set, or below two leaf nets of the main ``clk_acc`` tree at the
east edge of the spine: the tree builder put buffers of the gated trees'
fourth level near the middle of the spine and let them drive leaf buffers
600 to 700 um north and south of them. The wires of those hops detour on
Metal4 and Metal5 through the spine: net ``clknet_4_8_0`` of search space
1's active set has 5.20 mm of routed wire (Metal4 1.81 mm, Metal5 3.38 mm)
for pins 1.3 mm apart, and ``clknet_4_15_0`` of the staged set 3.35 mm
(2,665 ohm in the slow extraction). Its leaves came 1.1 ns after their
parent. Of the 4,900 ``clk_acc`` sinks, 188 arrive after 5.0 ns.

``flow/bd_top/eco_clock_split.tcl`` was written for this and run as a
round of its own on round 3's database, outside the round list, with 6
and then 4 threads beside the repair rounds:

* Split a, with a distance of 400 um, a radius of 200 um and 8 loads a
  buffer, in a first form that split every clock net, not only the tree
  builder's: 20 nets, 36 buffers, detailed route and extraction clean (0
  violations). The latest ``clk_acc`` sink fell from 5.828 to 5.287 ns (the
  earliest stayed at 4.360 ns) and
  the nets of the split parents to 1.9 to 2.0 mm of wire, but the new
  buffers' wires still took 0.44 to 0.63 ns, and the sinks after 5.0 ns
  grew to 271, since relays on hops that were not slow added a stage.
  A second alignment round on it set its target at 4.832 ns, from a
  ``clk_vit`` group that the split of the ``clk_vit`` root net had made
  late; the session was stopped there, as its result would say nothing of
  the present form of the script, which splits only the tree builder's
  nets.
* Split b, the present form with wide wires (the trunks' rule) on every
  tree builder's clock net with a load beyond 300 um: 18 nets split and
  121 nets on wide wires. Detailed routing had 9,625 violations at 80% of
  its first pass after 15 minutes, and every later round would route the
  wide nets again from their guides, so it was stopped.

The gated trees' medians all lie within 4.55 to 4.73 ns, and their spread
comes from inside them, where the alignment does not reach, while the
alignment delays each gate as a whole (eight delay buffers, 1.04 ns, in
front of each set's gate) and so the late leaves too. Closing it needs
either the sets' registers kept closer together at placement, or an
alignment below the gates that takes the delay from in front of the gate
to the early branches. Neither fits in this run, and the script stays out
of ``ECO_ROUNDS``.

Not run
=======

The ten repair rounds after round 4, sign-off, flat timing and scan shift
did not run to their end on this build.
