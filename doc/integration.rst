.. ===========================================================================
.. integration.rst  Integration notes of bd_top for the chip
.. ===========================================================================

==========================================
Mahonia-BD Integration Notes
==========================================

1 Design
========

Mahonia-BD (``bd_top``) is the NPDCCH/MPDCCH repetition blind decoder of the
modem, built in IHP SG13G2 at 138.24 MHz. It is handed to the chip as one
hard block. The eight 512x64 bank SRAMs and the four decode lanes
(``bd_lane``, each with a 256x64 survivor SRAM) are placed and routed inside
it, and the chip sees only its outline, pins and timing views. The hand-off
database is the result of the repair rounds (variant ``eco``) of run
``make_signoff6``, which built both levels with ``make signoff`` from a clean
checkout of commit ``0430ba8``, the release commit of version 1.0. On it the
top's sign-off passes every check but the die-area goal, which stays open
(section 13).

Run ``make_signoff6`` has the same design and flow files as the run before
it, ``make_signoff5`` (commit ``ff7323a``), and every figure that was
compared between the two is equal: each timing report of both levels'
sign-off byte for byte, each repair round's extraction report, the sign-off
figures of power, IR drop, area and wire, the flat clock figures at the slow
corner, the flat-timing checks and the layout picture. Figures below that
name ``make_signoff5`` were read in that run only.
The function at the ports and registers is given in the Mahonia-BD Interface
Specification, and the clocking and floorplan in the Mahonia-BD
Specification.

Every figure names the run that made it. Flat figures come from ``make
flat-timing`` in that run, read with the hand-off constraints of section 7.

2 Outline and layers
====================

The outline and layers of the block are listed below, from the hand-off LEF
and the flow settings.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Outline                    3574.08 x 2233.98 um (7.98 mm2, 1.600:1), origin at
                           the lower left corner
Core margins               10.08 um west and east, 11.34 um south and north
Signal routing             Metal1 to Metal5
Supply grid and pins       Metal1 to TopMetal2, pins on TopMetal2 (section 4)
Obstructions in the LEF    one rectangle on each layer from Metal1 to
                           TopMetal2 over the whole outline
=========================  ===================================================

The chip routes nothing over the block, on any layer up to TopMetal2, the
kit's top metal, and places nothing inside its outline. The LEF's
obstructions cover the whole outline on every layer, since the stock abstract
ended them at the last shape, 9.455 um short of the east edge.

3 Pins
======

The block has 247 signal pins and two supply pins. Signal pins are 0.20 x
0.72 um on Metal4 at the north and south edges and 0.72 x 0.20 um on Metal3
at the west edge, and the east edge has none. Soft symbols, ``clk_vit``,
``rst_n``, ``div_sync`` and ``tclk`` enter near the SW corner, APB and the
DCI stream use the north edge, and the scan ports the south edge. The table
below gives each port or bus with its edge, layer and the span of its pin
centres from the origin. The bits of a bus need not be in index order along
the edge. The table is generated from the hand-off LEF by ``make
integration-pins``.

.. include:: integration_pins.rst

4 Supplies
==========

The block has one supply pair. The SRAMs' supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) and the lanes' supply pins are joined to ``VDD``
and ``VSS`` inside. The supply pins are horizontal TopMetal2 stripes, 4.00 um
wide, from x = 10.08 to 3564.00 um, as listed below from the hand-off LEF and
the grid script.

=====  =======  =========  ===================================
Pin    Stripes  Pitch um   Stripe centres, y um
=====  =======  =========  ===================================
VDD    29       75.60      32.94 to 2149.74
VSS    30       75.60      24.94 to 2217.34
=====  =======  =========  ===================================

Each VDD stripe has a VSS stripe 4.00 um below it, and one more VSS stripe
lies at the top. The stripes stop at the core edge, 10.08 um inside the west
and east edges. Below them the grid has Metal1 followpin rails (0.44 um),
Metal5 straps between the rails (1.20 um) and TopMetal1 straps (2.20 um),
both at 75.60 um, and a Metal5 grid over each bank SRAM's Metal4 pins
(2.00 um at 20.00 um). The lanes' TopMetal1 pins are joined from TopMetal2.
The chip's grid joins the stripes on TopMetal2. No chip-level connection has
been drawn or checked here.

