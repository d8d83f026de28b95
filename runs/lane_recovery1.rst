.. ===========================================================================
.. lane_recovery1.rst  Lane with clock-gated mother-code buffer, to GDS
.. ===========================================================================

==========================================
Run lane_recovery1
==========================================

The lane's mother-code buffer (1,728 bits in 144 entries) and its header and
RNTI registers were moved behind clock gates, one gate for each entry, and
the lane's core was derived again at 52% from the scan-replaced netlist
(specification, section 7.1). The die became 979.20 x 953.82 um, 58.56 um
narrower than in release 1.0. The run took ``make lane-final lane-abstract``
from synthesis to GDS and the abstract views with 8 threads (about 37
minutes), in a copy of the sources, and then ``signoff run
signoff/bd_lane.toml`` on its results.

Sign-off passed every check but one::

  SIGNOFF FAIL bd_lane (not signed off): 29 passed; failed: record

The record check compares the figures with ``runs/signoff.csv``, which holds
release 1.0's, and six of them moved beyond their tolerance. They are to be
written again with ``--record`` by the release's own run. The figures are
listed below.

==========================  ===========  =============
Figure                      Release 1.0  This run
==========================  ===========  =============
Die (um)                    1037.76 x    979.20 x
                            953.82       953.82
Cells after synthesis       26,517       22,256
Cell area (um2)             513,118      494,272
Utilization on the rows     52%          52.0%
Wire length (m)             1.370        1.290
Power (mW)                  48.9         36.1
Setup slack, slow (ns)      +0.215       +0.292
Hold slack, fast (ns)       +0.031       +0.093
Clock latency (ns)          n/a          1.574
Skew within clk_vit (ns)    0.15         0.280
Mutants caught              n/a          26 of 30, 18
                                         of 20
Lines and branches covered  100%, 100%   100%, 100%
==========================  ===========  =============

Power falls by a quarter, mostly in the clock: the buffer's registers are
now clocked only when their entry is written. The project's utilization
script read 52.0% of 799,958 um2 of placeable rows on the placed database.

The gates cost insertion delay. The tree builder hangs each entry gate one
level above its 12 registers and balances the other registers to the gated
ones, so the lane's insertion delay in its slow timing view rose from 1.059
to 1.506 ns. The registers' late arrivals on the extracted slow parasitics
spread from 1.468 to 1.762 ns, against 1.141 to 1.301 ns in release 1.0.
The rise counts in the top's insertion delay, because the top aligns its
own registers with the lanes' (run ``top_recovery1``).

Not run: the top's flat timing with this lane, the lane's scan shift
simulation, and the hand-off checks.
