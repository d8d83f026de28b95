.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

==========================================
Mahonia-BD Runs
==========================================

Each run that decided something has a record beside this table. Slacks are
at the slow corner for setup and the worst corner for hold, in ns. Area is the
standard-cell area without fill, in um2. DRC counts the detailed router's
violations up to ``top_pass3`` and the kit deck's markers from ``top_pass4``
on, where the router ends with none. The last column says whether the
figures come from the flow's own reports, from ``signoff``, or from a
session of the project's own that reads one corner at a time with the
sign-off modes' constraints and placement parasitics (estimate).

=======================  =======  =============  ======  ======  ======  ========  ======  =======  ========
Run                      Level    Stage reached  WNS     TNS     Hold    Overflow  DRC     Area     Source
=======================  =======  =============  ======  ======  ======  ========  ======  =======  ========
``lane_synth_bfly``      bd_lane  synthesis      n/a     n/a     n/a     n/a       n/a     395,189  flow
``lane_trial1``          bd_lane  global route   0.00    0.00    +0.05   0         n/a     517,700  flow
``lane_full1``           bd_lane  GDS            +0.158  0.00    -0.033  0         0       514,439  sign-off
``lane_full2``           bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``top_grt_trial``        bd_top   global route   n/a     n/a     n/a     77,792    n/a     n/a      flow
``top_place1``           bd_top   placement      -0.27   -5.85   n/a     n/a       n/a     732,300  flow
``top_place_density``    bd_top   global route   n/a     n/a     n/a     15,627    n/a     n/a      flow
``top_run1``             bd_top   clock tree     +0.33   0.00    -1.83   n/a       n/a     n/a      estimate
``top_pass2``            bd_top   GDS            +0.40   0.00    -0.46   18,911    20,971  n/a      estimate
``top_floorplan2``       bd_top   global route   n/a     n/a     n/a     1,139     n/a     n/a      flow
``top_pass3``            bd_top   GDS            -1.95   -245.4  -0.073  299       852     828,261  sign-off
``top_pass4`` (p4a)      bd_top   GDS            -0.039  -0.084  -0.382  0         1       835,070  sign-off
``top_pass4`` (rounds)   bd_top   repair rounds  +0.268  0.00    +0.035  0         n/a     845,020  sign-off
``top_pass5`` (base)     bd_top   GDS            n/a     n/a     n/a     0         0       n/a      sign-off
``top_pass5`` (eco)      bd_top   repair rounds  -1.082  -3.052  -0.227  0         0       840,470  sign-off
``make_signoff1``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff1``        bd_top   repair rounds  -1.082  -3.052  -0.227  0         0       840,470  sign-off
``top_pass6`` (p6a)      bd_top   repair rounds  -1.630  -4.058  +0.009  0         n/a     n/a      sign-off
``top_pass6`` (p6b)      bd_top   repair rounds  n/a     n/a     -0.015  0         n/a     n/a      sign-off
``top_pass6`` (eco)      bd_top   repair rounds  +0.694  0.00    +0.055  0         0       841,790  sign-off
``make_signoff2``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff2``        bd_top   repair rounds  +0.904  0.00    +0.018  0         0       857,450  sign-off
``top_pass7`` (r7)       bd_top   repair rounds  +0.880  0.00    +0.037  0         n/a     n/a      sign-off
``top_pass7`` (eco)      bd_top   repair rounds  +0.880  0.00    +0.037  0         0       859,256  sign-off
``top_outline`` (a1)     bd_top   global route   +0.04   n/a     n/a     28,668    n/a     742,724  flow
``top_outline`` (a2)     bd_top   global route   +0.01   n/a     n/a     19,773    n/a     737,326  flow
``top_outline`` (a3)     bd_top   placement      n/a     n/a     n/a     n/a       n/a     n/a      flow
``top_hold_round``       bd_top   repair round   n/a     n/a     +0.080  0         n/a     n/a      flow
``make_signoff3``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff3``        bd_top   repair rounds  +0.836  0.00    +0.055  0         0       859,480  sign-off
``make_signoff4``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff4`` (r4)   bd_top   repair round   -0.14   -0.31   n/a     n/a       n/a     n/a      flow
``make_signoff5``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff5`` (r13)  bd_top   repair rounds  +0.18   0.00    +0.08   0         n/a     n/a      flow
``make_signoff5``        bd_top   repair rounds  +0.182  0.00    +0.051  0         0       858,382  sign-off
``make_signoff6``        bd_lane  GDS            +0.215  0.00    +0.031  0         0       513,118  sign-off
``make_signoff6``        bd_top   repair rounds  +0.182  0.00    +0.051  0         0       858,382  sign-off
``lane_recovery1``       bd_lane  GDS            +0.292  0.00    +0.093  0         0       494,272  sign-off
``top_recovery1`` (a)    bd_top   global route   n/a     n/a     n/a     10,410    n/a     n/a      flow
``top_recovery1`` (d)    bd_top   global route   +0.01   0.00    +0.08   238       n/a     n/a      flow
``top_recovery2``        bd_top   global route   +0.23   0.00    +0.07   172       n/a     n/a      flow
``top_recovery3``        bd_top   global route   +0.17   0.00    +0.07   121       n/a     n/a      flow
``top_recovery4`` (a)    bd_top   global route   +0.17   0.00    +0.07   121       n/a     n/a      flow
``top_recovery4`` (b)    bd_top   GDS            -4.797  -88.61  -0.252  0         0       816,400  sign-off
``top_recovery4`` (2)    bd_top   detail route   +0.20   0.00    n/a     0         n/a     n/a      flow
``top_recovery5`` (rc)   bd_top   detail route   -0.42   n/a     +0.08   0         n/a     n/a      flow
``top_recovery5`` (rc2)  bd_top   global route   +0.03   0.00    +0.08   0         n/a     n/a      flow
``top_recovery5`` (pc2)  bd_top   global route   n/a     n/a     +0.08   26        n/a     n/a      flow
``lane_recovery2``       bd_lane  GDS            +0.292  0.00    +0.093  0         0       494,272  sign-off
``top_recovery6`` (a)    bd_top   global route   -1.13   -13.95  -10.62  0         n/a     n/a      flow
``top_recovery6`` (b)    bd_top   detail route   -0.51   -1.48   -3.82   0         0       n/a      flow
``top_recovery6`` (r3)   bd_top   repair rounds  +0.226  n/a     -0.589  0         n/a     n/a      flow
``lane_recovery3``       bd_lane  GDS            +0.292  0.00    +0.093  0         0       494,272  sign-off
``top_recovery7`` (a)    bd_top   global route   -0.59   -6.60   -3.29   0         n/a     n/a      flow
``top_recovery7`` (r12)  bd_top   repair rounds  +0.183  n/a     +0.080  0         n/a     n/a      flow
``top_recovery7``        bd_top   repair rounds  +0.103  0.00    +0.036  0         0       853,730  sign-off
``top_commit1`` (g)      bd_top   global route   n/a     n/a     n/a     48        n/a     n/a      flow
``top_commit1`` (a)      bd_top   global route   -1.25   -6.60   -2.34   0         n/a     n/a      flow
``top_commit1`` (r17)    bd_top   repair rounds  +0.040  0.00    +0.065  0         0       858,580  sign-off
``top_commit1``          bd_top   repair rounds  +0.010  0.00    +0.062  0         0       859,190  sign-off
=======================  =======  =============  ======  ======  ======  ========  ======  =======  ========
