.. ===========================================================================
.. specification.rst  Mahonia-BD block specification
.. ===========================================================================

==========================================
Mahonia-BD Specification
==========================================

1 Design
========

Mahonia-BD is the NPDCCH/MPDCCH repetition blind decoder of an LTE-M/NB-IoT
modem, built in IHP SG13G2 at 138.24 MHz. The modem delivers six 6-bit LLRs
per beat. The block sums every repetition of a search space into accumulation
banks, one bank per repetition level and search space. At each repetition
boundary the scheduler sends the candidates that end there to four identical
decode lanes. A lane folds the candidate's sums into the mother code, decodes
it with a tail-biting Viterbi decoder and checks the CRC against four RNTIs.
Matches leave as DCI records on an AXI4-Stream port.

The design has two levels. The lane (``bd_lane``) is a hardened partition,
placed four times. The top (``bd_top``) holds the eight banks, the shared
logic and the clocking. The ports, registers and the rules that decide every
outcome at the ports are given in the Mahonia-BD Interface Specification. This
document gives the algorithms, the units, the pipeline and the implementation
plan.

The RTL is frozen at commit ``d98f97b``. The first full pass of the top
(run ``top_pass2``) called for one change, a register on each lane's
``lane_idle`` in the scheduler, which that commit makes. Later RTL changes
are made as ECOs on the frozen design. Three later changes touch only
simulation checks: the lane's ``acc_phase`` assertions arm only after a
reset has been seen (commit ``5a6e3e8``), because a random power-up state
in sign-off's gate-level runs armed them before the first reset (run
``make_signoff2``), the top's own ``acc_phase`` assertions wait for a
reset in the same way (commit ``a321b72``), and both also require the
reset to have been seen at the edge they check (commit ``ef26ed8``),
because their arming registers start random and one start left the lane's
armed at the first edge (run ``make_signoff4``). Neither level's
synthesized netlist is changed by them apart from source attributes, and
all 24 gate-level runs of the top pass with them (runs ``make_signoff5`` and ``make_signoff6``).
Release 1.0 (commit ``0430ba8``) is that design, on a die of 3574.08 x
2233.98 um (7.98 mm2).

The freeze was lifted for area recovery, because three attempts
at the die-area goal's outline missed for want of rows and tracks in the
spine (run ``top_outline``). The crossbar became a chain of selects beside
the banks, register groups that one enable serves are clocked through clock
gates of their own, and the divided domains release their resets through
release registers of their own clocks. Function at the ports, the load
latency and the reference model are unchanged, and the locked benches pass
as they stand. The die is now held to the goal at 3368.64 x 2105.46 um,
derived in sections 7.2 and 7.3.

2 Units
=======

2.1 Top level
-------------

The units of ``bd_top`` are listed below.

====================  ================  ==========================================
Unit                  Clock             Function
====================  ================  ==========================================
``llr_ingress``       clk_fe, clk_acc   AXI4-Stream slave, skid buffer, tag decode,
                                        window start and end for each level,
                                        hold rules
``bank_slice`` (8)    clk_acc           bank SRAM wrapper, read-modify-write with
                                        six 10-bit saturating adders, load read
                                        port
``sched``             clk_acc           boundary table, candidate queues, lane
                                        dispatch, retire, EOB records
``xbar``              clk_acc           four 60-bit buses, each a chain of one
                                        select beside every bank
                                        (``xbar_select``), with a register at
                                        each lane port
``dci_out``           clk_acc, clk_fe   16-record FIFO and AXI4-Stream master
``apb_regs``          pclk, clk_acc     pending registers, commit handshake,
                                        staged and active sets, status
``clk_rst``           clk_vit           phase counter with divider sync, clock
                                        gates, test clock muxes, reset
                                        synchronizers
====================  ================  ==========================================

2.2 Lane
--------

The units of ``bd_lane`` are listed below. ``N_BFLY`` is the number of
add-compare-select butterflies.

=============  ===============================================================
Unit           Function
=============  ===============================================================
``lane_ctrl``  header and RNTI capture, sequencing, abort, result register
``derm``       de-rate-matching into the 144-entry mother-code buffer,
               magnitude sum, threshold skip
``acs``        branch metrics, ``N_BFLY`` butterflies over 64 states, modulo
               path metrics, best-state search
``surv``       survivor SRAM wrapper, one 64-bit decision word for each
               trellis step, registered read data
``traceback``  traceback of K bits from the best state
``crc_check``  CRC-16 over the payload, compared against four RNTIs
=============  ===============================================================

3 Algorithms
============

This section defines every result bit-exactly. The reference model in
``model/`` implements it.

3.1 Code and rate matching
--------------------------

The code is the LTE tail-biting convolutional code of rate 1/3 and constraint
length 7 with generators 133, 171 and 165 (octal). The code word has K bits
``c[0]`` to ``c[K-1]``, where K = A + 16. The first A bits are the payload
``a[0]`` to ``a[A-1]``, and the last 16 are the scrambled CRC (section 3.4).

The encoder state before bit ``k`` is ``s`` = (``c[k-1]``, ..., ``c[k-6]``), with
``c[k-1]`` in state bit 5 and ``c[k-6]`` in bit 0, indices taken modulo K. The
start state is therefore made of the last six bits of the code word. With
input bit ``u`` = ``c[k]``, the three code bits are:

=========  ==================================================================
Stream     Code bit
=========  ==================================================================
0 (133)    ``u ^ s[4] ^ s[3] ^ s[1] ^ s[0]``
1 (171)    ``u ^ s[5] ^ s[4] ^ s[3] ^ s[0]``
2 (165)    ``u ^ s[5] ^ s[4] ^ s[2] ^ s[0]``
=========  ==================================================================

