.. ===========================================================================
.. top_recovery7.rst  Top rebuilt on a replaced machine, clocks aligned below the gates
.. ===========================================================================

==========================================
Run top_recovery7
==========================================

The top was built from an empty build folder on a replaced machine, from
the sources of commit ``8cbe23d`` (the port repairs of ``16aa60b``, clock
nets on Metal4 and Metal5), with the lane's views of run
``lane_recovery3``. The stages ran with the thread counts of run
``top_recovery6``: synthesis to both hold sessions with 10 threads
(``make -f flow/flow.mk top-cts top-hold FLOW_CORES=10``, 6 minutes),
global route with 11 (12 minutes) and ``make -f flow/flow.mk top-final
FLOW_CORES=14`` from there (detailed route 17 minutes).

Floorplan and scan
==================

On the placed top the floorplan check (``make top-check``) passed all 36
items: 50.1% of the 1,240,302 um2 of placeable rows, 54.8% with 59,057 um2
of repair and tree cells, and four scan chains of 1,443 flops each.
``make scan-shift-top`` passed all 48 of its items (288 s).

Global and detailed route
=========================

Global route ended without overflow, with Metal2 at 47.0% of its
resources, Metal3 51.3%, Metal4 40.7% and Metal5 24.7%, 5.77 m of wire,
and one clock net reported on a detour. After the repairs on global routes
the flow's report (both corners loaded) read setup -0.59 ns and hold
-3.29 ns. These are near but not equal to the figures of the second global
route of ``top_recovery6`` (Metal3 51.5%, setup -0.51 ns, hold -3.82 ns,
two clock nets on detours): that run's base stages did not all run on one
commit, so this database is a build of its own.

Detailed routing had 20,334 violations after its first pass and none after
its ninth, with 4.80 m of wire (Metal2 0.88 m, Metal3 1.52 m, Metal4 1.42 m,
Metal5 0.99 m). The antenna check then found 92 violations; after 140
diodes and a second route (none left after its fourth pass) it found 4,
and after 7 more diodes and a third route none.

Rounds of the previous list
===========================

The repair rounds of commit ``8cbe23d`` ran on this database with 14
threads. Their table up to round 12, where they were stopped::

  Round  Kind     Corner  Inserted  Resized  Rerouted    Setup    Setup     Hold     Hold  Pins over  Nets in
                             cells    cells      nets   before    after   before    after    a limit  a margin
  1      tree     slow           3        0        18   +0.260   +0.107   -1.158   -1.206          8       142
  2      align    slow         395        0        78   +0.107   +0.233   -1.206   -0.497          8       143
  3      trim     slow           0        0        32   +0.233   +0.230   -0.497   -0.394          8       142
  4      fast     fast        1211        0      1179   +2.601   +2.601   -0.483   -0.180          1         1
  5      slow     slow         163        3        86   -0.571   +0.175   +0.031   -0.333          3        21
  6      slow     slow          30        0        28   +0.175   +0.175   -0.333   +0.091          2         7
  7      fast     fast         117        0       130   +2.281   +2.285   -0.182   +0.023          1         2
  8      slow     slow          10        0        16   +0.183   +0.183   +0.136   +0.090          2         6
  9      slow_if  slow           7        0        16   +0.183   +0.183   +0.090   +0.090          3         5
  10     slow_if  slow           6        0        15   +0.183   +0.183   +0.090   +0.090          2         4
  11     sram     slow           4        0        18   +0.183   +0.183   +0.090   +0.090          2         5
  12     hold     fast           8        0        22   +2.285   +2.285   +0.017   +0.080          2         2

After round 3 the flat clock report (``scripts/clock_report.tcl``, mode
``func``, on the round's netlist and slow extraction with the lanes'
routed netlist and slow extraction) gave:

=========  ===============  ========
Clock      min to max, ns   skew, ns
=========  ===============  ========
clk_vit    4.267 to 4.746   0.479
clk_acc    4.349 to 5.570   1.221
clk_fe     4.405 to 4.561   0.156
pclk       4.110 to 4.392   0.282
=========  ===============  ========

with the largest crossing 1.056 ns. As in ``top_recovery6``, the latest
``clk_acc`` sink was ``u_apb.act_rmax_log2[4]``, below the gate of the
active set of search space 1.

Where the clk_acc spread lies
=============================

