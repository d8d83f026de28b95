.. ===========================================================================
.. make_signoff6.rst  Release run of make signoff from a clean checkout
.. ===========================================================================

==========================================
Run make_signoff6
==========================================

``make signoff`` ran from a clean checkout of commit ``0430ba8``, the
release commit of version 1.0, with 14 threads for each flow and nothing
else heavy on the machine. Its design and flow files are those of
``make_signoff5`` (``ff7323a``), and its ``signoff/pending`` and
``runs/signoff.csv`` are the ones corrected after that run.

================  ======  =====================================================
Step              Result  Note
================  ======  =====================================================
lane_flow         PASS    33 min
lane_signoff      PASS    ``SIGNOFF PASS``, 30 checks, 20 min; setup +0.215 ns,
                          hold +0.031 ns
top_flow          PASS    216 min, with the same rounds as ``make_signoff5``
top_signoff       OPEN    61 min; ``SIGNOFF OPEN``, 30 checks passed, the
                          die-area goal open and listed
fourstate         PASS
lane_floorplan    PASS    52.0% of the rows
top_floorplan     FAIL    35 of 36, utilization 29.6% (listed)
scan_shift_lane   PASS    10 of 10
scan_shift_top    PASS    48 of 48, 10 min
handoff_sdc       PASS    6 min
flat_timing       PASS    9 of 9, 11 min; insertion 4.612 ns, skew 0.550 ns
                          within a domain and 0.370 ns at crossings
handoff           PASS    8 min
handoff_check     PASS    4 min; timing model 77 of 77 arcs at each corner,
                          largest difference 7.7 ps (``m_dci_tdata[45]``,
                          slow)
================  ======  =====================================================

The whole command took about 6 hours 16 minutes and ended with ``make
signoff: 1 of 13 steps failed, 1 open on listed rows``. The failing step is
the project's floorplan check of the top on its utilization, which
``signoff/pending`` lists as ``top_utilization``; the open one is the top's
sign-off on its die-area goal.

.. image:: make_signoff6.png
   :alt: bd_top of this run after its repair rounds, power straps and pins on
         TopMetal1 and TopMetal2 hidden

The layout picture that this run wrote is byte for byte the one of
``make_signoff5``.

Both levels came out as in ``make_signoff5``. Each repair round's own
extraction report matched that run's line for line apart from the build
path, and every sign-off figure is the same: the lane's setup +0.215 ns and
hold +0.031 ns, and the top's setup +0.182 ns, hold +0.051 ns, power
245.57 mW, cell area 858,382 um2 and 4.85 m of wire. The record check
passed against ``runs/signoff.csv``, and the top's verdict was::

  OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 7.9844e+06 (at most 7.1e+06) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN bd_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Worst setup path
================

The top's worst setup path, which fell from +0.836 ns in ``make_signoff3``
to +0.182 ns, was read in the slow corner's report of this run. It is the
recovery check of ``u_sched.result_data[46]`` against ``clk_acc``, from the
second stage of the core reset synchronizer on ``clk_vit``. Two cells of the
reset's fanout tree are delay cells (``fanout26905``, sg13g2_dlygate4sd2_1,
0.95 ns, and ``fanout26903``, sg13g2_dlygate4sd3_1, 1.17 ns). Read from the
databases of each round, both cells first appear in the result of round 3
(the fast-corner round), already as delay cells, and round 6 sized the first
down from sd3 to sd2. The two cells alone take 2.1 ns of the 5.9 ns from the
synchronizer to the pin. The path still meets its check, and no change was
made for it.
