.. ===========================================================================
.. top_floorplan2.rst  Spine width and placement density trials of the top
.. ===========================================================================

==========================================
Run top_floorplan2
==========================================

The routed first pass (``top_pass2``) left 18,911 global-route overflow,
mostly on Metal4, and the detailed router stalled near 21,000 violations. A
map of the congestion report split by direction put the overflow in the
middle of the spine and in routes pushed over the banks and over the west
lanes at zero capacity. The cells were then counted in 200 um bands of the
spine's height on the database after the clock tree:

=============  ===============
Spine band     Cell density
=============  ===============
0 to 400 um    0.07 to 0.47
400 to 2000    0.75 to 0.86
2000 to 2120   0.39
=============  ===============

Of 779,000 um2 of standard cells, 690,000 sat in the 510 um spine. The
logic is three times the plan's estimate (section 8 of the specification),
so the spine at a placement density of 0.8 is too full to route on four
signal layers. Spreading it over the rows of the feed strips, as a density
of 0.5 had done in ``top_place_density``, lengthens the wires by half.

The spine was therefore widened by enlarging the die at 1.6:1, and the
placement density lowered. Each trial ran the flow's placement with the
RTL of this commit and then the global router, 30 congestion iterations,
without the clock nets.

=====  =====================  ======  =======  ============  ========
Trial  Die (um)               Spine   Density  Wire length   Overflow
=====  =====================  ======  =======  ============  ========
t3     3410.88 x 2131.92      510.56  0.62     n/a           stopped
t1     3574.08 x 2233.98      673.76  0.65     5.997 m       1,188
t2     3574.08 x 2233.98      673.76  0.55     5.820 m       1,139
t4     3652.80 x 2283.12      752.48  0.60     5.751 m       1,035
=====  =====================  ======  =======  ============  ========

On the first die even a density of 0.62 had not converged after its 30
extra iterations, and the trial was stopped. The router's lines for ``t2``::

  Metal2          255179         97668           38.27%             0 /  1 /  5
  Metal3          440895        195130           44.26%             1 /  0 / 44
  Metal4          629888        193907           30.78%             0 /  2 / 981
  Metal5          868569        177560           20.44%             2 /  0 / 109
  Total          2194531        664265           30.27%             3 /  3 / 1139

What remains lies on the grid cells along the bank pin edges in the
channels (the same cells as in ``top_grt_trial``), where each SRAM pin
takes a vertical track. The spine itself showed fewer than 100.

The die of ``t2`` was taken: 3574.08 x 2233.98 um (7.98 mm2, 1.600:1),
spine 673.76 um, feed strips 141.75 um, placement density 0.55. The wider
die of ``t4`` gained little more. The clock centre moves 82 um east and
51 um north, which lengthens the trunk and the branches to the far lanes,
so insertion delay is to be watched against its limit of 5.1 ns.