The next state is (``u`` << 5) | (``s`` >> 1).

Rate matching follows the standard's sub-block interleaver with 32 columns and
the circular buffer, starting at position 0. With R = ceil(K / 32) rows, the
interleaver holds 32 * R positions per stream, of which the first
ND = 32 * R - K are dummies. Position ``m`` (0 to 32 * R - 1) of the output of
stream ``i`` reads column ``m div R`` and row ``m mod R``, which hold
interleaver index ``y`` = 32 * row + P[column], with the column permutation

  P = 1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
  0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30.

Index ``y`` < ND is a dummy. Otherwise the position carries code bit
``y`` - ND of stream ``i``. The circular buffer is stream 0, then stream 1,
then stream 2, 96 * R positions in all. The E = 72 * L transmitted bits are the
positions of the buffer read from position 0 in order, wrapping, with dummies
skipped.

3.2 De-rate-matching
--------------------

The lane receives the candidate's E sums ``e[0]`` to ``e[E-1]`` as six sums per
data beat, sum ``i`` of beat ``n`` being ``e[6 * n + i]``. Each sum is signed,
10 bits, between -511 and +511. ``e[k]`` belongs to the mother-code position
that transmitted bit ``k`` came from (section 3.1).

The mother-code buffer has 3 * K entries of 12 bits, one for each code bit of
each stream, cleared when the header arrives. Each ``e[k]`` is added to its
entry, and the entry saturates at -2047 and +2047. Punctured positions stay 0.

The magnitude sum S is the sum of the magnitudes of ``e[k]`` over the candidate, at most 21
bits. When S is below the header's threshold product THR * L, the candidate is
skipped (status 2) and is not decoded.

3.3 Viterbi decoding
--------------------

The decoder input for code bit ``k`` of stream ``i`` is the buffer entry
clipped to -127 to +127, written ``y[i][k]``. For a transition from state
``s`` with input ``u`` and code bits ``d0``, ``d1``, ``d2`` the branch metric is

  bm = sum over i of (``di`` = 0 ? ``y[i][k]`` : -``y[i][k]``),

a signed value between -381 and +381. The decoder maximizes the path metric.

Path metrics are 14-bit unsigned and wrap modulo 2^14. All 64 start at 0.
The decoder runs 3 * K trellis steps ``g`` = 0 to 3 * K - 1, using the inputs of
code bit ``k`` = ``g mod K``. At each step, state ``n`` has the predecessors
``p0`` = ((``n`` & 31) << 1) and ``p1`` = ((``n`` & 31) << 1) | 1, both with input
``u`` = ``n[5]``. With ``q0`` = pm[``p0``] + bm(``p0``, ``u``) and ``q1`` =
pm[``p1``] + bm(``p1``, ``u``), both modulo 2^14, the decision bit is 1 exactly
when (``q1`` - ``q0``) mod 2^14, read as a signed 14-bit number, is above 0.
The new metric of ``n`` is ``q1`` if the decision is 1, else ``q0``. The 64
decision bits of step ``g`` form one word, bit ``n`` for state ``n``, stored at
survivor address ``g``.

The metric spread stays below 6 * 762 = 4,572, well inside the 8,192 that a
signed 14-bit difference can compare, so the modulo comparison is exact.

After the last step, the best state is found by a tree of comparisons: at
each level, pairs (2 * ``j``, 2 * ``j`` + 1) are compared by the same modulo
rule, and the odd one wins only when its metric is strictly greater. On ties
the lower state therefore wins.

Traceback starts at the best state ``n`` and runs over steps ``g`` = 3 * K - 1
down to 2 * K. At each, the decoded bit ``c[g - 2 * K]`` is ``n[5]``, and ``n``
becomes ((``n`` & 31) << 1) | D[``g``][``n``], where D[``g``] is the decision
word of step ``g``.

3.4 CRC and RNTI check
----------------------

The CRC is the standard's 16-bit CRC with generator D^16 + D^12 + D^5 + 1. A
16-bit register ``r`` starts at 0, and for each payload bit ``a[k]`` in order,
``f`` = ``a[k]`` ^ ``r[15]``, ``r`` = (``r`` << 1) mod 2^16, and ``r`` ^= 0x1021
when ``f`` is 1. Parity bit ``p[k]`` is ``r[15 - k]``.

The received word is X = sum over k of (``p[k]`` ^ ``c[A + k]``) << (15 - k).
The candidate matches RNTI ``j`` when RNTI ``j`` is enabled and X equals it. The
lowest matching ``j`` is reported. No match gives status 0.

3.5 Sums in the banks
---------------------

A bank word holds six signed 10-bit sums in bits 59 to 0, sum ``i`` in bits
10 * ``i`` + 9 to 10 * ``i``. Bits 63 to 60 are 0. The first subframe of a
window writes the sign-extended LLRs. Each later subframe adds its LLRs, and
each sum saturates at -511 and +511.

4 Data path and latency
=======================

4.1 Load path
-------------

The load path from a bank to the mother-code buffer takes five ``clk_acc``
cycles without contention. The stages are listed below.

=============  ==============================================  =============
clk_acc cycle  Stage                                           Place
=============  ==============================================  =============
0              load address and enable registered at the       bank slice
               SRAM pins
1              SRAM read                                       bank
2              bank data register, selected onto the chain of  spine
               the lane being served beside its bank
3              crossbar register at the lane port              feed strip
4              lane input register, on the ``clk_vit`` edge    lane
               that ``acc_phase`` marks
5              mother-code buffer written                      lane
=============  ==============================================  =============

4.2 Decode time
---------------

