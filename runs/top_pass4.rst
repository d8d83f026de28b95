.. ===========================================================================
.. top_pass4.rst  Fourth pass of the top level, wider bank channels
.. ===========================================================================

==========================================
Run top_pass4
==========================================

The fourth pass rebuilt the top from synthesis at commit ``c2b4653`` (RTL
as frozen at ``d98f97b``), with wider bank channels, routing blockages over
the banks, repair on the global routes and antenna repair. It ran as the
flow variant ``p4a`` with 6 threads, 55 minutes from synthesis to GDS, and
then carried the repair rounds on the routed database to a clean route for
the first time. A variant with 130.20 um channels was started beside it
and stopped in its detailed route once ``p4a`` had routed clean.

Cause
=====

In ``top_pass3`` every one of the 613 router violations that sat in the
bank column lay over a bank, 2 to 48 um inside its pin edge, and most of
them at the east end of the banks, where all the bank nets of a channel
turn towards the spine::

  violation type: Short
    srcs: net:u_bank1.u_ram.write_data\[16\] net:VDD
    bbox = (519.7400, 316.1150) - (519.9400, 319.7650) on Layer Metal4

A 70.14 um channel offers about 83 horizontal global-route tracks on
Metal3 (half reserved) and 142 on Metal5 (15% reserved), against about 266
nets of two banks. The global router therefore took the rest over the
banks, on Metal5 (which the previous layer settings opened there) and
through the gaps of Metal4 between the SRAMs' upright supply pins. There
the detailed router met the macro grid's Metal5 stripes, their via arrays
and the supply pins themselves, and left shorts.

Fix
===

* Channels of 110.04 um (section 7.2 of the specification gives the track
  count), so that the bank column ends at 2034.72 um, 188 um below the
  core's top edge.
* Routing blockages on Metal4 and Metal5 over every bank
  (``bank_blockages.tcl``) from global routing to the end of detailed
  routing, removed before fill so that the GDS carries none. The global
  router's top layer is Metal5 again.
* Slew, capacitance and setup repaired on the global routes
  (``post_global_route.tcl``), antenna repair after global and detailed
  routing.

Global and detailed route
=========================

Global routing ended without overflow after 19 congestion iterations::

  Metal2          257880        101376           39.31%             0 /  0 /  0
  Metal3          440144        197948           44.97%             0 /  0 /  0
  Metal4          637367        205525           32.25%             0 /  0 /  0
  Metal5          725036        155824           21.49%             0 /  0 /  0
  Total          2060427        660673           32.06%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5819688 um

On the global routes, setup read -0.63 ns (TNS -73.0 ns). Repair of 48
slew, 4 fanout and 64 capacitance misses (105 buffers, 23 resized cells)
and of setup (31 cells upsized) left +0.03 ns. The antenna check on the
global routes found no violation.

The detailed router reached 0 violations at its 23rd iteration (22
minutes on 6 threads):

===========  ==========  ===========  ==========
Iteration    Violations  Iteration    Violations
===========  ==========  ===========  ==========
0            16,877      4            16
1            3,335       7            1
2            3,024       8 to 22      1
3            130         23           0
===========  ==========  ===========  ==========

The antenna check then found 28 nets, the repair placed 49 diodes, and a
second route ended at 0 violations with no antenna violation left.

Sign-off before the repair rounds
=================================

``signoff run`` on the routed database (``-D stage=p4a``, layout and
timing checks, 5 jobs, 12 minutes)::

  SIGNOFF FAIL bd_top (not signed off): 12 passed; failed: routing,
  antenna, lvs, goals; open: slack, clocks, electrical

Routing, antenna and LVS passed every item and failed only on their pending
rows. Goals failed because the bench did not run in this selection. The
remaining misses:

=====================  ==================  ==================
Figure                 ``top_pass3``       ``p4a``
=====================  ==================  ==================
Global-route overflow  299                 0
Router violations      852                 0
Shorts (sign-off)      226                 0
Antenna nets           462                 0
LVS                    2 shorts            clean
Setup, func, slow      -1.95 ns            -0.039 ns (4 ends)
Hold, slow             -0.009 ns           -0.382 ns (shift)
Hold, fast             -0.073 ns           -0.248 ns (shift)
Slew / capacitance     213 / 179           123 / 62 (slow)
Clock slew, typical    240 ps at 2 pins    226 ps at 1 pin
Power                  245.8 mW            245.1 mW
=====================  ==================  ==================

