.. ===========================================================================
.. top_pass7.rst  Seventh pass of the top level, repeaters and SRAM outputs
.. ===========================================================================

==========================================
Run top_pass7
==========================================

The seventh pass keeps the routed database that ``make_signoff2`` built
(variant ``base``, 8 threads) and runs the repair rounds on it again with
``make top-eco FLOW_CORES=8``, so that its result is the one that
``make signoff`` gives from a clean checkout. Two faults of
``make_signoff2`` are taken up: the weak repeaters that left slew and
capacitance misses, and the lane's simulation check that fired from a
random start.

Cause and fix
=============

The resizer sizes its repeaters for its own straight-line estimate of a
net. On a net from the north feed strip to the south one it strung
``sg13g2_buf_1`` repeaters (0.3 pF limit), and the router took the net
round the lanes, so that they drove up to 0.57 pF and a load saw 4.07 ns
of slew. The rounds now keep ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of
the resizer (``ECO_DONT_USE``), so its repeaters can drive 1.2 pF or more
(commit ``4932c3f``).

The lane's simulation checks of ``acc_phase`` arm only after a reset has
been seen (commit ``5a6e3e8``), as ``make_signoff2`` describes.

Rounds
======

Rounds 1 and 2 equal those of ``make_signoff2``. Each round's own
extraction, read at the sign-off corner's capacitance, gave the following.

=====  =====  =========  =========  ========================
Round  Kind   Setup ns   Hold ns    Pins over a limit (slow)
=====  =====  =========  =========  ========================
1      tree   -0.97      -1.01      193
2      align  -0.80      -0.19      193
3      fast   +2.59      0.00       0 (fast)
4      slow   +0.88      +0.06      2
5      slow   +0.88      +0.12      0
6      fast   +2.59      -0.05      0 (fast)
7      slow   +0.88      +0.14      0
8, 9   slow   left out, no pin over a limit
=====  =====  =========  =========  ========================

Sign-off of round 7's database (12 jobs, stopped during DRC after 26
checks had passed, gatesim among them) passed every slack item (setup
+0.880 ns, hold +0.037 ns, shift mode at the fast corner) and left one
pin over a limit::

  fail capacitance/func/slow_1p08V_125C: 1 pins over;
       worst u_bank0.u_ram.u_sram/A_DOUT[16] 64.92 fF (at most 64)

The rounds' own extraction had seen no pin over, and the flow's final
extraction of the same database read three bank outputs just over 64 fF
(64.9, 64.4 and 64.2 fF), so the extractions differ by about 1.5% on these
nets. A last scripted round (``eco_sram_outputs.tcl``, round 10, run with
the same commands as ``make top-eco`` on round 7's output, rounds 8 and 9
being left out) puts a ``sg13g2_buf_4`` at every bank output loaded over
58 fF, about 90% of the limit::

  [INFO FLW-0181] Buffers at SRAM data outputs: 9.
  [INFO FLW-0151] ECO round sram at slow: 9 new or resized cells.

Its extraction read setup +0.88 ns, hold +0.14 ns and no pin over a limit
at the slow corner.

Sign-off
========

The last round's final report and GDS followed (``do-6_report do-gds`` of
variant ``eco``). In a first whole run of sign-off on it, electrical
failed only on its pending row, with all 19 of its items passed. That run
was stopped after 13 checks, the row removed, and the whole run repeated
with ``--record`` (12 jobs, 34 minutes)::

  PASS  electrical   19 of 19 items passed, 336 s
  PASS  slack        36 of 36 items passed, 337 s
  PASS  drc          3 of 3 items passed, 1924 s
  figures: ... cell_area_um2=8.5926e+05 wire_length_um=4.8018e+06
  power_mw=245.61 period_ns=7.2338 setup_slack_ns=0.88007
  hold_slack_ns=0.037042 ...
  SIGNOFF PASS bd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's own sign-off was run again on the same layout with the changed
assertions (``SIGNOFF PASS``, 29 checks, figures of ``lane_full2``). The
top's figures now stand in ``runs/signoff.csv``.

Own checks
==========

Flat timing with the four lanes (``make flat-timing``) passed five of its
six checks and missed hold by 12 ps in mode ``shift`` at the fast corner::

  FLAT shift fast setup 18.9413 hold -0.0122 tns 0.0000 -0.0216 unannotated 0 FAIL

Both endpoints are APB registers fed from ``apb_pwdata[1]``, which the
flat run times against the mean clock arrival of every register, the
lanes' included. Their ``tclk`` arrives 0.32 ns after that mean. Sign-off
of the top alone reads +0.037 ns on these paths. The miss stands in
``signoff/pending``.

=======  ======  ==========  =========  ==========  ========  =========
Mode     Corner  Setup (ns)  Hold (ns)  Insertion   Skew      Crossing
=======  ======  ==========  =========  ==========  ========  =========
func     slow    +0.115      +0.089     4.671 ns    0.518 ns  0.376 ns
func     fast    +2.461      +0.013     2.106 ns    0.294 ns  0.236 ns
shift    slow    +12.06      +0.089     n/a         n/a       n/a
shift    fast    +18.94      -0.012     n/a         n/a       n/a
=======  ======  ==========  =========  ==========  ========  =========

Scan shift of the top (48 of 48 checks) and of the lane, the four-state
run and the lane's placement check passed. The top's placement check
failed on utilization alone (29.6% against 50%). The stricter copy of the
kit's antenna deck from ``signoff help closing`` found four gates at
cumulative ratios of 200.2 to 201.1 against 200 on the hand-off GDS
(20 minutes), where ``top_pass6`` had none.

Before and after
================

The table compares the hand-off databases of both passes.

===============================  ==============  ==============
Figure                           ``top_pass6``   ``top_pass7``
===============================  ==============  ==============
Setup, sign-off                  +0.694 ns       +0.880 ns
Hold, sign-off                   +0.055 ns       +0.037 ns
Slew / capacitance misses, slow  15 / 24         0 / 0
Sign-off verdict                 not signed off  ``SIGNOFF PASS``
Insertion delay, flat            4.634 ns        4.671 ns
Skew within a domain, flat       0.647 ns        0.518 ns
Skew at crossings, flat          0.522 ns        0.376 ns
Flat timing checks passed        6 of 6          5 of 6
Cell area                        841,790 um2     859,256 um2
Power                            241.17 mW       245.61 mW
IR drop                          0.15%           0.16%
===============================  ==============  ==============

Not run: ``make signoff`` as one command on the commits of this pass. The
rounds ran under ``make top-eco`` with 8 threads on the routed database of
``make_signoff2`` (sources of commit ``4932c3f``), and the last round with
the same commands (commit ``69b7ea9``).

.. image:: top_pass7.png