A lane loads one beat of six sums on each ``clk_acc`` cycle, so an
aggregation-24 candidate (288 data beats and two header beats) takes 580
``clk_vit`` cycles to load. The decoder then runs 3 * K + 12 trellis steps,
six of which settle the path metrics and six find the best state, at one step
for each ``clk_vit`` cycle at 32 butterflies and one for every two cycles at
16. Traceback then reads K + 6 decision words, and the CRC is checked as the
bits arrive. Counted in ``clk_vit`` cycles from the edge on which the lane
takes the header beat to the first ``clk_acc`` edge after ``res_valid``
rises, on which the top takes the result, a candidate takes the time T
below.

=======  ==========================================
N_BFLY   T (``clk_vit`` cycles)
=======  ==========================================
32       24 * L + 4 * K + 37
16       24 * L + 7 * K + 49, plus 1 for odd K
=======  ==========================================

The data beats take 24 * L cycles, each of the 3 * K + 12 trellis steps one
or two cycles, and traceback K + 6 cycles. The other 19 cycles are the header
and RNTI beats and the pipeline stages between the units. A result leaves
only on an edge that ``acc_phase`` marks, which adds the cycle for odd K at
16 butterflies. The built lane has 16 butterflies (section 8), so an
aggregation-24 candidate at K = 48 takes 961 cycles, against 805 at 32. The
formula and both figures were computed from the lane RTL in simulation, for
K = 17, 24, 31, 32, 33, 40, 47 and 48 and every L at both counts.

The top testbench's workload run queues 48 aggregation-24 candidates at
K = 48 at the boundaries of one tag in both search spaces, and the four lanes
share them. It counts 11,716 ``clk_vit`` cycles (85 us) from the edge on
which the port takes the first of the two last beats of that tag, one for
each search space, to the edge on which the modem takes the later of their
two EOB records,
against the 13,824 cycles (100 us) that the modem allows (run
``make_signoff6``). A simulation of the present RTL gives the same figure.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps in every mode.

=========  ==========  =============================================  ==========
Clock      Period ns   Source                                         Mode
=========  ==========  =============================================  ==========
clk_vit    7.23379     port ``clk_vit``                               func
clk_acc    14.46759    clock gate on clk_vit, every second cycle      func
clk_fe     28.93518    clock gate on clk_vit, every fourth cycle      func
pclk       25.000      port ``pclk``, asynchronous                    func
tclk       40.000      port ``tclk``, every register                  shift
=========  ==========  =============================================  ==========

The phase counter is a two-bit ``clk_vit`` register. The ``clk_acc`` gate is
enabled in the cycles where the counter is odd, and the ``clk_fe`` gate where
it is 3, so the gated edges fall where the counter moves to 0 (both clocks)
and to 2 (``clk_acc`` only). ``div_sync`` restarts a free reference counter,
and the phase counter waits at 2 until the two agree, so no clock cycle is
shortened. Both counters reset to 3, which holds both gates open, so the
divided clocks run at the ``clk_vit`` rate while the core is in reset and the
domains see their reset. ``acc_phase`` is the ``clk_acc`` enable delayed by one ``clk_vit``
cycle.

Every path among ``clk_vit``, ``clk_acc`` and ``clk_fe`` is timed as a single
``clk_vit`` cycle at most, with no false path, clock group or multicycle among
them. Data launched on ``clk_acc`` into a lane is captured in every
``clk_vit`` cycle but used only on the edge that ``acc_phase`` marks, and a
lane changes its outputs only on those edges, so the single timed cycle is the
true bound in both directions. Assertions in ``bd_lane`` check both rules.
Transfers between ``clk_acc`` and ``clk_fe`` use toggle handshakes and
pointers that are correct for any spacing of the edges, because ``div_sync``
can lengthen a cycle.

5.2 Resets
----------

``rst_n`` resets the three related domains through one synchronizer on
``clk_vit``. Its release reaches the ``clk_acc`` and ``clk_fe`` registers
through one release register of each of those clocks
(``acc_release_q``, ``fe_release_q``), so that each domain's reset tree
starts at a register of its own clock and the release crosses from
``clk_vit`` one register wide. Each of the two domains therefore takes its
first edge out of reset one cycle of its own clock after the edge that
released it before. Reset asserts in every domain at once. ``presetn`` resets
the APB domain through its own synchronizer on ``pclk``. The core reset
clears the APB side's core-ready flag asynchronously, and two ``pclk`` flops
release it, so APB accesses wait from the assertion of ``rst_n`` until the
core has left reset. What each reset alone does is given in the Interface
Specification, section 7. The configuration crosses from ``pclk`` to
``clk_acc`` by a four-phase request and acknowledge through two-flop
synchronizers, whose reset state is idle on both sides. The capture on
``clk_acc`` waits while a take point beat in the ingress skid buffer has not
been taken, so that the set that decided its take point is the one taken
there. A capture marks the beats already in the buffer, which are then
never take points and, where the commit loads their search space at once,
are discarded.
The pending registers that cross as held data have no asynchronous reset. They are cleared synchronously after ``presetn``,
once the returned acknowledge shows that no request is in flight, so that
``presetn`` in the middle of a commit cannot change the data being captured.

5.3 Modes
---------

In mode ``func`` the three related clocks run from ``clk_vit`` and
``test_mode`` is 0. In mode ``shift`` ``test_mode`` and ``scan_en`` are 1, both
clock gates are held open, a clock mux at the root of ``clk_vit`` and of
``pclk`` selects ``tclk``, and both resets are held inactive.

6 Memories
==========

Every SRAM is a single-port IHP macro behind a wrapper. ``A_DLY`` is tied to
1, the BIST port is tied off and the bit mask is driven by the wrapper. The
macros and their slow-corner access are listed below.