5 Clocks
========

The block has three clock ports, listed below with the two clocks made
inside. It is timed with a setup uncertainty of 3% of each period and a hold
uncertainty of 50 ps, which must cover the jitter of the clocks at the ports.

=========  ==========  ==========================================  ======  ===========
Clock      Period ns   Source                                      Mode    Setup
                                                                           uncert. ns
=========  ==========  ==========================================  ======  ===========
clk_vit    7.23379     port, 138.24 MHz from the modem PLL         func    0.2171
clk_acc    14.46759    clock gate on clk_vit, every second cycle   func    0.4341
clk_fe     28.93518    clock gate on clk_vit, every fourth cycle   func    0.8681
pclk       25.000      port, 40 MHz, asynchronous to clk_vit       func    0.75
tclk       40.000      port, 25 MHz, scan shift only               shift   1.2
=========  ==========  ==========================================  ======  ===========

``div_sync`` aligns the dividers (Mahonia-BD Interface Specification,
section 3). It is a one-cycle strobe sampled on the rising edge of
``clk_vit``. If it is sampled high on edge m, ``clk_fe`` rises on edge m+4
and every fourth edge after it, and ``clk_acc`` on edge m+4 and every second
edge after it. The divider only waits to reach that phase, so a ``clk_acc``
or ``clk_fe`` cycle is lengthened by up to three ``clk_vit`` cycles and never
shortened. A strobe that agrees with the running phase changes nothing, and
the modem may send it periodically while traffic runs. After every release
of ``rst_n`` the modem must send ``div_sync``, and until the first strobe is
sampled ``s_llr_tready`` and ``m_dci_tvalid`` stay low.

``test_mode`` switches a multiplexer at the root of ``clk_vit`` and of
``pclk`` to ``tclk``. Both are plain multiplexer cells, not glitch-free, so
``test_mode`` should change only while the clocks are held low, or be
followed by both resets.

6 Clock latency
===============

The insertion delays below are the late arrivals at every register and SRAM
clock pin, counted from the clock's port and through the clock gates of
``clk_acc`` and ``clk_fe``, flat with the four lanes (run
``make_signoff5``; ``make_signoff6`` read the same 4.612 ns of insertion,
0.550 ns of skew within a domain and 0.370 ns at crossings at the slow
corner). The ``clk_vit`` domain holds the lanes' registers. The limits are 5.1 ns of insertion, 0.7 ns of skew within a
domain and 0.8 ns at crossings.

=========  ======  ======  ===========  ===========  ========
Clock      Corner  Sinks   Earliest ns  Latest ns    Skew ns
=========  ======  ======  ===========  ===========  ========
clk_vit    slow    14112   4.186        4.429        0.243
clk_acc    slow    4910    4.062        4.612        0.550
clk_fe     slow    165     4.177        4.220        0.043
pclk       slow    706     3.845        4.103        0.258
clk_vit    typ     14112   2.668        2.829        0.161
clk_acc    typ     4910    2.591        3.000        0.408
clk_fe     typ     165     2.635        2.676        0.041
pclk       typ     706     2.384        2.594        0.210
clk_vit    fast    14112   1.826        1.947        0.121
clk_acc    fast    4910    1.762        2.095        0.334
clk_fe     fast    165     1.796        1.834        0.038
pclk       fast    706     1.597        1.778        0.181
=========  ======  ======  ===========  ===========  ========

The table below gives the capture minus launch arrival over the register
pairs of each crossing, smallest and largest, from the same run. The pairs
from ``clk_vit`` include the recovery paths from the core reset
synchronizer. No register pair crosses from ``clk_fe`` to ``clk_vit``.

