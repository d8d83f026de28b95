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
================  ======  =====================================================

The remaining steps had not ended when this record was written.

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