=========  ===================================  =====  ========  ================  ===========
Instance   Macro                                Count  Clock     Size (um)         Clock to
                                                                                   output (ns)
=========  ===================================  =====  ========  ================  ===========
banks      RM_IHPSG13_1P_512x64_c2_bm_bist      8      clk_acc   784.48 x 191.34   6.4 to 6.7
survivor   RM_IHPSG13_1P_256x64_c2_bm_bist      4      clk_vit   784.48 x 118.78   5.0 to 5.5
=========  ===================================  =====  ========  ================  ===========

A bank word holds the six sums of one beat (section 3.5), and word ``w`` of
bank ``b`` holds beat position ``w`` of the window of level ``v`` = ``b`` mod 4
of search space ``b`` / 4. A search space uses words 0 to 287, so words 288 to
511 are never addressed. An aggregation-24 candidate reads 288 words.

The survivor SRAM holds one 64-bit decision word for each trellis step at
address ``g`` = 0 to 3 * K - 1, at most 143. At the slow corner its
clock-to-output leaves about 1.3 ns of the ``clk_vit`` period, so ``A_DOUT`` is
registered at the pins inside ``surv`` and traceback reads two cycles ahead.

A bank serves one access for each ``clk_acc`` cycle. Loads have priority over
ingress. A read-modify-write takes a read and a write slot, and a first
subframe takes a write slot only. At the full ingress rate of one beat for each
``clk_fe`` cycle, a bank thus has no free slot while it adds, and ingress
waits while a bank is being loaded.

7 Floorplan
===========

7.1 Lane
--------

The lane is placed four times in the top, so its outline is set by the top's
die as much as by its own cells. Its ports all lie on the north edge, with
``clk_vit`` at the middle. The survivor SRAM lies flush with the south edge in
orientation MX, so that its pins face the logic. ``derm`` fills a band behind
the ports, ``acs`` sits below it in the middle of the lane as one compact
region, and ``traceback`` lies between ``acs`` and the SRAM pins. The regions
steer global placement only.

The core is derived from the synthesis with scan flops, as listed below
(run ``lane_recovery1``). The lane's height is set by the top's die, so
its width follows from its cells. Release 1.0 had 444,500 um2 of cells and
a die of 1037.76 x 953.82 um. The clock gates on the mother-code buffer
entries took 28,600 um2 off (section 7.3).

==================================  ==============  ===========================
Item                                Value           Derivation
==================================  ==============  ===========================
Standard-cell area                  416,000 um2     scan-replaced netlist
Target utilization                  52%             the specification's
Placeable core                      800,000 um2     cell area / 0.52
SRAM with keep-out                  about 112,700   784.48 x 118.78, 10 um and
                                    um2             20 um halo
Core                                969.60 x        249 rows of 3.78 um
                                    941.22 um
Die                                 979.20 x        core and supply margins
                                    953.82 um
==================================  ==============  ===========================

Two lanes side by side and two above each other fill the top's die east of
the bank column with a spine of 585.44 um.

7.2 Top
-------

Soft symbols enter at the SW corner, the banks form a column on the west side,
the crossbar runs down a spine east of the banks, and the four lanes form a 2
by 2 quad in the east. DCI results and APB leave on the north edge, and the
scan ports on the south edge. Lanes 0 and 1 have their ports on the north edge
and lanes 2 and 3 are mirrored (MX) with their ports on the south edge, so
every lane faces a feed strip that holds its crossbar register.

Banks are placed in R0 (odd) or MX (even), so that each pair (1, 0), (3, 2),
(5, 4) and (7, 6) faces its pin edges across one channel with no rows. The
SRAMs obstruct Metal1 and Metal3 whole and Metal2 and Metal4 in part, and
routing blockages on Metal4 and Metal5 over each bank keep every bank net
in its channel until detailed routing ends. A channel carries about 266 nets of two banks east to the spine. With
the global router's adjustments, Metal3 (0.42 um pitch, half reserved) and
Metal5 (0.42 um pitch, 15% reserved) give 3.2 horizontal tracks per micron,
so the nets need about 83 um. The two tie rows at each pin edge take about
15 um more, and the channel is 110.04 um (109.80 to 110.22 um once the banks
snap to the track grid). Channels of 70.14 um left 299 global-route
overflows and 852 detailed-route violations at the bank pin edges, where
bank nets crossed the banks on Metal4 and Metal5 and shorted against the
SRAM supply pins and the macro grid (run ``top_pass3``). At 110.04 um both
counts are 0 (run ``top_pass4``). An entry strip of about 40 um under bank 0
carries the clock trunk and the soft-symbol nets from the SW corner to the
spine.
Channels between lanes are at most 30 um. Signals route on Metal1 to Metal5.

The die is held to the die-area goal of the specification (7.1 mm2) at
1.6:1. Release 1.0 used a die of 3574.08 x 2233.98 um (7.98 mm2), widened
for the spine's routing, and three attempts at the goal's outline missed
it for want of rows and vertical tracks in the spine (run
``top_outline``). The outline below is the goal's, with the narrower lane
of section 7.1. Section 7.3 gives the budget that it rests on.

================================  ==============  ==============================
Item                              Value (um)      Derivation
================================  ==============  ==============================
Die                               3368.64 x       largest die under the goal
                                  2105.46         on the site and track grids,
                                                  1.59996:1 (7.09 mm2)
Core                              3348.48 x       551 rows of 3.78 um, 10.08
                                  2082.78         and 11.34 um margins
Lane                              979.20 x        section 7.1
                                  953.82
Channel between lanes             20.16           at most 30
Feed strips                       77.49 each      what the lanes and their
                                                  channel leave of the core
                                                  height
