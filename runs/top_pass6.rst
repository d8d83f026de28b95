.. ===========================================================================
.. top_pass6.rst  Sixth pass of the top level, clock rounds on the routed top
.. ===========================================================================

==========================================
Run top_pass6
==========================================

The sixth pass keeps the routed database of ``top_pass5`` (variant
``base``) and runs new rounds on it with 6 threads (``make top-eco``, sources
of commit ``0e44850``): two clock rounds (tree, align) and five repair
rounds (fast, slow, slow, slow, fast), 65 minutes in all. It takes up the
clock insertion delay and ``clk_acc`` skew that ``top_pass5`` left open, and
the nets that its repair could not buffer.

Cause
=====

Flat timing of ``top_pass5`` read the latest ``clk_fe`` sink at 5.541 ns
and the latest ``clk_acc`` sink at 5.680 ns. The clock path to them showed
two faults of the tree::

     5    0.343    1.088    0.899    1.860 ^ u_clk_rst.u_vit_mux.u_cell/X (sg13g2_mux2_2)
     2    0.084    0.095    0.400    2.378 ^ clkbuf_0_clk_vit_root/X (sg13g2_buf_16)
     3    0.271    0.107    0.177    2.568 ^ clkbuf_1_1__f_clk_vit_root/X (sg13g2_buf_16)
     1    0.173    1.090    0.967    3.640 ^ u_clk_rst.u_fe_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder hung both clock gates on a leaf of its ``clk_vit``
register tree, whose root buffer it had placed 450 um south of the clock
centre, so the clock went from the mux down the spine and back up to the
gates beside it. The mux itself drove 343 fF at 1.1 ns of slew, and the
``clk_fe`` gate drove its delay chain, which the balancing had placed
350 um away beside the tree's root. Second, the arrivals of ``clk_acc``
split in two: one quarter of the tree (1,277 sinks below
``clkbuf_2_3_0_clk_acc``) arrived at 5.36 to 5.68 ns and the rest at 4.80
to 5.40 ns. Inside each subtree of about 300 sinks the spread was at most
0.22 ns apart from single registers. The tree had been balanced on
placement estimates, and routing lengthened that quarter's upper nets.

The setup miss and most slew misses of ``top_pass5`` came from a few nets
that kept a detour of their first global route. ``_05680_`` has 375 um
between its pins and was routed over 4.28 mm, south into the feed strip,
under the lane quad and back up the channel between the lanes::

  _05680_ bbox 1323.84 76.02 2530.08 1181.46 len 4278.42
          Metal2=233 Metal3=1326 Metal4=1628 Metal5=1090

The resizer failed to buffer it in every round (RSZ-0075). Planning the
net anew gave the same detour (trial ``p6a`` below): the spine's vertical
tracks beside the lanes' west edges are taken.

Fix
===

* Tree round (``eco_clock_tree.tcl``): a ``sg13g2_buf_16`` beside the root
  mux takes its five loads, both gates are clocked from it, and each gate
  drives a ``sg13g2_buf_16`` beside it. Three cells, 19 nets routed again.