========  ========  ================  ================  ================
Launch    Capture   Slow ns           Typical ns        Fast ns
========  ========  ================  ================  ================
clk_vit   clk_acc   -0.205 to +0.370  -0.132 to +0.322  -0.096 to +0.256
clk_vit   clk_fe    -0.065 to -0.022  -0.043 to -0.002  -0.043 to -0.006
clk_acc   clk_vit   -0.222 to +0.261  -0.204 to +0.158  -0.177 to +0.111
clk_acc   clk_fe    -0.143 to +0.102  -0.171 to +0.047  -0.173 to +0.036
clk_fe    clk_acc   -0.124 to +0.165  -0.047 to +0.166  -0.038 to +0.166
========  ========  ================  ================  ================

None of these figures rests on an estimate. Both levels, the lanes included,
are read from their routed netlists with sign-off's extraction, and the SRAMs
from the kit's slow or fast Liberty view (the fast one at -55 C, the cells at
-40 C). The kit has slow, typical and fast views of both SRAMs, and no
typical-only or abstract model is used. The latency of ``tclk`` in mode
``shift`` is not reported.

7 Port timing
=============

Each port budget is the delay outside the block, as an SDC input or output
delay states it, with a minimum of 0 ns. The budgets are listed below.

==============================================  =======  =========  ==========
Ports                                           Clock    Input ns   Output ns
==============================================  =======  =========  ==========
``div_sync``                                    clk_vit  3.6        n/a
``s_llr_tvalid``, ``s_llr_tdata``,              clk_fe   13.0       n/a
``s_llr_tlast``, ``m_dci_tready``
``s_llr_tready``, ``m_dci_tvalid``,             clk_fe   n/a        11.6
``m_dci_tdata``, ``m_dci_tlast``
``apb_*``                                       pclk     12.5       12.5
every data port in mode ``shift``               tclk     16.0       16.0
==============================================  =======  =========  ==========

A budget counts from the mean clock arrival at the top level's own registers
of that clock at each corner, the lanes' registers not included. The
hand-off constraints give that reference as a number against the clock's
source, the port or, for ``clk_fe``, the gate output, whose source latency
the timer adds. Input delays are the budget plus the reference, with the
reference as minimum, and output delays the budget less the reference, with
its negative as minimum. The reference figures below are copied from the
comment tables of the hand-off constraints, measured on the hand-off database
of ``make_signoff5`` with sign-off's extraction and the lanes' timing views.

=======  =====  ============================  ========  ========  ========
Clock    Mode   Counted from                  Slow ns   Typ ns    Fast ns
=======  =====  ============================  ========  ========  ========
clk_vit  func   port ``clk_vit``              4.0443    2.5516    1.7524
clk_fe   func   port ``clk_vit`` (mean)       3.9931    2.5283    1.7312
clk_fe   func   gate output (reference)       2.4830    1.5710    1.0800
pclk     func   port ``pclk``                 3.8088    2.3713    1.5977
tclk     shift  port ``tclk``                 4.3689    2.7984    1.9312
=======  =====  ============================  ========  ========  ========

At the slow corner, for example, a soft symbol may arrive up to 16.9931 ns
(13.0 + 3.9931) after the ``clk_vit`` edge at the port that starts its
``clk_fe`` cycle, and must stay stable until 3.9931 ns after the edge that
captures it.

Flat timing (``scripts/flat_timing.tcl``) reads these same hand-off
constraints, and all nine of its checks pass, the six listed below and the
clock checks of section 6 at each corner (runs ``make_signoff5`` and
``make_signoff6``; the table is that of ``make_signoff5``, and
``make_signoff6`` read the same +0.1823 ns of setup in mode ``func`` at the
slow corner and +0.0349 ns of hold at the fast corner). The worst
setup path in mode ``func`` at the slow corner is the recovery of
``u_sched.result_data[46]`` from the core reset synchronizer. The worst data
setup path in the top's sign-off has +0.434 ns.

=====  ======  ==========  =========
Mode   Corner  Setup ns    Hold ns
=====  ======  ==========  =========
func   slow    +0.1823     +0.1769
func   typ     +2.373      +0.0984
func   fast    +2.7545     +0.0349
shift  slow    +12.6624    +0.0977
shift  typ     +16.9095    +0.0984
shift  fast    +19.2541    +0.0349
=====  ======  ==========  =========

