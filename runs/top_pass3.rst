.. ===========================================================================
.. top_pass3.rst  Third pass of the top level, on the wider die
.. ===========================================================================

==========================================
Run top_pass3
==========================================

The third pass rebuilt the top from synthesis with the scheduler's
registered ``lane_idle`` (commit ``d98f97b``), on the die and placement
density of ``top_floorplan2``, with hold repaired after the clock tree in
one session for each corner.

Tie rows
========

The first attempt stopped in antenna repair after global route, when
legalization found no site for two repeaters::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  hold25664
  [INFO DPL-0035]  wire24266
  [ERROR DPL-0036] Detailed placement failed.

Both stood in a bank tie row, the one row of sites along each bank's pin
edge, which the antenna diodes of the SRAM inputs then filled. A second row
for each bank did not help: the global placer had packed the bank slices'
write and read data registers into both rows (763 um of cells in a 784 um
row beside bank 3). Soft blockages over the tie rows now keep global
placement out of them and leave them to legalization, which fills them with
tie cells, repeaters and hold buffers only (693 um of 1,568 um beside bank 0
after placement). With the registers out of the tie rows the global-route
overflow fell from 1,679 to 299.

Antenna repair after global route then placed its 467 diodes but spent over
20 minutes rerouting the nets near the last overflows at the bank pin edges
(``GlobalRouter::updateDirtyRoutes``, seen in a stack sample), and was
stopped. Antenna repair is left out of this pass, after detailed routing
too (see below), and only the lane pin and port diodes are in.

Clock tree and hold
===================

The clock centre moved to (1131.4, 1117.0) um. The branches were aligned to
the ``clk_acc`` tree, the latest one (4,910 sinks):

==================  ======  ==============  =================
Group               Sinks   Arrival (ns)    Delay buffers
==================  ======  ==============  =================
``clk_acc``         4,910   4.396           0
lanes 1 and 3       1 each  4.36, 4.34      0
lanes 0 and 2       1 each  3.86, 3.84      4 each
``clk_fe``          165     3.26            9
==================  ======  ==============  =================

These are placement estimates at the slow corner without derating.

Hold was repaired in two sessions, fast corner first, to a margin of
0.08 ns on placement parasitics:

=======  ============  ===========  ==============  ============
Corner   Hold before   Hold after   Buffers         Setup after
=======  ============  ===========  ==============  ============
fast     -0.23 ns      +0.08 ns     1,379           +1.76 ns
slow     +0.09 ns      +0.09 ns     0               +0.21 ns
=======  ============  ===========  ==============  ============

Global route
============

With the clock nets and the lane pin and port diodes, 15 congestion
iterations::

  Metal2          255003         97580           38.27%             0 /  0 /  0
  Metal3          440851        193091           43.80%             1 /  0 /  9
  Metal4          629624        201963           32.08%             0 /  2 / 254
  Metal5          868437        179236           20.64%             2 /  0 / 36
  Total          2193915        671870           30.62%             3 /  2 / 299
  [INFO GRT-0018] Total wirelength: 5887836 um

All of it lies along the bank pin edges in the channels.

Detailed route
==============

The first detailed route (8 threads, at most 40 iterations) converged to
the bank pin edges and then only oscillated:

===========  ==========  ===========  ==========
Iteration    Violations  Iteration    Violations
===========  ==========  ===========  ==========
0            18,255      12           492
1            4,187       14           466
3            901         17           828
5            725         18           710
10           576         20           656
===========  ==========  ===========  ==========

At the 10th iteration 495 of the 576 were shorts, all of them in the bank
column, 411 on Metal4, most between a bank data net and ``VDD`` or ``VSS``
within a few microns of an SRAM pin edge::

  violation type: Short
    srcs: net:u_bank2.u_ram.write_data\[14\] net:VSS
    bbox = (613.8150, 681.5150) - (614.0250, 681.8050) on Layer Metal4

The SRAM's LEF obstructs Metal3 whole but Metal4 only in stripes beside its
upright supply pins, so the router reaches its Metal2 pins through the gaps.
A trial with a Metal4 obstruction over every bank (6 threads) gave the same
global route (299 overflow; the global router already counts Metal4 there
as blocked) and 622 violations at the 5th iteration against 725, still
shorts at the pin edges, now against the obstruction. It was stopped. The
crowding at the pin edges, where the tie rows, the repeaters and about 270
pins per bank share the first grid row of the channel, is the cause left
to the next pass.

The run was stopped at the 21st iteration and routed again from the same
global route with 12 threads for 17 iterations, without antenna
repair after it (that repair reruns the router from its violations).

