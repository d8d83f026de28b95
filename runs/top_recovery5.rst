.. ===========================================================================
.. top_recovery5.rst  The top's wire estimates fitted to its extraction
.. ===========================================================================

==========================================
Run top_recovery5
==========================================

Run ``top_recovery4`` left the routed top at -1.72 ns of setup at the slow
corner where the repair on global routes had read +0.20 ns. This run found
the cause in the wire estimates, fitted them to the top's own extraction,
and built the top twice from its synthesis with them: build rc on the
sources of commit ``c349d40`` without the repair loop on global routes,
and build rc2 with it (commit ``29e219f``). The lane's views are those of
``top_recovery4`` (its flow is unchanged).

Cause
=====

The estimate of every repair before detailed routing takes the wire's
resistance and capacitance per micron of each layer from the platform's
``setRC.tcl``. On build 2's routed database (``6_final.def`` and the
flow's extraction ``6_final.spef``, typical corner, unscaled), the net
that the global routes had estimated at 95 fF had 154 fF; over nets with
more than 40 fF the median ratio of extracted to estimated capacitance was
1.16, and the worst doubled (267 to 527 fF). The nets that doubled run
mostly on Metal5 (for example 1,073 of 1,081 um).

``scripts/rc_fit.py`` fits each layer's capacitance and resistance per
micron by least squares over the 14,661 nets with more than 20 um of
routed wire, from their routed length on each layer and their extracted
totals:

=======  =========  =========  ==========  ==========
Layer    Routed mm  Fit C      Platform C  Fit R
                    fF/um      fF/um       ohm/um
=======  =========  =========  ==========  ==========
Metal2         577  0.155      0.169       1.28
Metal3       1,092  0.185      0.183       0.99
Metal4       1,071  0.192      0.166       1.00
Metal5         820  0.192      0.086       0.68
=======  =========  =========  ==========  ==========

The fit's median error per net is 9%. Signal nets had 0.187 fF/um on
average against the platform's 0.173 for unrouted wire, and clock nets
0.180 against 0.145. ``flow/bd_top/layer_rc.tcl``, which the script
writes, takes the larger of the fit and the platform's value for each
layer and for the unrouted wire of each kind, and keeps the platform's
resistance for the unrouted wire and its via values. The flow's stages
read it through ``LAYER_PARASITICS_FILE``, and the hold and repair
sessions through ``flow/common/layer_rc.tcl``. The same underestimate on
Metal5 accounts for the repeaters that release 1.0 found over their
limits once routed, and for its worst capacitance of 296 fF at sign-off
after rounds that had repaired to a 20% margin of their own estimate.

Build rc
========

``make top-final FLOW_VARIANT=rc`` with 8 threads, from build 2's
synthesis.

- Placement: the repair before the tree inserted 928 buffers (841 with
  the platform's values).
- Tree and hold sessions: the alignment target rose from 4.770 to
  5.074 ns with the clock wire's higher capacitance; after the sessions
  setup +0.06 ns at the slow corner and hold +0.04 and +0.08 ns at the
  fast and slow corners, on placement parasitics.
- Global route (35 minutes): 0 overflows in the final report, 5.97 m of
  wire (Metal2 49.5%, Metal3 52.7%, Metal4 41.7%, Metal5 25.7% of the
  resources). After the repairs on the global routes, a session of the
  slow corner alone read setup at -0.42 ns, on ``acc_phase`` from the
  clock block to ``u_lane3``: a repeater that the last slew repair had
  added drove 0.75 pF to the four lanes, and the lane pin saw 3.0 ns of
  slew once its net had a global route. 8 pins were over the slew limit
  and one over the capacitance limit.
- Detailed route (52 minutes): 22,093 violations after the first pass and
  none after the eighth, 132 antenna diodes, 4.93 m of wire, no violation
  or antenna fault left.
- Routed database at the slow corner before the rounds (round 1's own
  reading): setup -0.23 ns against -1.72 ns in build 2, which the global
  routes' -0.42 ns now bounds; 10 pins over a limit after round 1 against
  82 in build 2, and 147 nets inside the rounds' margins against 308.

.. image:: top_recovery5.png
   :alt: routing demand of build rc's global route

The picture shows the routing demand of build rc's global route (guides
crossing each 20 um square, blue through green to red at the 99.5th
percentile, over the banks and lanes in grey), drawn by
``scripts/route_demand.tcl`` and ``scripts/demand_png.py`` from its
``5_1_grt.odb``. The demand lies in the spine, densest in its middle
third, as in run ``top_recovery4``.

Build rc2
=========

Build rc showed that one slew and capacitance repair after the antenna
diodes leaves pins over a limit on the repeaters' own new routes. Commit
``29e219f`` runs that repair again while a pin stays over a limit, at most
three times (``GRT_REPAIR_PASSES``). Build rc2 started from build rc's
tree and hold sessions, with 6 threads:

- Global route (40 minutes): the same final report, 0 overflows and
  5.97 m of wire. The repair's first pass left 9 pins over a limit on
  the new routes, its second none; setup +0.03 ns after it.
- Detailed route (52 minutes): no violation left.

Clocks after the alignment round
================================

Rounds 1 (tree) and 2 (align) ran on build rc (8 threads, 25 and 20
minutes); round 3 was stopped. Their lines of the round table::

  Round  Kind   Corner  Inserted  Resized  Removed  Rerouted   Setup            Hold             Pins over  Nets in
                                                              before   after   before   after    a limit    a margin
  1      tree   slow           3        0       16        19  -0.228   -0.239  -0.899   -1.357        10        147
  2      align  slow         256        0       16        43  -0.239   -0.778  -1.357   -1.155        10        148