Bank column                       2023.38 tall    eight banks, four 110.04 um
                                                  channels, 40.32 um entry strip
Spine                             585.44 wide     what the banks and the quad
                                                  leave of the core width
================================  ==============  ==============================

Rows stand only where the top's cells belong, so that the utilization
target counts the room that the logic uses. The spine has rows over
534.24 um of its width, and a band of 41.12 um beside the bank column
carries wires alone, so that the bank channels' nets turn into the spine
clear of cells. With the band beside the lane quad instead, the global
router left 172 overflows, 124 of them at one channel's exit, against 121
with the band beside the banks (runs ``top_recovery2`` and
``top_recovery3``). Global routing derates Metal2 and Metal3 at the top
by 0.55 and 0.40 instead of the lane's 0.65 and 0.50, since most of the
top's core has no rows and hence no pin access or follow-pin vias there;
the router's final report then showed no overflow (run ``top_recovery4``).
Each feed strip has four rows along the
lanes' port edge for the lane port registers and their antenna diodes,
and the rest of the strip carries the lane buses. The strips above and
below the bank column and the bank tie rows keep their rows. The
routing-only areas are blocked for the placer as well, because it ignores
missing rows.

7.3 Budget at the goal's outline
--------------------------------

Run ``top_outline`` showed why the 1.0 floorplan fails at the goal's
outline. The 468.32 um spine had to hold about 740,000 um2 of placed cells,
of which about 311,000 um2 were the configuration copies and the DCI FIFO
in flip-flops with a hold multiplexer on every bit, and it carried every
bank's data to the crossbar registers at both of its ends. The changes
below answer those figures. Cell areas are from a synthesis of each unit
alone against the slow Liberty, before scan flops are swapped in (run
``recovery_budget``).

================================  ==================  ===================  ==========================
Change                            Answers             Cells (um2)          Room or tracks
================================  ==================  ===================  ==========================
Crossbar as a chain of selects,   vertical overflow   0                    at most 4 x 61 bank-data
one stage beside each bank        of the far banks'                        bits across the spine,
(``xbar_select``)                 data (attempt 2)                         against 8 x 60 to both
                                                                           ends
62 clock gates on the             311,000 um2 of      ``apb_regs``         rows in the spine
configuration copies (pending     copies and FIFO     156,554 to 120,081
groups, staged set, two active    (attempt 3)
sets)
16 clock gates on the DCI FIFO    same                ``dci_out``          rows in the spine
entries                                               87,464 to 69,340
4 clock gates on the scheduler's  same                ``sched`` -651,      rows in the spine
record register and the ingress                       ``llr_ingress``
entries and stage                                     -3,026
144 clock gates on the            lane width          ``derm`` -26,851     lane 58.56 um narrower,
mother-code buffer entries and                        and ``lane_ctrl``    spine 117.12 um wider
2 on the lane header and RNTIs                        -1,713 a lane        (244,000 um2 of core)
Release registers for the         recovery path       2 flip-flops         no delay cell on a reset
``clk_acc`` and ``clk_fe``        through 2.1 ns of                        net
resets                            delay cells in
                                  ``make_signoff6``
================================  ==================  ===================  ==========================

Rows and cells are budgeted together, because the target counts rows.
With the lane at 416,000 um2 of scan-replaced cells at 52%
(run ``lane_recovery1``) the spine is 585.44 um wide. The top's
scan-replaced netlist holds 620,000 um2 of cells (run ``top_recovery1``,
build d, with the selects of each bank kept apart), so 1.24 mm2 of
placeable rows give 50%. The rows listed in section 7.2 give 1,287,765 um2,
of which 1,240,329 um2 are placeable, and the project's utilization script
reads 50.0% there. Placement repair, the tree and hold repair add
cells on top of that, so the rows' local density after the tree is above
0.5. The routing-only band and the cleared feed strips give the spine's
routes the room that attempt 2 lacked.

The tracks at the spine's worst cross-section are counted with the global
router's adjustments (Metal2 35% and Metal4 85% usable at a 0.48 um pitch).
The 585.44 um spine offers about 1,460 vertical tracks, against about 1,170
in the 468.32 um spine of the attempts. The crossbar then carries at most
244 bank-data bits past any point, and the ingress data, the load addresses,
the lane results and the DCI records add about 300 more.

The feed strips carry each lane pair's buses at the quad's west end: two
60-bit chain ends with their valids, the 64-bit control beat, the lane
results and the lanes' controls, about 290 nets against about 249
horizontal tracks in 77.7 um (Metal3 half and Metal5 85% usable). The
strips are not sized from that count, and the global-route trial is their
check: build d of run ``top_recovery1`` left no horizontal overflow in the
strips.

Clock gates add a stage to the tree. In the lane the 144 entry gates sit
one level above the registers, and the lane's insertion delay in its timing
view rose from 1.06 to 1.51 ns (run ``lane_recovery1``), with the spread of
the lane's registers at 0.28 ns. At the top each gate of ``clk_acc`` and
``clk_fe`` is fed by a branch of its own from a buffer beside its domain's
clock gate, and each gate's registers are aligned as a group of their own,
so the alignment and the clock report measure through the gates. With the
gates on leaves the registers of ``clk_acc`` spread over 1.48 ns, and with
the branches the group medians came within 0.18 ns of each other (run
``top_recovery1``). Release 1.0 left 0.49 ns of the 5.1 ns insertion limit
and 0.15 ns of the 0.7 ns skew limit in ``make_signoff6``. At the goal's
outline the gated trees of the configuration sets spread over 1.05 ns below
their gates, and they are aligned below the gates (section 9). The gates
of ``pclk`` stay on the leaves of its tree, where their registers arrived
0.58 ns apart from the rest of ``pclk`` in ``make_signoff6``.