The second route ended at its 17th iteration with 828 violations, one
iteration past the 466 of the 15th and 16th; the configuration now stops at
the 16th. Fill, the final report and the GDS followed.

Repair rounds on the routed database
====================================

The fast-corner round (``make top-eco``) found hold at -0.07 ns on 212
endpoints, 186 capacitance and 15 slew misses, and added 198 hold and 64
repair buffers. Its detailed route then stopped on wires that it read back
from the database::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(953.28, 2233.56)
    end=(953.76, 1749.6), layer Metal4 on net m_dci_tdata[0]

Every such net ends on a port or a lane pin. With the wires of those nets
removed too (3,669 nets in all), the first iteration counted 534,607
violations, and the round was stopped. Every net of the database still
carries the guides of the flow's global route (45,818 nets), and the router
assigned tracks to all of them over their stored wires. A third attempt
cleared the guides of the 42,149 nets that kept their wires, and counted
701,562 violations in its first iteration. Why the router takes up nets
that keep their wires was not found in the session. The stage stays in the flow as ``make top-eco``
and is not part of ``make top-final``.

Sign-off
========

``signoff run`` on the flow's routed database, every check but DRC
(``-D stage=base``, 8 jobs, 28 minutes)::

  SIGNOFF FAIL bd_top (not signed off): 17 passed; failed: gatesim, equiv,
  rtl, power, ir, goals, record; open: routing, antenna, lvs, slack, clocks,
  electrical; not applicable: frozen, rebuilt, faults; not run: drc

Gatesim, equiv, rtl, power, ir and goals failed only because their pending
rows from the first pass were still listed; every item passed, and the rows
are removed. Record fails because ``runs/signoff.csv`` holds no row for the
top. The figures against ``top_pass2``:

=====================  ==================  ==================
Figure                 ``top_pass2``       ``top_pass3``
=====================  ==================  ==================
Global-route overflow  18,911              299
Router violations      20,971              852
Shorts (sign-off)      3,999               226
Antenna nets           427                 462
Setup, func, slow      -2.78 ns            -1.95 ns
Hold, worst corner     -0.49 ns            -0.073 ns
Hold endpoints         up to 1,044         up to 14
Slew / capacitance     421 / 373           213 / 179
Clock slew, typical    322 ps at 9 pins    240 ps at 2 pins
Power                  not run             245.8 mW
IR drop                not run             0.16%
=====================  ==================  ==================

The worst setup path runs from ``u_sched.describe_level`` to
``u_sched.slot_mask`` through a ``sg13g2_nor3_1`` driving 148 fF at 2.87 ns
of slew and a ``sg13g2_inv_1`` driving 153 fF at 1.43 ns, on wires longer
than placement estimated. A repair of slew and capacitance on the routed
wires, which the repair rounds were to make, would buffer them.

Flat timing with the four lanes (``make flat-timing``):

=======  ======  ==========  =========  ==========  ========  =========
Mode     Corner  Setup (ns)  Hold (ns)  Insertion   Skew      Crossing
=======  ======  ==========  =========  ==========  ========  =========
func     slow    -2.42       -0.022     5.037 ns    0.581 ns  0.430 ns
func     fast    +2.14       -0.099     2.216 ns    0.342 ns  0.291 ns
shift    slow    +11.04      -0.022     n/a         n/a       n/a
shift    fast    +18.59      -0.099     n/a         n/a       n/a
=======  ======  ==========  =========  ==========  ========  =========

Insertion delay, skew within a domain and skew at crossing registers now
meet their limits of 5.1, 0.7 and 0.8 ns.

DRC ran on its own (``--only drc``, 41 minutes, 862 rules of the kit's
deck) and left 141 markers, all in the bank column: Metal4 spacing (M4.b
53, M4.e 18), Metal5 spacing (M5.b 30, M5.e 1), Via4 spacing (V4.b 30) and
Metal2 spacing (M2.b 8) at the SRAM pin edges, where the router left its
violations, and one NW.b1 (PWell width between NWell regions) at
(402.24, 1225.85) um beside the tie rows of bank 5.

A detailed route started on the unmodified routed database in a fresh
session, with no repair and no incremental global route, read its wires
back without DRT-1010 and counted 877 violations after its first iteration.
The same restart after the top's layer settings and an empty incremental
global route (``-start_incremental`` then ``-end_incremental``) counted the
same 877. The failures of the repair rounds therefore come from the repair
itself or from the way its changed nets lose their wires, which is where
the next pass looks.

.. image:: top_pass3.png