The arrivals of every ``clk_acc`` register group were read on the flow's
routed database with its slow extraction, each gated tree also split into
the subtrees of at most 64 sinks below its gate. The gated trees of the two
active sets (409 sinks each) and of the staged set (667 sinks) span the
spine from y 89 to 2,074 um. Each has 16 subtrees at the tree builder's
fourth level, and within a subtree the sinks lie within 0.02 to 0.33 ns of
each other, but the subtrees whose sinks lie along 1.3 mm of the spine's
middle (y 550 to 1,940 um) arrive late (on round 1's database): subtree ``clkbuf_4_8_0`` of search
space 1's active set 1.05 ns after that gate's other subtrees, and four
subtrees of the staged set 0.3 to 0.8 ns after the rest. The alignment
delayed each gate as a whole to the median of its sinks, so those subtrees
stayed late by as much. On the main ``clk_acc`` tree the subtrees of up to
400 sinks were aligned as wholes, and one leaf of a 274-sink subtree,
``clkbuf_leaf_354_clk_acc`` (registers of ``u_sched.result_data`` near the
lanes), came 0.4 to 0.5 ns after the subtree's median, behind a 0.39 to
0.48 pF net.

Alignment trials
================

The alignment was run again on round 1's database with changed copies of
``align_clock.tcl``, each followed by the round's own route and
extraction, then the trim round where given, and read by the flat clock
report as above. They ran with 4 threads, beside other sessions:

=========================================  =======  =========  ========  ========  ========  =========
Alignment                                  Buffers  Trim       Insert.   Skew      Crossing  clk_acc
                                                                 ns        ns        ns
=========================================  =======  =========  ========  ========  ========  =========
Round list of ``8cbe23d`` (rounds 2, 3)    395      yes        5.570     1.221     1.056     fail
Gates split at 64, each subtree delayed    799      no         5.132     0.931     0.681     fail
  the same                                 799      yes        4.934     0.744     0.483     fail
  then a second alignment and trim         +115     yes        4.930     0.714     0.304     fail
Every gate and subtree split to 16 sinks   2,086    no         5.272     1.978     0.852     fail
Gates split at 64 below a gate delay,      820      yes        4.749     0.530     0.249     pass
main tree in subtrees of 100
=========================================  =======  =========  ========  ========  ========  =========

Splitting a gated tree and delaying each subtree on its own removes the
gate's spread, since the late subtrees set the gate's delay. Split finer,
the delay buffers put at a leaf's input hide the leaf's own wire from the
alignment, which reads the extracted wires of the nets as they were, and
the result was worse (a leaf of ``u_sched.result_data`` 0.66 ns late behind
its new buffer's input wire). Splitting every gate at 32 sinks with each
subtree delayed on its own took 2,178 buffers, and that trial was stopped.
The retained form, commit ``4dda953``, delays the gate until its latest
subtree meets the target, so that the subtrees share the gate's delay, and
splits clk_acc's own tree into subtrees of at most 100 sinks. The trial of
the last row trimmed the subtrees alone. Run in the round list with
``4dda953``, the trim round also trimmed each such gate by its latest
subtree, which took the gate's other subtrees ahead of the target: 0.674 ns
of ``clk_acc`` skew after round 3 (earliest sink 4.033 ns). Commit
``d500769`` trims a gate only by what its earliest subtree is late, and
round 3 then gave the trial's 0.530 ns again (0 cells added, 59 nets routed
again, setup +0.154 to +0.181 ns, hold -0.586 to -0.212 ns at the slow
corner).

Rounds with the alignment below the gates
=========================================

``make -f flow/flow.mk top-eco FLOW_CORES=14`` on the sources of commit
``d500769`` reused round 1 by its key and ran the other sixteen rounds of
the list (the base stages had run on ``8cbe23d``; the tree step also reads
``align_clock.tcl``, but sets no gate limit, and the two commits change
nothing there), then the hand-off's report and GDS (80 minutes, with a CI run of the head
beside it for 17 of them). The round table (``rounds.txt`` in the variant's
reports; setup and hold at the round's corner, as the round and its
extraction read them)::

  Round  Kind       Corner  Inserted  Resized  Rerouted    Setup    Setup     Hold     Hold  Pins over  Nets in
                               cells    cells      nets   before    after   before    after    a limit  a margin
  1      tree       slow           3        0        18   +0.260   +0.107   -1.158   -1.206          8       142
  2      align      slow         820        0       102   +0.107   +0.154   -1.206   -0.586          8       143
  3      trim       slow           0        0        59   +0.154   +0.181   -0.586   -0.212          8       143
  4      fast       fast        1150        0      1130   +2.599   +2.593   -0.207   -0.077          1         5
  5      slow       slow         183        4       111   -0.694   +0.144   -0.030   -0.361          1        27
  6      slow       slow          38        0        33   +0.144   +0.141   -0.361   +0.059          1         7
  7      fast       fast          93        0        14   +2.417   +1.993   -0.075   +0.033          1         1
  8      slow       slow          16        2        24   -0.035   +0.013   +0.097   +0.097          3        10
  9      slow_if    slow          12        0        16   +0.013   +0.013   +0.097   +0.097          3         5
  10     slow_if    slow           7        0        15   +0.013   +0.013   +0.097   +0.097          3         5
  11     sram       slow           3        0        17   +0.013   +0.013   +0.097   +0.097          2         5
  12     hold       fast          13        0        27   +1.997   +1.997   +0.024   +0.080          2         2
  13     slow       slow           7        0        16   +0.013   +0.013   +0.097   +0.097          3         5
  14     hold       fast           0        0         0   +1.997   +1.997   +0.080   +0.080          2         3
  15     fanout     slow           0        0        15   +0.013   +0.013   +0.097   +0.097          3         5
  16     sram_near  slow           4        0        18   +0.013   +0.013   +0.097   +0.097          0         1
  17     hold       fast           5        0        19   +1.997   +1.997   +0.077   +0.077          0         0

