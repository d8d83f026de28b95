.. ===========================================================================
.. top_recovery1.rst  Recovered top at the goal's outline, to global route
.. ===========================================================================

==========================================
Run top_recovery1
==========================================

This is the fourth attempt at the die-area goal's outline (3368.64 x
2105.46 um), the first with the recovered RTL and the lane of run
``lane_recovery1`` (979.20 x 953.82 um). The floorplan is that of
specification section 7.2: a spine of 585.44 um, rows only in the spine's
west part and in a band of each feed strip, and the rest routing-only.
Each build ran synthesis, floorplan, placement, the clock tree, the hold
sessions and the global router (30 congestion iterations, a report every
10) in a copy of the sources with 4 or 6 threads. Three builds differ in one
cause each. The pictures show the die at iteration 10: banks and lanes in
grey, cell density in blue, overflowing grid cells in red (horizontal) and
yellow (vertical), drawn by ``scripts/congestion_png.py``.

Build a: the selects merged by synthesis
----------------------------------------

The project's utilization script read 49.9% of 1,193,344 um2 of placeable
rows (1,240,779 um2 of rows) on the floorplan, with a spine row width of
518.88 um. The global router left 4,924 overflows at iteration 10, 3,900
at iteration 20 and 10,410 at iteration 30, against 28,275 and 16,381 at
iteration 10 in attempts 1 and 2 of run ``top_outline``:

==========================  ==========  ========  ==========
Iteration 10                Horizontal  Vertical  Total
==========================  ==========  ========  ==========
Bank column (west edge)     191         1,035     1,226
Spine rows                  2           3,157     3,159
Spine routing band          0           273       273
Quad and feed strips        54          212       266
==========================  ==========  ========  ==========

The vertical overflow lies in a band of the spine between y = 1,000 and
1,200 um. The nets seen most often there are the bank data registers'
outputs (``bank_data``). Their loads had been placed in that band: ABC had
merged the selects of different banks into shared cells, for example one
``sg13g2_a22oi_1`` that takes the words of banks 5 and 7, so the chain's
order was lost and every bank's data ran to the middle of the spine::

  u_bank7.bus_data[19]   sg13g2_sdfrbp_1   852.0  1655.6  (driver)
  _30344_                sg13g2_a22oi_1    891.4  1084.9
  _31565_                sg13g2_a22oi_1    881.3  1047.1

The clock tree had hung every register group's clock gate on a leaf of
its domain's tree. On the tree's placement parasitics the registers behind
the gates arrived 4.74 to 5.40 ns after the clock pin, and the other
``clk_acc`` registers 3.92 to 4.64 ns, 1.48 ns of spread in one domain and
0.30 ns over the insertion limit.

.. image:: top_recovery1.png

Build c: a branch for each register group's gate
------------------------------------------------

The tree of build a was built again with each gate fed by a branch of its
own from a buffer beside its domain's clock gate, and each gate's group
aligned on its own (``balance_clock.tcl``, ``align_clock.tcl``). The group
medians then came within 0.18 ns of the rest of ``clk_acc`` (4.26 to 4.39
against 4.21 ns), except the four scheduler result gates by the feed
strips, whose branches of six and seven buffers arrived at 4.54 to 4.88 ns
and set the target of the alignment (4.875 ns). Those four gates were
taken out of the RTL (run ``recovery_budget``).

Build d: one hierarchy for each bank's select
---------------------------------------------

The selects were kept as one module for each bank through synthesis
(``canonicalize.tcl``), with the branches of build c. The selects of a bank
then sat beside it in bank order (medians at 816, 824, 843, 953, 1191,
1380, 1644 and 1648 um for banks 0 to 7), the placed wire length was 3.67 m
(3.89 m in attempt 2), and the overflow fell by an order of magnitude:

==========================  ==========  ========  ==========
Iteration                   Horizontal  Vertical  Total
==========================  ==========  ========  ==========
10                          155         462       617
20                          116         177       293
30                          24          214       238
==========================  ==========  ========  ==========

What is left lies at one spot, the spine's west edge and the bank column
beside it at y = 1,200 um, beside the clock centre, with the crossbar's
chain ends (``u_xbar.north_data``, ``south_data``) and the scheduler's
``slot_mask`` among the nets. Kept apart, the selects of the eight banks
take 23,600 um2 more than merged ones, and the utilization read 51.3% on the
rows of build d. The spine's row width is 534.24 um in the committed
floorplan, and the script reads 50.0% of 1,240,329 um2 there on build d's
netlist.

After the tree and the hold sessions, the worst setup slack on placement
parasitics at the slow corner was +0.32 ns in ``clk_acc`` and +0.01 ns in
``clk_vit`` (the ``div_sync`` input), and hold met its margin. The clock
target of build d was 5.215 ns, still set by the scheduler result gates,
and the lanes, whose insertion delay rose by 0.45 ns, came next at up to
4.83 ns. The insertion delay limit of 5.1 ns is therefore at risk in the
routed build.

.. image:: top_recovery1d.png

Outcome
-------

The recovered floorplan fits the goal's outline at placement and is close
to routing there: 238 overflows after 30 iterations against 16,381 or more
at iteration 10 in the attempts of run ``top_outline``. Not done yet: a build with no overflow,
detailed routing, the repair rounds and sign-off at this outline. The next
steps are the congestion at the clock centre, the clock target (lane
insertion and the branches), and the lane port registers, which the placer
put in the spine's north-east corner rather than beside the lane pins
(x = 977 to 2736 um). Not run: the flat clock report, flat timing and the
scan shift simulation of these builds.