The worst hold paths are scan hops whose launch and capture registers sit
on different branches of the tree, for example from a ``pclk`` register to
a ``clk_acc`` register under ``tclk``::

  4.0852 ^ u_apb.pend_rnti[36]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
  5.2159 ^ u_dci.entry_q[5][13]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
  -0.3815 slack (VIOLATED)

The flow's own constraints time these hops (``tclk`` and its copies behind
the gates), and a session on the routed database read -0.25 ns on the same
path, so the miss comes from the change of the clock branches from
placement estimates to routed wires, which the repair rounds take up.

DRC ran on its own (``--only drc``, 4 jobs, 40 minutes) and left one
marker, NW.b1 (PWell width between NWell regions of different nets, 1.8
um) at (402.24, 740.08) um, above the pin edge of bank 2. The NWell of the
tie cells began at 740.49 um, 0.83 um above the NWell of the SRAM's edge
fill cells (``RSC_IHPSG13_FILLCAP8``, to 739.665 um). The tie row above
bank 2 lay on the row grid's flipped orientation, with its NWell half
towards the bank. Each tie row now takes the orientation that turns its
PWell half to its bank (``rows.tcl``).

Repair rounds on the routed database
====================================

The cause of the failures in ``top_pass3`` was found by halving the round.
A round with no extraction in its session, on the same database, read its
wires back cleanly and counted 1,128 violations after its second
iteration. A database written after ``extract_parasitics`` alone, read by
a fresh router, failed at once::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42.48, 242.87)
    end=(42.72, 243.18), layer Metal2 on net net51

The rounds now read their parasitics from a session of their own
(``eco_extract.tcl``), the flow's ``6_final.spef`` for the first round. On
``p4a`` the fast round repaired 122 capacitance, 21 fanout and 2 slew
misses and 580 hold endpoints (37 and 553 buffers) and routed clean in
five iterations; 14 antenna nets got 18 diodes and a clean route. Hold at
the fast corner on the flow's constraints then read +0.05 ns.

The slow round found 90 slew and 100 capacitance misses. Its router
stopped in the fourth iteration on a clock trunk that it had read from the
database::

  INSTTERM: (INST/CELL/TERM/NET) tclk_trunk_6 sg13g2_buf_16 A tclk_trunk_net_5
  [ERROR DRT-0206] checkConnectivity error.

The trunks keep their non-default rule, and each round now removes their
wires and routes them again from their guides. The same round on the
fast round's database then routed clean.

One register, ``u_sched.result_data[64]``, hangs on the clock net between
a level-8 buffer and three leaf buffers, 1,135 um of wire and 256 fF, with
0.25 ns of clock slew at the slow corner (226 ps at the typical one,
against 150 ps). The repair rounds leave clock nets to the tree, so a round
now gives each register whose clock slew at its corner is over 0.16 ns a
buffer of its own beside it (``CLOCK_SINK_SLEW``); on ``p4a`` the slew
became 0.04 ns and that register's hold slack stayed at +0.58 ns.

Sign-off after the repair rounds
================================

``signoff run`` on the database of the two rounds (``-D stage=p4a_eco``,
the same checks, 5 jobs, 14 minutes)::

  figures: ... cell_area_um2=8.4502e+05 wire_length_um=4.8085e+06
  power_mw=245.06 period_ns=7.2338 setup_slack_ns=0.26756
  hold_slack_ns=0.035168 ...
  SIGNOFF FAIL bd_top (not signed off): 12 passed; failed: routing,
  antenna, lvs, slack, clocks; open: electrical

Routing, antenna, LVS, slack and clocks passed every item and failed only
on their pending rows. Setup is +0.268 ns and hold +0.035 ns in both modes
at every corner. Electrical is left with 42 slew and 41 capacitance misses
at the slow corner (worst 3.27 ns against 2.507 at ``_75076_/A2``, and 417
fF against 300 at ``wire26973/X``), 1 slew and 11 capacitance misses at
the typical corner and 2 capacitance misses at the fast one. The worst of
them are routed much longer than the repair's estimate: ``_75074_`` drives
0.44 pF over a pin distance of 283 um, so the repair, which buffers along
the pin tree, finds nothing to do there. The next pass adds a second slow
round (``ECO_CORNERS = fast slow slow``).

.. image:: top_pass4.png
