.. ===========================================================================
.. top_commit1.rst  Top laid out again after the commit capture repair
.. ===========================================================================

==========================================
Run top_commit1
==========================================

The commit capture now waits only for a take point beat (commit
``5585948``), which changes ``llr_ingress``, ``apb_regs`` and ``bd_top``.
The top was therefore laid out again from synthesis, from an emptied top
build folder, on the sources of commit ``81b86d4`` and with the lane's views
of run ``lane_recovery3`` (the lane's sources have not changed since). Every
stage ran with 14 threads (``make top-final FLOW_CORES=14``). The first 17
repair rounds are the list of ``top_recovery7``, and rounds 18 to 23 ran on
the sources of ``be283f6``.

Synthesis gave 30,389 cells (30,182 before), and the top's scan chains grew
by the four slot marks to 1,444 flops each.

Global route
============

With the layer adjustments of ``top_recovery7`` (Metal2 0.55, Metal3 0.40)
the first global route of this placement ended with 48 overflows after 30
iterations, every one of them where the channels between banks 2 and 3 and
between banks 4 and 5 meet the spine (x 770 to 813 um), and the stage
stopped (GRT-0116). Trials on the same database with 4 threads read as
follows:

==============================================  ==========  ==========  ========
Adjustments                                     Overflow    Iterations  Wire, m
==============================================  ==========  ==========  ========
Metal2 0.55, Metal3 0.40 (control)              25          30          5.96
the same, and Metal2 0.30, Metal3 0.20 over     1,640       20 of 30,   n/a
the channel mouths by region                                stopped
Metal2 0.50, Metal3 0.35                        0           10          5.43
==============================================  ==========  ==========  ========

Set by region, the lower adjustments made the mouths worse, as if the
region's figure came on top of the layer's instead of in its place, which
was not looked into further. At 0.50 and 0.35 for the whole die the route
ended without overflow, and ``flow/bd_top/config.mk`` holds those values
(commit ``81b86d4``). In the flow's own global route they gave 0 overflows
after 11 iterations, Metal2 at 45.1%, Metal3 47.3%, Metal4 39.4% and Metal5
19.6%, 5.57 m of wire and no clock net on a detour. After the repairs on
global routes the flow's report (both corners loaded) read setup -1.25 ns
and hold -2.34 ns.

Detailed routing had 21,537 violations after its first pass and none after
its eighth, with 4.73 m of wire. The antenna repairs then placed 182 and 21
diodes, each followed by a route that ended clean, and left three nets over
the rule, which the first repair round's antenna repair took.

Repair rounds
=============

The round table (``rounds.txt`` in the variant's reports; setup and hold at
the round's corner, as the round and its extraction read them)::

  Round  Kind       Corner  Inserted  Resized  Rerouted    Setup    Setup     Hold     Hold  Pins over  Nets in
                               cells    cells      nets   before    after   before    after    a limit  a margin
  1      tree       slow           3        0        18   -0.209   -0.195   -0.042   -1.406          6       146
  2      align      slow         753        0       103   -0.195   -0.333   -1.406   -0.944          6       148
  3      trim       slow           0        0        53   -0.333   -0.259   -0.944   -0.158          6       149
  4      fast       fast        1147        0      1129   +2.062   +2.056   -0.124   -0.037          1         4
  5      slow       slow         160       14       125   -3.694   +0.048   +0.090   -0.222          3        24
  6      slow       slow          30        3        35   +0.048   +0.045   -0.222   +0.093          6        10
  7      fast       fast          81        0        92   +2.054   +2.054   -0.072   +0.072          2         3
  8      slow       slow          12        1        19   +0.040   +0.040   +0.096   -0.328          3         9
  9      slow_if    slow           9        0        18   +0.040   +0.040   -0.328   +0.096          2         9
  10     slow_if    slow           8        0        17   +0.040   +0.040   +0.096   +0.096          3         6
  11     sram       slow           4        0        18   +0.040   +0.040   +0.096   +0.096          3         6
  12     hold       fast           4        0        18   +2.054   +2.054   +0.066   +0.080          1         3
  13     slow       slow           7        0        15   +0.040   +0.040   +0.096   +0.096          1         5
  14     hold       fast           0        0         0   +2.054   +2.054   +0.080   +0.080          0         1
  15     fanout     slow           0        0         0   +0.040   +0.040   +0.096   +0.096          1         5
  16     sram_near  slow           1        0        15   +0.040   +0.040   +0.096   +0.096          0         4
  17     hold       fast           0        0         0   +2.054   +2.054   +0.080   +0.080          0         0

The 17 rounds took about 77 minutes and the whole ``make top-final`` from
the global route 104. Rounds 14, 15 and 17 changed nothing. Round 5 read
-3.694 ns at the slow corner after the fast round's hold cells and took it
to +0.048 ns. Round 8 buffered SRAM outputs and left one hold miss at the
slow corner (-0.328 ns at ``u_bank1.u_ram.u_sram/A_DIN[12]``), which round 9
mended with one hold buffer. After round 16 no pin was over a slew or
capacitance limit. At the slow corner setup read 0.47 ns below that of
``top_recovery7`` at round 1 (-0.209 against +0.260 ns) and ended above it
(+0.040 against +0.013 ns).

After round 3 the flat clock report (``scripts/clock_report.tcl``, mode
``func``, on the round's netlist and slow extraction with the lanes'
routed netlist and slow extraction) gave an insertion delay of 4.606 ns,
0.545 ns of skew (``clk_acc``; ``clk_vit`` 0.419 ns, ``clk_fe`` 0.313 ns,
``pclk`` 0.496 ns) and 0.347 ns at the largest crossing.

Floorplan and scan
==================

On the placed top the floorplan check (``make top-check``) passed all 36
items: 50.2% of the 1,240,302 um2 of placeable rows, 54.9% with 58,616 um2
of repair and tree cells, and four scan chains of 1,444 flops each.
``make scan-shift-top`` passed all 48 of its items (328 s).

Sign-off after round 17
=======================

``signoff run signoff/bd_top.toml -j 12 --record --out build/signoff/bd_top``
ran every check on the hand-off database of the first 17 rounds (23
minutes), with the lane's report of run ``lane_recovery3``::

  SIGNOFF PASS bd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures, which the final run's replaced in ``runs/signoff.csv``,
differ from those of the final run (section Sign-off) only in setup
(+0.040 ns, the same path), hold in mode ``shift`` (+0.065 ns, the same
path), the worst capacitance (57.65 fF at an SRAM data output) and the
cell area (858,580 um2).

The extra benches run only in the coverage and mutant checks, so the
port testbench's runs ``commit_hold`` and ``commit_enable`` ran there, on
the RTL.

Flat timing after round 17
==========================

``make handoff-sdc`` and ``make flat-timing`` on both sign-off runs'
netlists and parasitics (the lane's from ``lane_recovery3``) then passed
seven of the nine checks and failed two::

  FLAT func slow setup 0.0397 hold 0.1382 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func slow insertion 4.897 skew 0.747 crossing 0.569 sinks 19888 FAIL
  FLAT func typ setup 1.5402 hold 0.1261 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func typ insertion 3.213 skew 0.568 crossing 0.422 sinks 19888 PASS
  FLAT func fast setup 2.1468 hold 0.059 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func fast insertion 2.256 skew 0.443 crossing 0.308 sinks 19888 PASS
  FLAT shift slow setup 11.3536 hold 0.096 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift typ setup 15.7628 hold 0.0266 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift fast setup 18.272 hold -0.0131 tns 0.0000 -0.0131 unannotated 0 FAIL

``clk_acc`` spread from 4.149 ns (``u_bank1.read_enable``) to 4.897 ns
(``u_apb.act_cand[210]``), against 0.545 ns after round 3. Eighteen sinks
came after 4.65 ns. The fourth-level buffer
``clkbuf_4_15_0_u_apb.g_act[0].u_gate.gated_clk`` of search space 0's
active set, at y 1,635 um, drives three of its six loads 650 to 750 um
south of it, which saw 0.51 ns of slew and arrived 0.25 ns after the near
loads. A slow round had put a sink buffer (``clock_sink27074``) at the far
end ahead of ``act_cand[210]``, which took 0.617 ns with its input wire,
and the DCI FIFO entries ``entry_q[725]``, ``[727]`` and ``[660]`` sat behind
sink buffers 500 um from the leaf buffer of their gate's subtree. The same
figures came from the flow's own extraction of round 16, so the rounds
after the alignment, not the extraction, moved these sinks. The hold miss
is the path from ``u_ingress.fifo_data[50]`` to ``scan_out[3]``, which
sign-off read at +0.084 ns: the hand-off SDC counts the port budget from
the mean clock arrival at the top's registers, and sign-off from one
register near it, about the 5% derate on a 1.9 ns arrival apart.

Two round trials on round 16's database, each followed by its route and
extraction and read by the flat clock report as above, did not close the
skew. A second trim round removed one delay buffer from each of 30 groups
and left 0.701 ns of skew, with hold at -0.057 ns at the slow corner at
four endpoints. The far-cluster split of ``eco_clock_split.tcl`` (400 um,
200 um radius, 8 loads a buffer) split 65 nets and left 0.810 ns, as in
its first trial.

Last rounds
===========

Commits ``44be3e4`` and ``be283f6`` append six rounds to the list: a late
round (``eco_clock_late.tcl``), a slow and a hold round, a ports round
(``eco_port_delay.tcl``) for ``scan_out[3]``, and an SRAM round and a hold
round. ``make top-eco FLOW_CORES=14`` reused rounds 1 to 17 by their keys
and ran the rest::

  Round  Kind       Corner  Inserted  Resized  Rerouted    Setup    Setup     Hold     Hold  Pins over  Nets in
                               cells    cells      nets   before    after   before    after    a limit  a margin
  18     late       slow           0        0        17   +0.040   +0.040   +0.096   +0.054          0         4
  19     slow       slow           6        0        18   +0.040   +0.040   +0.054   +0.096          1         3
  20     hold       fast          33        0        47   +2.054   +2.054   +0.023   +0.079          1         1
  21     ports      slow           1        0        15   +0.010   +0.010   +0.096   +0.096          1         3
  22     sram_near  slow           1        0        15   +0.010   +0.010   +0.096   +0.096          0         2
  23     hold       fast           2        0        16   +2.054   +2.054   +0.079   +0.080          0         0

The late round took one delay buffer out of each of three chains: ahead
of the subtree of ``clkbuf_4_15_0`` in search space 0's active set (23
sinks, latest 0.147 ns past the bound, 0.177 ns gained) and ahead of the
gates of DCI FIFO entries 11 and 10 (58 sinks each, 0.070 and 0.039 ns
past, 0.161 and 0.129 ns gained). On round 19's database the flat clock
report read 0.586 ns of ``clk_acc`` skew, 4.736 ns of insertion delay and
0.472 ns at the largest crossing. The clocks that moved earlier cost hold
at the fast corner (+0.023 ns after round 19), and round 20's 33 delay
cells cost 0.030 ns of setup at the slow corner (+0.010 ns after it). Round
19 had left ``u_bank7.u_ram.u_sram/A_DOUT[50]`` at 0.09 pF against its
0.064 pF limit, which round 22 took back under it. The first form of the
ports round stopped at its start (STA-0100, the timer's ``get_nets``
takes no port) and was mended before it ran again. The slow corner was not
read by the flow after round 23, whose two delay cells are at fast-corner
hold endpoints.

Sign-off
========

``signoff run signoff/bd_top.toml -j 13 --record --out build/signoff/bd_top``
ran every check on the hand-off database of the 23 rounds (20 minutes),
with the lane's report of run ``lane_recovery3``::

  SIGNOFF PASS bd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It wrote its figures into ``runs/signoff.csv`` in place of those of
``top_recovery7``. From its report:

==============================  ============================================
Item                            Figure
==============================  ============================================
Setup, mode ``func``, slow      +0.010 ns, ``u_sched.describe_level[1]`` to
                                ``u_sched.load_last[8]``; typical +1.407 ns,
                                fast +2.055 ns
Hold, mode ``func``             +0.080 ns at the fast corner
                                (``u_bank5.write_data[42]`` to the SRAM's
                                ``A_DIN[42]``), +0.138 ns slow
Hold, mode ``shift``            +0.062 ns at the fast corner
                                (``apb_pwdata[0]`` to ``u_apb.pend_rnti[48]``);
                                outputs +0.136 ns (``m_dci_tdata[3]``)
Slew, capacitance, fanout       0 pins over at any corner; worst capacitance
                                55.75 fF of 64 at an SRAM data output
DRC, LVS, routing, antenna      0 markers of the kit's 862 rules; LVS, routing
                                and antenna checks passed
Static IR drop                  0.162% on VSS, 0.122% on VDD (limit 1.5%)
Power                           173.3 mW on the top bench workload at the
                                typical corner, each lane counted at the
                                36.1 mW of its own run
Gate-level runs                 24 of 24 passed
Mutants                         28 of 30 caught, 16 of 20 in control logic
Coverage                        1,220 of 1,220 lines, 417 of 417 branches
Throughput goal                 11,716 clk_vit cycles (limit 13,824)
Cells after synthesis           30,389
Cell area, wire                 859,190 um2, 4.82 m
==============================  ============================================

The 0.030 ns of setup that round 20's hold cells took leave the slow corner
at +0.010 ns, the thinnest margin of the run. The worst path runs inside
the scheduler, from the level that a candidate header describes to the
last-beat flag of a bank load.

Flat timing
===========

``make handoff-sdc`` and ``make flat-timing`` then read both sign-off runs'
netlists and parasitics (the lane's from ``lane_recovery3``) and passed all
nine checks (6 minutes)::

  FLAT func slow setup 0.0098 hold 0.1381 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func slow insertion 4.736 skew 0.586 crossing 0.472 sinks 19888 PASS
  FLAT func typ setup 1.5402 hold 0.1258 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func typ insertion 3.112 skew 0.469 crossing 0.337 sinks 19888 PASS
  FLAT func fast setup 2.1468 hold 0.0606 tns 0.0000 0.0000 unannotated 0 PASS
  CLOCKS func fast insertion 2.188 skew 0.389 crossing 0.239 sinks 19888 PASS
  FLAT shift slow setup 11.318 hold 0.0957 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift typ setup 15.7455 hold 0.1029 tns 0.0000 0.0000 unannotated 0 PASS
  FLAT shift fast setup 18.2663 hold 0.0406 tns 0.0000 0.0000 unannotated 0 PASS

At the slow corner::

  clk_vit   14112    4.128    4.549    0.422  PASS
  clk_acc    4904    4.150    4.736    0.586  PASS  latest u_apb.act_cand[210]
  clk_fe      166    4.203    4.611    0.408  PASS
  pclk        706    3.620    4.089    0.469  PASS

The table below sets the head's figures against those of
``top_recovery7``.

==================================  ==================  ==================
Figure                              ``top_recovery7``   ``top_commit1``
==================================  ==================  ==================
Setup, slow (sign-off)              +0.103 ns           +0.010 ns
Hold, fast (sign-off)               +0.036 ns           +0.062 ns
Insertion delay (flat, slow)        4.957 ns            4.736 ns
Skew in a domain (flat, slow)       0.676 ns            0.586 ns
Skew at crossings (flat, slow)      0.413 ns            0.472 ns
Global route wire                   5.77 m              5.57 m
Cell area                           853,730 um2         859,190 um2
Power                               173.4 mW            173.3 mW
==================================  ==================  ==================

Hand-off views and own checks
=============================

``make handoff`` wrote the views of both levels into ``build/handoff/``
from these results (5 minutes), and ``make handoff-check`` passed all four
of its items: the abstract LEF against the routed database, and the top's
timing model at each corner against flat timing (largest difference
0.007 ns, at ``m_dci_tdata[45]``). The floorplan check and ``make
scan-shift-top`` ran on this build's placed database (section Floorplan and
scan), and the lane's own checks in run ``lane_recovery3``. In a clean
clone of ``81b86d4`` with an empty home folder, ``make ci`` passed four of
its seven parts (lock, model, and the function runs of both levels) and
failed the other three, since that shell's environment also lacked
``PDK_ROOT`` and ``FLOW_HOME``. Run again with those two set as the machine
sets them, the three (``make self-tests``, the lane's flow through
placement with its checks, and the top's early sign-off) passed. The
integration notes were not brought up to these views: their figures stay
release 1.0's.

Not run
=======

One ``make signoff`` from a clean checkout of the head, which would build
both levels and run every check in one command, was not run. The slow
corner was not read by the flow after round 23, only by sign-off. Setup
holds by +0.010 ns at the slow corner, and no round was added to win it
back.