Latch arrays for the candidate tables and the DCI FIFO are not used. With
the rows cut to the target, fewer cells only make more of the spine
routing-only, and the cell density in the rows stays set by what repair and
the tree add. They would take about 81,000 um2 more off the top, which
becomes a wider routing band at the same outline.

8 Size
======

The first flow synthesis counted the cells below (Yosys with the slang front
end and ABC's area script, slow corner, scan flops not yet swapped in). The
plan's figures were 16,000 cells for a lane, 14,000 for the top and 78,000 in
all.

=============================  ===========  ===========  ==================
Level                          Cells        Buffers      Std-cell area um2
=============================  ===========  ===========  ==================
``bd_lane`` (``N_BFLY`` 16)    26,543       1,545        395,200
``bd_lane`` (``N_BFLY`` 32)    33,278       1,597        455,400
``bd_top``, own logic          41,062       9,776        about 620,000
All levels (four lanes)        147,000      n/a          n/a
=============================  ===========  ===========  ==================

``N_BFLY`` is 16, the count nearest the plan's lane figure. A butterfly maps
to about 512 cells. The kit has no enable flip-flop, so a register that
holds its value needs a multiplexer on every bit. Register groups that one
enable serves are therefore clocked through a clock gate of their own
instead: the mother-code buffer entries, the lane header and RNTIs, the
three copies of the configuration (pending, staged and active), the DCI FIFO
entries, the DCI record register and the ingress entries and stage. The
64 x 14-bit path metrics load on every cycle and need neither. The top's
figure in the table is from an earlier RTL and counts the repair buffers of
synthesis, which placement removes. With the gates, synthesis counts 22,256
cells in the lane (run ``lane_recovery1``), and the top's scan-replaced
netlist holds 620,000 um2 of cells (run ``top_recovery1``, build d).

9 Clock tree
============

``clk_vit`` enters near the SW corner, far from most lane flops. A trunk of
``sg13g2_buf_16`` buffers, one every 350 um, carries it east through the
entry strip and up the spine to the clock centre in the middle of the spine,
where the root test mux and the two clock gates for ``clk_acc`` and
``clk_fe`` sit. ``tclk`` has a trunk of its own beside it. Both trunks are
routed at double width and double spacing. From the centre the tree builder
grows the ``clk_vit`` register tree and the ``clk_acc`` and ``clk_fe`` trees
behind the gates, with leaf clusters and every clock net within the kit's
fanout limit of 8.

The lane clock pins lie at the middle of their port edges, up to 2.8 mm of
wire from the centre. Each is driven from the root mux output by a placed
branch of its own, up or down the spine and along the feed strip, with the
trunks' buffer. Every clock net but the trunks is routed with the default
rule, since the global router gave up the rules of the tree's root nets one
round at a time under congestion. Clock nets are routed on Metal4 and
Metal5 only. With Metal2 and Metal3 open to them, the global router's
overflow iterations left the root net of one DCI FIFO entry's gated tree,
617 um across its pins, on 9.2 mm of guides (1.45 pF and 9.6 ns of wire
delay, run ``top_recovery6``). The tree builder balances each clock net on its
own, so the branches are then aligned by delay buffers at their roots: the
``clk_acc`` tree, the ``clk_fe`` tree, the top's own ``clk_vit`` registers,
and each lane, whose arrival counts at its registers, that is at its clock
pin plus the lane's insertion delay from its timing view. Every branch is
brought within 0.08 ns of the latest one. The stock balancing of macro
insertion delays is not used, because it put 3 ns of delay buffers ahead of
both clock gates.

Two steps on the routed database complete the tree, because placement
estimates do not show what routing makes of it. First, a ``sg13g2_buf_16``
beside the root mux takes the mux's loads, and both clock gates are clocked
from it directly. The tree builder had hung the gates on a leaf of its
``clk_vit`` register tree, 450 um south of the centre and back, and the mux
drove 340 fF at 1.1 ns of slew, so the gates were clocked 2.7 ns after the
pin. Each gate also drives a buffer beside it in place of its long output
wire. Second, every group is measured again on the extracted wires and
aligned with delay buffers, with the ``clk_acc`` and ``clk_fe`` trees split
into subtrees of at most 100 sinks. After routing, one quarter of the
``clk_acc`` tree had come out 0.55 ns later than the other three, while each
subtree of about 300 sinks stayed within 0.2 ns (run ``top_pass5``); at the
goal's outline one leaf of a 274-sink subtree came 0.4 ns after the
subtree's median (run ``top_recovery7``). A register group behind a clock
gate of more than 64 sinks is aligned below its gate: the delay buffers
ahead of the gate are taken out, the gate is delayed until its latest
subtree of at most 64 sinks meets the target, and each subtree is then
delayed on its own. The registers of the active and staged configuration
sets lie along 2 mm of the spine, and the tree builder's subtrees below
their gates arrived up to 1.05 ns apart; aligned as one group at the gate,
their late subtrees set ``clk_acc``'s skew at 1.22 to 1.47 ns and its
insertion delay at 5.57 to 5.83 ns (runs ``top_recovery6`` and
``top_recovery7``). The repair rounds after the alignment add sink buffers
at the far ends of long tree nets, which left a few sinks of a subtree
late while its median stayed on time (0.747 ns of ``clk_acc`` skew in run
``top_commit1``). A last clock round therefore takes delay buffers out of
the chain ahead of each subtree whose latest sink lies more than 0.6 ns
after the clock's earliest, as long as the subtree's earliest sink stays
after the clock's.

The APB's 59 register group gates (the pending configuration copies) are
left where the tree builder hangs them, on leaves of the ``pclk`` tree, and
the registers behind them arrived up to 1.4 ns after the other APB
registers, flat at the slow corner (run ``top_recovery5``), against the
domain skew limit of 0.7 ns. Feeding them from the root as the gates of
``clk_acc`` and ``clk_fe`` are fed, by 59 branches from the clock centre or
by eight feeds amid the gates, left 11 and 26 global-route overflows at the
goal's outline (same run). ``pclk``, which is related to no other clock, is
therefore aligned within itself instead: the ungated registers on each leaf
net and each gate's group get delay buffers up to the latest ``pclk`` group,
which the database keeps as a target of its own for the trim step. In a
trial alignment on the database after the tree of run ``top_recovery6``
(placement estimates, slow corner), the ungated registers arrived at 3.82 to
4.04 ns and the gated groups at 4.34 to 4.44 ns, and 35 buffers on nine
leaf nets and 16 ahead of gates brought every group within 0.08 ns of the
target.

The alignment plans its delay buffers on estimated wires, before they are
legalized and routed, so a third step takes buffers out where that went
wrong. The alignment keeps its target in the database; once its buffers
are routed and extracted, every group later than the target by more than
the tolerance loses the delay buffers that take the most delay (each read
from its input to the next stage's input on the extracted wires) until the
excess is covered, and nothing is added. A gate whose group is aligned
below it loses from ahead of the gate only what its earliest subtree is
late, and each subtree the rest from its own buffers. At the goal's outline one
register group's chain of eleven ``sg13g2_buf_4`` was legalized into two
row bands 110 um apart beside the crowded spine, its nets between
neighbours 145 um apart were routed at 390 to 826 um, and the group
arrived 1.4 ns after the target (5.90 against 4.51 ns, flat at the slow
corner on the flow's extraction, run ``top_recovery5``).

The insertion delay is measured below against the limit of 5.1 ns, flat on
the routed top at the slow corner with the late derating, along the path to
the latest sink of ``u_lane3`` (run ``top_pass6``). The ``clk_acc`` tree
arrives at its gate 1.6 ns after the pin and is delayed by up to seven
buffers in each subtree to meet the lanes.

=====================================  ==========  ==========================
Part                                   Delay ns    Source
=====================================  ==========  ==========================
Trunk, SW corner to clock centre       0.96        seven buffers, 2.2 mm
Root mux and root buffer               0.40        flat, routed
Centre to the farthest lane pin        1.41        nine buffers
Alignment buffers                      0.37        two buffers
Lane tree                              1.22        flat (1.04 in the view)
Latest lane sink                       4.346       flat, routed
Latest sink of any domain              4.634       ``clk_acc``, flat, routed
=====================================  ==========  ==========================

The aim is 0.5 ns of skew within a domain and 0.4 ns at every crossing
register, against limits of 0.7 and 0.8 ns. The lane alone measured 0.15 ns.
The routed top measured 0.647 ns within ``clk_acc``, the widest domain, and
0.522 ns at crossing registers, flat at the slow corner (run ``top_pass6``).
What is left within ``clk_acc`` is the spread inside its subtrees. The
hand-off database of run ``top_pass7`` measured 0.518 ns within a domain,
0.376 ns at crossing registers and 4.671 ns of insertion delay, flat at
the slow corner. Read against the hand-off constraints and the platform's
Liberty views, which sign-off reads, the same database gives 0.515 ns,
0.358 ns and 4.625 ns. At the goal's outline, with the configuration sets' gated
trees aligned below their gates and the late round, the hand-off database
of run ``top_commit1`` measured 0.586 ns within a domain (``clk_acc``),
0.472 ns at crossing registers and 4.736 ns of insertion delay, flat at the
slow corner with sign-off's parasitics.

The bank SRAM clock pins are sinks of the ``clk_acc`` tree beside the bank
registers and arrive within their spread, as listed below for the hand-off
database of run ``top_pass7`` with sign-off's parasitics. Hold at the SRAM
data pins is set by the SRAM's own hold time of 0.31 to 0.34 ns at the fast
corner, which the repair covers with delay cells, not by the clock. An SRAM
clock 0.2 ns later than its registers, read once in the flow's own fast
extraction, does not appear with sign-off's parasitics.

=======  ========================  ==============================
Corner   SRAM clock pins (ns)      Bank registers, range (mean)
=======  ========================  ==============================
slow     4.16 to 4.31              4.11 to 4.44 (4.33)
fast     1.82 to 1.90              1.80 to 1.97 (1.91)
=======  ========================  ==============================

10 Power grid
=============

Each lane has Metal1 followpin rails, Metal5 straps laid between the rails,
and TopMetal1 straps carried to the die edge, with its supply pins on
TopMetal1. The top adds TopMetal2 straps and joins the lanes from TopMetal2
on their TopMetal1 pins. Every SRAM gets a macro grid of Metal5 stripes across
its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The static IR-drop
limit of 3% is shared out as 1.5% in the lane and 1.5% at the top, since a
lane cell sees both drops. The lane measured 0.13% with ideal supplies at its
pins (run ``lane_full2``).

11 Test
=======

Every flop is a scan flop (``sg13g2_sdfrbp``), swapped in at the floorplan
before the power grid is built, and chains are stitched by location after
global placement. A synchronizer's first stage is always followed on its
chain by its own second stage, so that no chain ends on a first stage. The
chains are listed below, with the lengths that the floorplan check traced in
the placed databases of runs ``lane_recovery3`` and ``top_commit1``.

=============  ======  ===========================  ===========================
Level          Chains  Flops per chain              Ports
=============  ======  ===========================  ===========================
``bd_lane``    4       882, 882, 882, 879           ``scan_in[3:0]``,
                                                    ``scan_out[3:0]``
``bd_top``     4       1,444, 1,444, 1,444, 1,444   ``scan_in[3:0]``,
                                                    ``scan_out[3:0]``
each lane in   4       through the lane's pins      ``scan_in[4l+7:4l+4]``,
the top                                             ``scan_out[4l+7:4l+4]``
=============  ======  ===========================  ===========================

Shift runs at 25 MHz on ``tclk`` with both clock gates held open and both
resets held inactive. The longest chain takes 58 us to load.

12 Timing repair
================

Setup is repaired by the flow after the clock tree, with both corners
loaded. Hold is repaired after the tree in one session for each corner, the
fast corner first, to a margin of 0.08 ns on placement parasitics. With both
corners loaded, the gated clocks would take the slow corner's latency up to
their gates at the fast corner too, and the repair would chase misses that a
session with one corner does not see. Buffers added at the fast corner add
more delay at the slow one, where the second session repairs hold without
giving up setup slack.

After global routing, slew, capacitance and setup are repaired again on the
global routes (20% slew and capacitance margins, 0.05 ns setup margin), and
antenna diodes are placed. Hold is left alone there for the reason above.
The flow's own repair at that stage is switched off because it repairs hold
with both corners loaded.

Every repair before detailed routing works on estimated wires, so the top's
estimates use wire resistance and capacitance per layer fitted to the
routed top's own extraction (``flow/bd_top/layer_rc.tcl``, written by
``scripts/rc_fit.py``), each the larger of the fit and the platform's value.
On the routed database of run ``top_recovery4`` the fit over 14,661 nets
gave 0.192 fF/um on Metal5 against the platform's 0.086, and 0.192 against
0.166 on Metal4; the spine's long nets run on those two layers, so that the
repair on global routes read +0.20 ns of setup where the routed database
read -1.72 ns, and a weak gate's net of 95 fF on global routes had 154 fF
once routed. The same underestimate explains why repeaters sized for their
estimate were found over their limits after routing, and why release 1.0's
worst capacitance at sign-off came to 296 fF although the rounds before
it repaired to a 20% margin on their own estimate of new wires. The lane
keeps the platform's values: its sign-off passes with them.

After detailed routing, the three clock steps of section 9 and then the
repair rounds fast, slow, slow, fast and slow run on the routed database,
followed by up to two further slow rounds while a pin stays over a slew or
capacitance limit, and by the SRAM output round below. Each round reads the routed wires' parasitics from a
session of its own, scaled to the sign-off corner (capacitance times 1.12
at the slow corner and 0.88 at the fast corner), repairs slew,
capacitance, setup and hold, gives a standard-cell register whose clock
slew is over 0.16 ns a clock buffer of its own, puts a delay cell ahead of
each hold endpoint that the repair leaves under 0.05 ns, legalizes only the
new and resized cells, and routes again every net whose pins changed and
the clock trunks. A net still over the slew or capacitance limit after the
repair has kept a detour of its first global route through the spine's
vertical congestion (up to 4.3 mm for 375 um between its pins), which the
resizer cannot buffer (RSZ-0075). It gets a ``sg13g2_buf_8`` beside its
driver and a new global route. Such a net driven by an SRAM or a lane
gets a ``sg13g2_buf_4`` at the driving pin instead (an SRAM data output
has a limit of 64 fF). Antenna repair and a
further route follow where the new wires need diodes. The extraction never
shares a session with the router, because wires that an extraction had
read were rejected by the detailed router as non-orthogonal (DRT-1010).
The second fast round repairs the hold that the first one's new wires lost
once routed (its own session had left +0.08 ns, and the extracted wires
gave -0.05 ns). The rounds after it are slow, so that the wires of a fast
round are checked at the slow corner. The resizer sizes its repeaters for
a straight wire, and ``sg13g2_buf_1`` repeaters routed round the lane quad
drove up to 0.57 pF against their 0.3 pF limit, so ``sg13g2_buf_1`` and
``sg13g2_buf_2`` are kept out of the rounds. The SRAM round puts a
``sg13g2_buf_4`` at every bank SRAM output loaded over 58 fF, about 90%
of its limit, since sign-off's extraction reads about 1.5% more load on
those nets than the flow's. A hold round at the fast corner follows and
puts a delay cell ahead of every endpoint under the margin of 0.08 ns,
because the slow rounds and the SRAM round had left hold at +0.037 ns at
sign-off (run ``top_pass7``). It adds no buffer on a shared net: a resizer
hold buffer that took a branch off a register output sped up the register,
and an SRAM data pin on another branch went from +0.088 to -0.008 ns once
routed. The margin covers the difference between the flow's extraction and
sign-off's. The routes of those delay cells left one repeater at 300.2 fF
against its 300 fF limit at the slow corner at sign-off (run
``make_signoff3``), which a fast round does not check, so a slow round
follows it and takes the slow corner's loads back under the rounds' 20%
margin, and a second hold round comes last; it finds nothing to do when
the slow round changed nothing. In every round the antenna repair works to cumulative ratio
limits 5% under the kit's, since its ratio margin leaves cumulative ratios
alone and the kit's stricter antenna deck read four gates at 200.2 to 201.1
against 200 where the flow's check read up to 199.5. The rounds write the
variant ``eco``, which is the database that the top hands off. The lane's timing
views are written from its extraction scaled in the same way, one corner
a session, with the SDC's driving cells and output loads left out, as
for the top's own model: with the 10 fF output load in place while the
clock arrivals were measured, the views' output tables added it a second
time (+54 ps on one of the top's outputs at the slow corner before the
same change there).
