.. ===========================================================================
.. top_recovery2.rst  Committed recovered floorplan, to global route
.. ===========================================================================

==========================================
Run top_recovery2
==========================================

This build ran the committed sources (commit ``4cd6560``) from synthesis
to the global router with 8 threads, with the lane views of run
``lane_recovery1``. It differs from build d of run ``top_recovery1`` in
three ways: the scheduler's result registers have no clock gates, the
spine's rows are 534.24 um wide, and each feed strip keeps four whole rows.

The floorplan check passed every item at the goal's outline::

  PASS  utilization: 50.2% of 1240329 um2 placeable rows (1287765 um2 of rows,
        target 50% +/- 3), 54.6% with 54361 um2 of repair and tree cells
  PASS  die_aspect: 1.6000 (3368.64 x 2105.46 um), target 1.6 +/- 1.0%
  PASS  scan_coverage: 5783 of 5783 scan flops on a chain

Without the result gates the alignment target fell from 5.215 to 4.770 ns,
now set by lanes 1 and 3. The register group medians lay between 4.16 and
4.49 ns against 4.34 ns for the rest of ``clk_acc``. After the tree and the
hold sessions the worst slacks on placement parasitics were +0.23 ns for
setup at the slow corner and +0.07 ns for hold at the fast corner.

The global router's overflow is listed below. Its final report counted 172
overflows (Metal4 95, Metal2 49, Metal3 25, Metal5 3) and 6.10 m of wire,
and the router stopped with ``GRT-0116`` (global routing finished with
congestion), so detailed routing was not started.

==========================  ==========  ========  ==========
Iteration                   Horizontal  Vertical  Total
==========================  ==========  ========  ==========
10                          169         329       498
20                          131         134       265
30                          50          184       234
==========================  ==========  ========  ==========

At iteration 30, 124 of the 234 lie at the east end of one bank channel
(x = 750 to 800 um, y = 1,150 to 1,400 um), where the channel's bank nets
(``u_bank4.u_ram.write_data``, ``read_word``) meet the spine's vertical
traffic through its middle: the ingress data (``merge_llr``), the DCI
records (``m_dci_tdata``) and the crossbar's chain ends. The remaining 101
vertical overflows lie in the spine rows beside it.

.. image:: top_recovery2.png

Not run: detailed routing, the repair rounds and sign-off. The next fix is
at that spot, not a setting: the DCI FIFO and the ingress feed pass the
middle of the spine beside the channel, and the lane port registers, which
the placer left in the spine, add to it.
