.. ===========================================================================
.. top_pass5.rst  Fifth pass of the top level, the hand-off database
.. ===========================================================================

==========================================
Run top_pass5
==========================================

The fifth pass is ``make top-final`` at commit ``8357de1`` with 8 threads:
the flow to GDS in the variant ``base``, then three repair rounds (fast,
slow, slow) into the variant ``eco``, which the top hands off. It carries
the fixes that ``top_pass4`` called for: tie rows that turn their PWell
half to the banks, a buffer of its own for a register on a long clock net,
clock trunks routed again in each round, and a second slow round.

A trial before it
=================

The first attempt at the tie rows (trial ``p4c``, commit ``25f91de``) gave
each tie row the orientation that it needed, against the row grid. It
routed clean (0 violations at the 6th iteration), but the placement check
then found the tie rows of banks 2, 3 and 4 cut off from the grid::

  [WARNING PSM-0039] Unconnected instance wire24413/VSS at location (786.836um, 842.563um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

Their rails carried the opposite nets of the spine rows at the same
heights, and a tie row's rails reach the grid only through those. Each tie
row now takes the nearest row of the grid whose own orientation turns the
PWell half to the bank, one row further into the channel where needed.

In the same trial, placement estimates read ahead of the extracted
parasitics, meant to give the nets that a repair round changes a better
estimate, stopped the first round at its first repair::

  [ERROR EST-0104] inconsistent parasitics state

The rounds read the extracted parasitics alone again, as in ``top_pass4``.

Flow
====

Synthesis to GDS took 62 minutes, 28 of them in detailed routing. Global
routing again ended without overflow (5.84 m of wire). On the global
routes, setup read -0.54 ns before repair and -0.046 ns after it. Antenna
repair then placed 444 diodes for 440 nets, against none in ``top_pass4``,
and setup read -2.49 ns on a few endpoints (TNS -8.46 ns) with the diodes'
load, which the repair rounds took up.

The detailed router reached 0 violations at its 6th iteration. Two rounds
of antenna repair placed 42 and 1 diodes, and each further route ended at 0
violations.

Repair rounds
=============

The fast round found hold at -0.39 ns (TNS -51.4 ns) and repaired 11 slew,
22 fanout and 163 capacitance misses (54 buffers) and 672 hold endpoints
(677 buffers). Five registers got a clock sink buffer. Its route ended at
0 violations, and 38 diodes for the new wires needed one more clean route.
Hold at the fast corner then read +0.00 ns on the flow's constraints.

The first slow round, in its first attempt, also gave clock sink buffers to
five bank SRAMs (``A_CLK``), placed at the macros' origins at the west end
of their tie rows, and hold at the slow corner fell to -0.24 ns. Macros and
lanes are now left out of that step (commit ``2a796e4``), which leaves the
fast round's picks unchanged, and the two slow rounds were run again from
the fast round's database.

The first slow round, run again, repaired 95 slew, 2 fanout and 122
capacitance misses (55 buffers, 30 resized cells), setup at its one
missing endpoint (3 cells upsized, pins swapped on 2) and one hold
endpoint; 157 nets were routed again, 11 diodes and a further route
followed, both clean. On the flow's constraints setup then read +0.31 ns
and hold at the slow corner +0.11 ns. The second slow round found 54 slew
and 99 capacitance misses, of which the repair could buffer only a few (10
buffers, 4 resized cells, 32 nets routed again, 3 diodes). The rest are
nets routed far longer than the pin tree that the repair buffers along.
Setup then read +0.30 ns.

Sign-off
========

``signoff run`` on the hand-off database (``eco``), every check, 13 jobs::

  PASS lock, design, size, structure, placement, grid, crossings, equiv,
  parasitics, corners, bench, macros, exceptions, constrained, sdc,
  coverage, power, ir, rtl, gatesim, mutants
  OPEN electrical, slack
  SIGNOFF FAIL bd_top (not signed off): 23 passed; failed: routing,
  antenna, drc, lvs, clocks; open: slack, electrical, record
  figures: ... cell_area_um2=8.4047e+05 wire_length_um=4.8479e+06
  power_mw=240.94 setup_slack_ns=-1.0824 hold_slack_ns=-0.22738 ...

Routing, antenna, DRC (50 minutes, no marker), LVS and clocks passed every
item and failed only on their pending rows of ``top_pass3``, now removed.
Setup, hold and the electrical limits are open with the figures below, and
record because ``runs/signoff.csv`` holds no row for the top.

DRC of the flow's own database (``-D stage=base``, ``--only drc``, 5 jobs,
44 minutes) found no marker: the tie rows cleared NW.b1.

The worst setup path runs from ``u_sched.rnti_stage_space`` to
``u_xbar.ld_data[126]`` through ``_41607_``, which drives 773 fF of wire at
the slow corner. Both slow rounds tried to buffer it and failed::

  [WARNING RSZ-0075] makeBufferedNet failed for driver _41607_/Y

Its four endpoints miss by -1.08 ns. The shift-mode hold misses run from
the soft-symbol input ``s_llr_tdata[5]`` into the ingress FIFO and from
``u_apb.apb_prdata[0]`` to its port; the func-mode one is a bank SRAM data
pin at the fast corner (-0.025 ns), which the fast round had left at +0.00
ns on the flow's constraints. The trial ``top_pass4`` passed every slack
item with the same rounds, so these misses come from this placement's
diodes and long nets rather than from the method.

Flat timing with the four lanes (``make flat-timing``):

=======  ======  ==========  =========  ==========  ========  =========
Mode     Corner  Setup (ns)  Hold (ns)  Insertion   Skew      Crossing
=======  ======  ==========  =========  ==========  ========  =========
func     slow    -1.19       +0.140     5.680 ns    0.875 ns  0.766 ns
func     fast    +2.46       -0.045     2.520 ns    0.520 ns  0.476 ns
shift    slow    +10.84      -0.394     n/a         n/a       n/a
shift    fast    +18.57      -0.158     n/a         n/a       n/a
=======  ======  ==========  =========  ==========  ========  =========

The insertion delay and the skew within ``clk_acc`` now miss their limits
of 5.1 and 0.7 ns, against 5.037 and 0.581 ns in ``top_pass3``. Every
``clk_fe`` sink is clocked 5.49 to 5.54 ns after the pin, and the latest
``clk_acc`` sink is ``u_bank0.load_address[8]`` at 5.680 ns, while the
earliest ``clk_acc`` sink is at 4.805 ns. The tree was built and its
branches aligned on this placement as before (``balance_clock.tcl``);
why its branches came out later than in ``top_pass3`` has not been traced.

.. image:: top_pass5.png