Round 14 changed nothing, and its route and extraction were left out. The
fast rounds' hold cells cost the slow corner's setup: round 7 left the
slow corner at -0.035 ns, which round 8 took back to +0.013 ns, and no
slow round follows round 17, whose five delay cells the slow corner was not
read after. After round 16 no pin was over a slew or capacitance limit.

Sign-off
========

``signoff run signoff/bd_top.toml -j 12 --record`` ran every check on the
hand-off database of the rounds (22 minutes), with the lane's report of
run ``lane_recovery3``::

  SIGNOFF PASS bd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It wrote its figures into ``runs/signoff.csv`` in place of release 1.0's.
From its report:

==============================  ============================================
Item                            Figure
==============================  ============================================
Setup, mode ``func``, slow      +0.103 ns, ``div_sync`` to
                                ``u_clk_rst.phase_q[1]``; typical +1.374 ns,
                                fast +2.071 ns
Hold, mode ``func``             +0.067 ns at the fast corner
                                (``s_llr_tdata[22]`` to
                                ``u_ingress.fifo_data[22]``), +0.149 ns slow
Hold, mode ``shift``            +0.036 ns at the fast corner
                                (``apb_pwdata[17]`` to ``u_apb.hop_word[17]``)
Slew, capacitance, fanout       0 pins over at any corner; worst capacitance
                                56.35 fF of 64 at an SRAM data output
DRC, LVS, routing, antenna      0 markers of the kit's 862 rules; LVS, routing
                                and antenna checks passed
Static IR drop                  0.166% on VDD, 0.143% on VSS (limit 1.5%)
Power                           173.4 mW on the top bench workload at the
                                typical corner, each lane counted at the
                                36.1 mW of its own run
Gate-level runs                 24 of 24 passed
Mutants                         28 of 30 caught, 16 of 20 in control logic
Coverage                        1,209 of 1,209 lines, 413 of 413 branches
Throughput goal                 11,716 clk_vit cycles (limit 13,824)
Cells after synthesis           30,182
Cell area, wire                 853,730 um2, 4.87 m
==============================  ============================================

Flat timing
===========

``make handoff-sdc`` and ``make flat-timing`` then read both sign-off
runs' netlists and parasitics (the lane's from ``lane_recovery3``) and
passed all nine checks (5 minutes)::

  FLAT func slow setup 0.1292 hold 0.1488 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func slow insertion 4.957 skew 0.676 crossing 0.413 sinks 19884 PASS
  FLAT func typ setup 1.5701 hold 0.1246 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func typ insertion 3.216 skew 0.529 crossing 0.316 sinks 19884 PASS
  FLAT func fast setup 2.1863 hold 0.0772 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func fast insertion 2.302 skew 0.454 crossing 0.282 sinks 19884 PASS
  FLAT shift slow setup 13.2016 hold 0.0975 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift typ setup 16.8747 hold 0.0997 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift fast setup 18.9588 hold 0.0473 tns 0.0000 0.0000 unannotated 0 PASS

At the slow corner::

  clk_vit   14112    4.281    4.957    0.676  PASS  latest u_clk_rst.phase_q[1]
  clk_acc    4900    4.185    4.789    0.605  PASS
  clk_fe      166    4.411    4.695    0.284  PASS
  pclk        706    4.196    4.437    0.241  PASS

With sign-off's parasitics ``clk_acc`` spreads 0.08 ns wider than on the
flow's extraction after round 3 (0.530 ns), and the widest domain is now
``clk_vit``, whose latest sink, the phase counter's ``phase_q[1]``, also
sets the insertion delay: 0.024 ns and 0.143 ns are left of the skew and
insertion limits.

Hand-off views and own checks
=============================

``make handoff`` wrote the views of both levels into ``build/handoff/``
from these results (4 minutes), and ``make handoff-check`` passed all four
of its items: the abstract LEF against the routed database, and the top's
timing model at each corner against flat timing. The other own checks ran
on this build's placed databases before the rounds: the floorplan check and
``make scan-shift-top`` (section Floorplan and scan), and the lane's in run
``lane_recovery3``. ``make self-tests`` (the four-state check, 16 items,
and its negative test, 2 items) passed on the head's RTL. The integration
notes were not brought up to these views: their figures stay release
1.0's.

Not run
=======

One ``make signoff`` from a clean checkout of the head, which would build
both levels and run every check in one command, was not run. The slow
corner was not read by the flow after round 17, only by sign-off.