The top's sign-off and the repair rounds time the ports against the one
register nearest that mean, with the late or early derate on its arrival, so
their port slacks differ from those of the hand-off constraints by about 5%
of that arrival (some 0.2 ns at the slow corner). The top's sign-off of
``make_signoff6`` read setup +0.182 ns and hold +0.051 ns over both modes and
all three corners, as did that of ``make_signoff5``.

8 Resets and modes
==================

``rst_n`` resets the ``clk_vit``, ``clk_acc`` and ``clk_fe`` domains and the
lanes. It asserts asynchronously and is released through a two-flop
synchronizer on ``clk_vit``, so ``clk_vit`` must run for the release, and the
divided clocks run at the ``clk_vit`` rate while the core is in reset.
``presetn`` does the same for the APB domain on ``pclk``. A pulse of either
reset of any width is a full reset of its domain. A functional start
takes the steps below, with the resets released in either order (Mahonia-BD
Interface Specification, sections 3, 4.4 and 7).

#. Hold ``test_mode`` and ``scan_en`` at 0 and ``rst_n`` and ``presetn``
   low, with the clocks running.
#. Release ``presetn``. An access in the first ``pclk`` cycle after it waits
   until the pending registers are cleared.
#. Release ``rst_n``. APB accesses, held with ``apb_pready`` low while the
   core is in reset, complete once the core has left reset, two ``pclk``
   edges after the core reset is released.
#. Send ``div_sync``, after which ``STATUS.SYNCED`` reads 1.
#. Write the configuration and commit (section 9), after which
   ``STATUS.CFG_VALID`` reads 1.
#. Start each search space at the first beat of a subframe once
   ``s_llr_tready`` is high.

An access whose ``apb_pready`` is already high when ``rst_n`` falls completes
on the next ``pclk`` edge, and every other access waits until the core has
left reset. The chip's APB interconnect must not time out on that wait. A
beat offered in the first ``clk_fe`` cycle after ``rst_n`` ends is not
accepted.

``rst_n`` alone clears the queues, lanes, DCI FIFO, phase, ``SYNCED``,
staged and active sets and ``CFG_VALID``, and closes every window. The bank
SRAM contents and the pending APB registers are kept, so software reads
``STATUS`` and commits again, and the modem sends ``div_sync``. ``presetn``
alone resets the APB interface and clears the pending registers once no
commit handshake is in flight, while the core runs on.

A commit whose write to ``CTRL`` is still held when ``rst_n`` is asserted is
not refused. The write waits through the reset and completes without error
after it, and whether its set was taken is given in the Mahonia-BD Interface
Specification, section 7. Once the write has completed, software reads
``STATUS`` and commits again, which changes no decoded result when the set is
unchanged.

9 Configuration before traffic
==============================

The core decodes only with a committed set. The registers below are written
before the first commit, SS_CFG ahead of CAND, because a CAND entry of a
level that does not exist for the pending ``RMAX_LOG2`` is refused
(Mahonia-BD Interface Specification, section 4). A write with an illegal
field is refused with ``apb_pslverr`` high and changes nothing.

===========  ===================================  =====================================
Register     Offset                               Contents
===========  ===================================  =====================================
SS_CFG       0x010, 0x014                         ``RMAX_LOG2``, ``SIZE0``, ``SIZE1``,
                                                  ``ENABLE`` of search spaces 0 and 1
CAND         0x100 + 0x80 s + 0x20 v + 4 e        ``VALID``, ``AGG``, ``START``,
                                                  ``SIZE`` of up to six candidates
RNTI         0x020 to 0x02C                       four RNTIs with their ``EN`` bits
THR          0x030 to 0x03C                       threshold of each level
HOP          0x008                                ECCE offset for each ``tag mod 4``
CTRL         0x000                                ``COMMIT`` = 1, written last
===========  ===================================  =====================================