* Align round (``eco_clock_align.tcl``, with ``align_clock.tcl``, which the
  tree's own balancing now sources as well): every group measured on the
  extracted wires, ``clk_acc`` and ``clk_fe`` split into subtrees of at
  most 400 sinks, each delayed at its root to the latest group::

    [INFO FLW-0153] Group clk_acc_clkbuf_4_15_0_clk_acc: 308 sinks, arrival 3.672 ns.
    [INFO FLW-0153] Group clk_acc_clkbuf_4_7_0_clk_acc: 284 sinks, arrival 3.172 ns.
    [INFO FLW-0153] Group u_lane0: 1 sinks, arrival 4.008 ns.
    [INFO FLW-0156] Clock arrival target 4.034 ns.

  The lanes and the top's ``clk_vit`` registers set the target. 94 delay
  buffers were added, 2 to 7 for each ``clk_acc`` subtree.
* Repair rounds: every net whose pins changed is routed again, not only the
  nets of new cells. A net still over the slew or capacitance limit after
  repair gets a ``sg13g2_buf_8`` beside its driver and a new global route.

Trials
======

The rounds went through two trials on the same database before the run
that the top hands off.

* ``p6a``: the clock rounds and the repair rounds (fast, slow, slow), with
  the nets over a limit planned anew but no buffer. Sign-off's slack,
  clocks and electrical checks (``--only``) and flat timing showed that the
  clock rounds did what they were for: every hold item passed, the clocks
  check passed, and flat timing read an insertion delay of 4.640 ns, a skew
  of 0.656 ns within ``clk_acc`` and 0.532 ns at crossings. The detoured
  nets came back with their detours, and setup stayed at -1.63 ns through
  ``_41607_`` (875 fF).
* ``p6b``: the same with a ``sg13g2_buf_8`` beside the driver of each such
  net. On the rounds' own extraction setup read +1.07 ns and hold +0.08 ns
  at the slow corner. Its whole sign-off run was stopped after 15 minutes::

    FAIL  parasitics   0 of 3 items passed, 410 s
      fail slow_1p08V_125C: 46 of 47144 loaded nets have no or partial
      parasitics (unrouted or open?): detour27517, detour27518, ...

  ``insert_buffer`` numbers cells and nets from one counter, and with the
  same base name for both, 46 detour buffers took the names of other
  detour nets. Slack had passed but for two SRAM data pins at the fast
  corner (-0.015 ns, where a session of the rounds' kind on the fast
  round's output read +0.012 ns), and 15 pins were over the slew limit.
  Routing, antenna, LVS, clocks, grid, placement and the timing
  configuration checks passed.

The run itself names the detour buffers and their nets apart, puts a
``sg13g2_dlygate4sd1_1`` ahead of each hold endpoint that a round's repair
leaves under 0.05 ns, and adds a third slow round (commit ``8d7bc24``).

Rounds
======

Each round's own extraction gave the slacks below (slow corner for the
tree, align and slow rounds, fast for the fast rounds). Every round's
detailed route ended with no violation.

=====  =====  =====================================================  =========  =========
Round  Kind   Changes                                                Setup ns   Hold ns
=====  =====  =====================================================  =========  =========
1      tree   root buffer, two gate buffers, 19 nets routed again    -2.76      -0.98
2      align  94 delay buffers                                       -2.30      -0.21
3      fast   54 buffers, 544 hold buffers, 37 nets planned anew     +2.57      -0.05
4      slow   51 buffers, 11 resized, 48 hold buffers, 19 nets anew  +1.07      +0.07
5      slow   8 buffers, 3 resized, 1 hold buffer, 2 nets anew       +1.07      +0.08
6      slow   2 buffers, 1 resized, 2 nets anew                      +1.07      +0.08
7      fast   1 buffer, 7 hold buffers, 3 nets anew                  +2.57      +0.08
=====  =====  =====================================================  =========  =========

The tree round's slacks reflect the gates moved 1.3 ns earlier against the
lanes, which the align round takes back. No endpoint stayed under the
0.05 ns floor in a round's own session, so no hold delay cell was placed.
The hold that the first fast round had left at +0.08 ns read -0.05 ns once
its buffers were routed, and the last fast round repaired it. The first six
rounds ran under ``make top-eco`` with ``ECO_ROUNDS`` of six entries; the
seventh was then added to ``ECO_ROUNDS`` (commit ``0e44850``) and run with
the same commands on the sixth round's output, followed by the final
report and GDS.

Sign-off
========

``signoff run`` on the hand-off database (``eco``), every check, 12 jobs,
35 minutes, with ``--record``::

  PASS lock, design, size, placement, antenna, structure, crossings, equiv,
  grid, parasitics, corners, clocks, constrained, exceptions, sdc, bench,
  routing, macros, coverage, power, gatesim, ir, lvs, rtl, mutants, drc,
  levels, goals
  OPEN electrical
  figures: ... cell_area_um2=8.4179e+05 wire_length_um=4.8112e+06
  power_mw=241.17 setup_slack_ns=0.69429 hold_slack_ns=0.054752 ...
  SIGNOFF FAIL bd_top (not signed off): 28 passed; failed: slack, record;
  open: electrical

Every setup, hold, recovery, removal, gating and pulse-width item passed in
both modes at every corner. Slack and record failed only on their pending
rows, which the run found nothing under and which are now removed, and the
run wrote the top's figures to ``runs/signoff.csv``. DRC found no marker
(29 minutes). A second run of slack, record and electrical alone after the
rows were removed passed slack (36 of 36 items) and record, and left
electrical open.

Electrical stays open with small misses at the slow corner: 15 pins over
the slew limit (worst 3.668 ns against 2.507 at ``_61716_/A2``) and 24 over
the capacitance limit (worst 567 fF against 300 at ``wire27675/X``, the
rest 330 fF or less, and SRAM ``A_DOUT`` pins up to 75 fF against 64), and
one over the capacitance limit at the fast corner. Sign-off's slow corner
takes the extracted capacitance times 1.12, which the rounds' own nominal
extraction does not show, and ``wire27675`` is a repair buffer whose net
each round routes through the spine's vertical congestion again.

Flat timing with the four lanes (``make flat-timing``) passed all six
checks:

=======  ======  ==========  =========  ==========  ========  =========
Mode     Corner  Setup (ns)  Hold (ns)  Insertion   Skew      Crossing
=======  ======  ==========  =========  ==========  ========  =========
func     slow    +0.115      +0.144     4.634 ns    0.647 ns  0.522 ns
func     fast    +2.456      +0.013     2.104 ns    0.377 ns  0.320 ns
shift    slow    +11.57      +0.097     n/a         n/a       n/a
shift    fast    +18.80      +0.013     n/a         n/a       n/a
=======  ======  ==========  =========  ==========  ========  =========

Before and after
================

The table compares the hand-off databases of both passes.

===============================  ==============  ==============
Figure                           ``top_pass5``   ``top_pass6``
===============================  ==============  ==============
Setup, sign-off                  -1.082 ns       +0.694 ns
Hold, sign-off                   -0.227 ns       +0.055 ns
Slew / capacitance misses, slow  61 / 35         15 / 24
Worst slew, slow                 11.64 ns        3.668 ns
Insertion delay, flat            5.680 ns        4.634 ns
Skew within ``clk_acc``, flat    0.875 ns        0.647 ns
Skew at crossings, flat          0.766 ns        0.522 ns
Flat timing checks passed        1 of 6          6 of 6
Cell area                        840,470 um2     841,790 um2
Power                            240.94 mW       241.17 mW
===============================  ==============  ==============

Further checks and open items
=============================

A stricter copy of the kit's antenna deck, which counts a protection diode
only where the metal up to the layer in question already joins it, found no
violation in any of its 32 rules on the hand-off GDS with the lanes merged
(12 minutes). The skew within ``clk_acc`` is 0.647 ns against the limit of
0.7, with the spread inside the subtrees of 400 sinks left as it is.

.. image:: top_pass6.png