The flat clock report (``scripts/clock_report.tcl``, in ``sta`` with the
four lanes) was read on round 2's database, with the flow's extraction
scaled to the slow corner and the project's SDC for mode ``func``, not
sign-off's parasitics or the hand-off constraints:

========  =====  ========  ========  ========
Clock     Sinks  Min ns    Max ns    Skew ns
========  =====  ========  ========  ========
clk_vit   14112  4.292     4.720     0.428
clk_acc    4911  4.376     5.896     1.520
clk_fe      166  4.395     4.615     0.220
pclk        706  3.889     5.305     1.417
========  =====  ========  ========  ========

The report's new trace of each clock's earliest and latest sink showed
both causes:

- ``clk_acc``: the latest sink is behind the scheduler's record gate
  (``u_sched.u_record_gate``), whose eleven ``sg13g2_buf_4`` delay
  buffers (two from the tree, nine from the alignment round) took 2.8 ns
  where the alignment had planned about 1.4. The legalizer had put the
  chain in two row bands 110 um apart (y 805 and 915 um beside the gate at
  869 um), and the routes between neighbours 145 um apart were 390 to
  826 um long, so that five buffers each drove 0.09 to 0.19 pF at
  0.34 ns. The alignment reads its new buffers' wires as estimates at
  their unlegalized places.
- ``pclk``: the pending configuration copies are behind 59 gates that the
  tree builder hung on leaves of the ``pclk`` tree. One leaf buffer drove
  0.65 pF to its gates, a gate took 1.1 ns, and the registers behind it
  arrived 1.4 ns after the other APB registers.

Two crossings read over 0.8 ns with the report counting gate enables:
``clk_fe`` into the ingress stage gate (-1.09 ns, the gate clocked at the
root of its group) and ``clk_fe`` into the scheduler's record group
(+1.47 ns, the late group above).

Trim round
==========

Commit ``b1ecd4b`` adds the trim round (``eco_clock_trim.tcl``) after
the alignment round. Its first version ran as round 3 of build rc
(``make top-eco FLOW_VARIANT=rc ECO_ROUNDS="tree align trim"``, rounds 1
and 2 run again with the new alignment script)::

  3      trim   slow           0        0       16        40  -0.778   -0.778  -1.155   -0.403        10        148

It took 37 buffers out of 25 register groups, 4 of them (1.44 ns by
their own delays) out of the scheduler's record group, which was 1.36 ns
late. It found no chain in the ``clk_acc`` subtrees, whose tag names the
alignment's top buffer, and it allowed up to the tolerance beyond a
group's excess: the record group then arrived 0.34 ns early, since each
route that replaces two is shorter. The version committed walks a chain
below a subtree's top as well and removes no more than the excess. Run by
hand as one more round on round 3's database (``eco.tcl`` with
``ECO_ROUND=trim``, 8 threads), it took 7 buffers out of four subtrees
that were 0.17 to 0.35 ns late and out of the ``pclk`` root chain, and
setup at the slow corner went from -0.778 to -0.607 ns and hold from
-0.403 to -0.127 ns.

Flat clock report on each database, as above:

=============================  ============  ============  ============
``clk_acc``                    After align   After trim    After trim 2
=============================  ============  ============  ============
Earliest sink ns               4.376         4.167         4.162
Latest sink ns                 5.896         4.944         4.925
Skew ns (limit 0.7)            1.520         0.777         0.763
=============================  ============  ============  ============

The skew left is the record group's early arrival from the first
version's rule and the spread inside the subtrees. ``pclk`` stayed at
1.42 ns: on build rc its gates hang on pclk leaves. The report now lists
crossings into a gate's enable as kind ``gate``, not judged against the
crossing limit (the gate sits ahead of its group's own subtree): -0.88 ns
from ``clk_fe`` into the ingress stage gate and -1.18 ns into the record
gate on the last database, whose register crossings read at most 0.45 ns.

pclk gates at the root (builds pc and pc2)
==========================================

Build pc ran the tree with the APB's 59 gates fed like those of
``clk_acc`` and ``clk_fe``: eight feed buffers beside the pclk root mux
behind one head buffer, and a branch of trunk buffers from there to each
gate. After the tree the pclk groups arrived between 1.63 and 2.36 ns on
placement parasitics, and their alignment added 123 delay buffers; setup
+0.06 ns and hold +0.08 ns after the hold sessions, as build rc. Global
route then ended with 11 overflows (``GRT-0116``; Metal2 6, Metal4 4,
Metal5 1) and 6.28 m of wire against 5.97 m: 59 branches from the clock
centre to the APB's gates. Build pc2 places each pclk feed amid its eight
gates, reached by one chain from the root, so that only eight trunks leave
the centre.

Build pc2 (8 threads, from build rc's placement) gave the pclk groups
1.63 to 2.45 ns after the tree and 122 delay buffers, and global route
ended with 26 overflows (Metal3 12, Metal4 8, Metal2 3, Metal5 3) and
6.19 m of wire. Neither way routes at this outline, and the flow keeps
the APB's gates where the tree builder puts them (``balance_clock.tcl``
as in commit ``29e219f``); the pclk skew of 1.42 ns stays open.

Not run
=======

The repair rounds after the trim round on any of these builds, sign-off,
flat timing with the hand-off constraints, scan shift and the hand-off
views. The top flow as committed (fitted RC, repair loop on global routes,
trim round) has run as a whole only up to global route (build rc2) and,
for its clock rounds, on build rc.