The write to ``CTRL`` is held with ``apb_pready`` low until the core has taken
the copy, a few ``pclk`` and ``clk_acc`` cycles or longer while a take point
beat waits at the soft-symbol port (Mahonia-BD Interface Specification,
section 4.3). A search space without a valid active set takes
the set at the commit, and later commits take effect at each search space's
next take point. Reads return the pending values, not the set that the core
is using.

10 Scan
=======

Every flop is a scan flop. The top's own registers form four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and each lane ``l`` (0 to 3) adds four
chains through its pins on ``scan_in[4l+7:4l+4]`` and
``scan_out[4l+7:4l+4]``. The length of each chain is given in the Mahonia-BD
Specification, section 11.

In mode ``shift``, ``test_mode`` and ``scan_en`` are 1, ``tclk`` clocks every
register at 25 MHz through the open clock gates, and both resets are held inactive inside. The tester still
holds ``rst_n`` and ``presetn`` high, because they clear the reset
synchronizers' own flops, which sit on the chains. The longest chain loads
in 57.72 us. Capture takes ``test_mode`` at 1 and ``scan_en`` at 0, and no
constraints are given for it. After a scan session the registers hold
shifted data, so a functional start begins again with both resets.

The scan shift runs traced every chain and shifted data through it in
simulation with the kit's cell models (48 of 48 checks at the top, 10 of 10
in the lane). They read the placed database, where the chains are stitched,
not the hand-off netlist. No test patterns are part of the hand-off.

11 Hand-off views
=================

``make handoff`` writes the views into ``build/handoff/`` from the hand-off
database of each level, sign-off's extraction and the flat clock reports,
with the scripts in ``scripts/handoff/``. The top's views are listed below.
The lane's folder holds the same kinds of view, its LEF and timing views
taken from its own flow.

=================================  ==================================  ============================  ===================================
File                               Content                             Made by                       Leaves out
=================================  ==================================  ============================  ===================================
``bd_top.gds``                     layout, lanes and SRAMs included    copy of the flow's final GDS  metal density fill, which the
                                                                       of variant ``eco``            flow does not insert
``bd_top.lef``                     outline, pins, one obstruction      ``write_abstract_lef``        inner geometry
                                   per layer over the outline          ``-bloat_occupied_layers``,
                                                                       obstructions widened to the
                                                                       outline
``bd_top_{slow,typ,fast}.lib``     timing model of mode ``func``,      ``write_timing_model``, one   internal paths, mode ``shift``,
                                   port arcs to ``clk_vit`` and        session a corner, sign-off's  derates and uncertainty, early
                                   ``pclk``                            SPEF, the lane's views        clock-to-output arcs
``bd_top.v``, ``bd_top_pg.v``      netlist without and with supply     ``write_verilog``             fill, decap and tap cells, and
                                   pins                                                              the lane's module (``bd_lane.v``)
``bd_top_<corner>.spef``           extracted parasitics of the top     copy of sign-off's            the lanes' nets (in the lane's
                                                                       extraction                    SPEF)
``bd_top_<mode>_<corner>.sdc``     constraints of a mode and corner,   ``write_sdc.tcl`` from the    n/a
                                   budgets resolved (section 7)        project's SDC
``clock_report_{slow,typ,fast}``   flat clock report, mode ``func``    copy of the flat report       mode ``shift``
=================================  ==================================  ============================  ===================================

The timing model times ``clk_acc`` and ``clk_fe`` through their gates, so
the stream ports' arcs are related to ``clk_vit``, with the same margins
because both divided clocks rise with it. The model has no early
clock-to-output arcs. A chip's output hold check against it therefore uses
the late value, which is optimistic, so the chip should check output hold
flat with the netlists and SPEF or add margin. The margin needed is not
measured. The SPEF scales capacitance in its header (``*C_UNIT`` 1.12 PF
slow, 1 typical, 0.88 fast), which the reader must honour.

``make handoff-check`` compares the abstract LEF with the routed database,
and the model's arcs of 24 ports spread over the interfaces (77 arcs a
corner) with flat timing of the top and its lanes, to a tolerance of 30 ps.
Run on the views of ``make_signoff5``, the LEF passed all 7 of its items
(outline, side, layer and shape of the 247 signal pins, supply pins,
obstructions) and the model passed at every corner, as listed below. On
those of ``make_signoff6`` the check passed again, 77 of 77 arcs at each
corner, with the same largest difference at the slow corner.

======  ====  ======  ==================================  ===============================
Corner  Arcs  Over    Largest difference, streams         Largest difference, APB
              30 ps
======  ====  ======  ==================================  ===============================
slow    77    0       -7.7 ps, ``m_dci_tdata[45]`` rise   -2.1 ps, ``apb_prdata[31]`` rise
typ     77    0       -4.3 ps, ``m_dci_tvalid`` rise      -2.3 ps, ``apb_prdata[31]`` rise
fast    77    0       -3.8 ps, ``m_dci_tvalid`` rise      -2.3 ps, ``apb_prdata[31]`` rise
======  ====  ======  ==================================  ===============================

The differences are on clock-to-output arcs.
The first model missed by up to 54 ps on the clock-to-output arcs of the
APB outputs and ``s_llr_tready`` at the slow corner. The SDC's 10 fF output
load was in place while the SDC measured the clock arrivals, the tool kept
that load in the arrival it stored, and the model's tables added it a
second time. The model is now written with the SDC's output loads left out,
which changes only the 210 output delay tables. ``make
handoff-check-negative`` failed, as it must, on a LEF with ``apb_psel``
moved and on a model with one setup arc of ``s_llr_tvalid`` moved by 90 ps.

12 Power and IR drop
====================

The power and static IR drop of the top are listed below, from the top's
sign-off of runs ``make_signoff5`` and ``make_signoff6`` in mode ``func`` at
the typical corner, on the top testbench's workload of 517 us. Each row
names the run in which it was read; the rows read in both were equal.

==================================  ==================  =================
Figure                              Value               Run
==================================  ==================  =================
Total power                         245.57 mW           ``make_signoff6``
Four lanes, at their own run's      4 x 48.91 mW        ``make_signoff5``
figure
Top's own cells and bank SRAMs      49.93 mW            ``make_signoff5``
Static IR drop, VDD (limit 1.5%)    0.126%, 1.51 mV     ``make_signoff6``
Static IR drop, VSS (limit 1.5%)    0.103%, 1.24 mV     ``make_signoff5``
Static IR drop, lane (limit 1.5%)   0.135%, 1.61 mV     ``make_signoff6``
==================================  ==================  =================

The total draws about 205 mA at 1.20 V. Activity comes from a simulation
without cell delays, so glitch power is left out. The IR drops assume ideal
supplies at the TopMetal2 pins. The chip's own drop up to them comes on top
of the 3% that the block shares out between the top and the lanes.

13 Status
=========

The block is not signed off, because its die is over the goal that the
specification locks. ``make signoff`` ran as one command from a clean
checkout of ``0430ba8`` (run ``make_signoff6``). The lane's verdict was
``SIGNOFF PASS`` and the top's ``SIGNOFF OPEN``: 30 checks passed, the
record check among them, and only the die-area goal open. The items below
stay open, each listed in the block's pending list with its figure and
cause.

=====================================  ===============================  ==================
Item                                   Figure                           Run
=====================================  ===============================  ==================
Die area against the goal of 7.1 mm2   7.98 mm2                         ``make_signoff6``
Top utilization against 50%            29.6% of the rows                ``make_signoff6``
=====================================  ===============================  ==================

The die was widened so that the spine can hold and route the top's logic.
An earlier flat hold miss (-0.012 ns, mode ``shift``, fast corner) counted
the port budgets from the mean over every register, the lanes' included,
and flat timing with the hand-off constraints passes. A stricter copy of the
kit's antenna deck, which is not part of sign-off, found no marker on the
hand-off GDS of ``make_signoff5``.

Not made or not run for the hand-off are a chip-level supply connection,
flat clock figures for ``tclk``, a scan trace of
the hand-off netlist, test patterns, and any check of the chip's timing
against the model.
