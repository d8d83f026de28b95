.. ===========================================================================
.. interface.rst  Ports, registers and transfer rules
.. ===========================================================================

==========================================
Mahonia-BD Interface Specification
==========================================

1 Overview
==========

Mahonia-BD (``bd_top``) takes soft symbols from the modem on an AXI4-Stream
slave, sums the repetitions of each search space into eight accumulation
banks, and decodes the candidates that end at each repetition boundary on four
decode lanes (``bd_lane``). Matching DCIs and one end-of-boundary record for
every boundary leave on an AXI4-Stream master. An APB3 slave holds the
configuration. This document gives everything that is seen at the ports and in
the registers, and the outcome wherever two requests can meet on one address
or resource. The algorithms behind a record are given in the Mahonia-BD
Specification, section 3.

All multi-bit fields are unsigned unless marked signed. Signed values are two's
complement. Bit 0 is the least significant bit.

2 Ports of bd_top
=================

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

=================  =====  ======  ==========================================
Port               Dir    Width   Function
=================  =====  ======  ==========================================
``clk_vit``        in     1       138.24 MHz clock from the modem PLL
``rst_n``          in     1       core reset, active low, asynchronous assert
``div_sync``       in     1       divider alignment strobe, on ``clk_vit``
``pclk``           in     1       40 MHz APB clock, asynchronous to ``clk_vit``
``presetn``        in     1       APB reset, active low, asynchronous assert
``tclk``           in     1       25 MHz scan shift clock
``test_mode``      in     1       1 selects ``tclk`` for every register
``scan_en``        in     1       scan shift enable
``scan_in``        in     20      scan chain inputs
``scan_out``       out    20      scan chain outputs
=================  =====  ======  ==========================================

``scan_in[3:0]`` and ``scan_out[3:0]`` carry the four chains of the top's own
registers. ``scan_in[4*l+7:4*l+4]`` and ``scan_out[4*l+7:4*l+4]`` carry the four
chains of lane ``l``. ``test_mode`` and ``scan_en`` must be 0 in functional
mode.

A pulse of ``rst_n`` or ``presetn`` of any width is a full reset of its
domain (section 7). ``pclk`` may stop between accesses.

2.2 Soft-symbol stream (s_llr)
------------------------------

The soft-symbol stream is an AXI4-Stream slave timed on ``clk_fe``. Its ports
are listed below.

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
``s_llr_tvalid``    in     1       beat valid
``s_llr_tready``    out    1       beat accepted on a ``clk_fe`` edge with
                                   ``s_llr_tvalid`` high
``s_llr_tdata``     in     48      LLRs and tags, see the table below
``s_llr_tlast``     in     1       last beat of a subframe for this search
                                   space
==================  =====  ======  ==========================================

The beat layout is given below.

===============  ==========  =================================================
Bits             Field       Meaning
===============  ==========  =================================================
``[6*i+5:6*i]``  ``llr[i]``  signed 6-bit LLR ``i`` (``i`` = 0 to 5); positive
                             means bit 0 is the more likely
``[36]``         ``ss``      search space, 0 or 1
``[47:37]``      ``tag``     subframe tag, 11 bits, counting the valid
                             subframes of this search space modulo 2048
===============  ==========  =================================================

The modem sends the beats of one subframe and one search space in order,
numbered ``i`` = 0, 1, 2 and so on, and marks the last with ``s_llr_tlast``.
Beats of the two search spaces may be interleaved. Every beat of a subframe
carries the same tag, and successive subframes of a search space carry
successive tags. Each ECCE takes 12 beats (72 LLRs). A subframe carries at most
24 ECCEs (288 beats). A subframe may end at any beat. Beats numbered 288 and
above are accepted and discarded.

2.3 DCI result stream (m_dci)
-----------------------------

The result stream is an AXI4-Stream master timed on ``clk_fe``. Its ports are
listed below.

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
``m_dci_tvalid``    out    1       record valid
``m_dci_tready``    in     1       record taken on a ``clk_fe`` edge with
                                   ``m_dci_tvalid`` high
``m_dci_tdata``     out    64      one record, see section 5
``m_dci_tlast``     out    1       high on an end-of-boundary record only
==================  =====  ======  ==========================================

``m_dci_tvalid`` stays high and ``m_dci_tdata`` stays unchanged until the
record is taken.

2.4 APB3 slave
--------------

The APB slave follows APB3 with wait states. Its ports are listed below.

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
``apb_paddr``       in     12      byte address; bits 1 and 0 are ignored
``apb_psel``        in     1       select
``apb_penable``     in     1       access phase
``apb_pwrite``      in     1       1 for a write
``apb_pwdata``      in     32      write data
``apb_prdata``      out    32      read data, valid with ``apb_pready``
``apb_pready``      out    1       access completes on the ``pclk`` edge with
                                   ``apb_psel``, ``apb_penable`` and
                                   ``apb_pready`` high
``apb_pslverr``     out    1       error response, valid with ``apb_pready``
==================  =====  ======  ==========================================

3 Clocks and phase
==================

``clk_acc`` and ``clk_fe`` are made inside the block from ``clk_vit`` by two
clock gates that a two-bit phase counter enables. ``clk_acc`` rises on every
second ``clk_vit`` rising edge and ``clk_fe`` on every fourth, and each is high
for half a ``clk_vit`` period. Every ``clk_fe`` edge is also a ``clk_acc`` edge.

``div_sync`` is a one-cycle strobe sampled on the ``clk_vit`` rising edge. If
it is sampled high on edge ``m``, then ``clk_fe`` rises on edge ``m+4`` and on
every fourth edge after it, and ``clk_acc`` rises on edge ``m+4`` and on every
second edge after it (and on ``m+2`` where the phase already agreed). To reach
that phase the counter only waits: a
``clk_acc`` cycle and its ``clk_fe`` cycle are lengthened by up to three
``clk_vit`` cycles, and no cycle is ever shortened. A ``div_sync`` that agrees
with the running phase changes nothing. The modem can therefore send
``div_sync`` periodically while traffic runs. Transfers on both streams
continue across a realignment, because both are timed on ``clk_fe`` edges
alone.

After ``rst_n`` the modem must send ``div_sync``. ``div_sync`` is sampled from
the third ``clk_vit`` rising edge after ``rst_n`` rises. Strobes must be at
least four ``clk_vit`` cycles apart. Until the first one is sampled,
``s_llr_tready`` and ``m_dci_tvalid`` stay low.

4 Registers
===========

4.1 Register map
----------------

The registers are listed below. Offsets are byte addresses. A read of an
unmapped address returns 0 with ``apb_pslverr`` high, and a write to it changes
nothing and responds with ``apb_pslverr`` high. Reads return the pending
(written) values, not the set that the core is using.

==============================  =======  ====  =================================
Offset                          Name     Type  Function
==============================  =======  ====  =================================
``0x000``                       CTRL     W     commit request
``0x004``                       STATUS   R     core and configuration status
``0x008``                       HOP      RW    hop sequence
``0x010`` + 4 * ``s``           SS_CFG   RW    search space ``s`` (0 or 1)
``0x020`` + 4 * ``j``           RNTI     RW    RNTI ``j`` (0 to 3)
``0x030`` + 4 * ``v``           THR      RW    threshold of level ``v`` (0 to 3)
``0x100`` + 0x80 * ``s`` +      CAND     RW    candidate ``e`` (0 to 5) of level
0x20 * ``v`` + 4 * ``e``                       ``v`` of search space ``s``
==============================  =======  ====  =================================

Offsets 0x118, 0x11C and the like (entries 6 and 7 of each level) are unmapped.

4.2 Fields
----------

The fields of each register are listed below. Reserved bits read 0 and are
ignored on write.

========  ===========  ===============  =====  ==================================
Register  Bits         Field            Reset  Meaning
========  ===========  ===============  =====  ==================================
CTRL      ``[0]``      ``COMMIT``       0      write 1 to commit the pending set;
                                               reads 0
STATUS    ``[0]``      ``CORE_RESET``   1      the core is in reset
STATUS    ``[1]``      ``CFG_VALID``    0      a set has been committed since the
                                               core left reset
STATUS    ``[2]``      ``SYNCED``       0      ``div_sync`` has been sampled since
                                               the core left reset
HOP       ``[5*h+4:    ``HOP[h]``       0      ECCE offset of subframes with
          5*h]``                               ``tag mod 4 = h``, 0 to 23
SS_CFG    ``[3:0]``    ``RMAX_LOG2``    0      Rmax = 2^RMAX_LOG2, 0 to 11
SS_CFG    ``[13:8]``   ``SIZE0``        1      payload bits of size 0, 1 to 32
SS_CFG    ``[21:16]``  ``SIZE1``        1      payload bits of size 1, 1 to 32
SS_CFG    ``[31]``     ``ENABLE``       0      search space is decoded
RNTI      ``[15:0]``   ``RNTI``         0      RNTI value
RNTI      ``[16]``     ``EN``           0      RNTI takes part in the check
THR       ``[15:0]``   ``THR``          0      magnitude threshold per ECCE
CAND      ``[0]``      ``VALID``        0      entry is a candidate
CAND      ``[3:1]``    ``AGG``          0      aggregation code, L = 1, 2, 4, 8,
                                               16, 24 for 0 to 5
CAND      ``[8:4]``    ``START``        0      first ECCE, 0 to 23
CAND      ``[9]``      ``SIZE``         0      payload size select (SIZE0 or
                                               SIZE1)
========  ===========  ===============  =====  ==================================

``SYNCED`` reads 1 in a read that starts three ``pclk`` cycles or more after
``div_sync`` is sampled, because the bit crosses two synchronizer flops.

A write is refused with ``apb_pslverr`` high, and changes nothing, when it
would store any of the following:

- a ``HOP[h]`` above 23, a ``RMAX_LOG2`` above 11, or a ``SIZE0`` or ``SIZE1``
  of 0 or above 32;
- a CAND entry with ``AGG`` above 5, or with ``START`` + L above 24;
- any CAND entry of a level that does not exist for the search space's pending
  ``RMAX_LOG2`` (section 6.1), whatever the data.

The refusal of a CAND entry holds whatever its ``VALID`` bit. Lowering
``RMAX_LOG2`` leaves the CAND entries of levels that no longer exist as they
are. They read back as written, and the core ignores them. A write with all
fields legal is taken whole. A write to STATUS changes nothing and responds
without error, and CTRL reads 0 without error.

4.3 Commit
----------

The core decodes with an active set of configuration per search space, which
only a commit changes. A write of 1 to ``CTRL.COMMIT`` copies the whole pending
set (every register of section 4.2 but CTRL and STATUS) into the core. The
write itself is held with ``apb_pready`` low until the core has taken the
copy, which takes a few ``pclk`` and ``clk_acc`` cycles, or longer while a
take point beat waits in the port's input buffer (below). Any later access
then completes normally. The copy is held in the core as the staged set.

Search space ``s`` takes the staged set as its active set at its next take
point, and the staged set then stays as it is until the next commit. A take
point is the first beat (``i`` = 0) of a subframe of ``s`` whose tag is a
multiple of both the old and the new Rmax of ``s``. Where ``s`` has no valid
active set (after ``rst_n``, or with ``ENABLE`` 0 in the active set), the
staged set is taken at the commit itself. HOP, RNTI and THR are taken by both
search spaces. Each one takes them at its own take point, and a candidate
always carries the RNTIs and threshold of its own search space's active set.

Whether a subframe's first beat is a take point is decided with the set
staged on the ``clk_fe`` edge on which the port takes the beat. A commit that
the core captures on that same edge counts as staged before the beat. The
take waits while candidates of ``s`` from its old window are still queued and
not yet dispatched or dropped, and the take point beat waits in the port's
input buffer until the take is done (section 6.7). The old candidates are
therefore decoded with the old set, and the window that starts at the take
point is decoded with the new set.

While the input buffer holds a take point beat whose take is not yet done,
the core captures no commit. A commit whose request arrives then waits, and
its write to ``CTRL`` stays held, until that take is done. The take point
beat therefore takes the set that was staged when the port took it, and the
new set is staged for the next take point. Other beats in the buffer do not
delay the capture. A beat that the port took before the core captured a
commit is handled as if the commit had come after it. It is never a take
point, and where its search space takes the new set at the commit itself, the
beat is discarded with the old set (section 6.2). A second commit before a
search space reaches its take point replaces the staged set, and that search
space takes the newer set.

4.4 Access stalls
-----------------

``apb_pready`` is held low, and the access waits, in these cases:

- for every access from the fall of ``rst_n`` until the core has left reset,
  two ``pclk`` rising edges after the core reset is released on the second
  ``clk_vit`` rising edge after ``rst_n`` rises, except an access whose
  ``apb_pready`` is already high when ``rst_n`` falls, which completes on the
  next ``pclk`` edge;
- during a commit, for the write to ``CTRL`` that started it, also while the
  capture waits for the take of a take point beat in the input buffer
  (section 4.3);
- after ``presetn`` ends, until the pending registers have been cleared, which
  happens only when no commit handshake is in flight.

5 DCI records
=============

Each ``m_dci`` beat is one 64-bit record. A DCI record reports a decoded DCI
whose CRC matched an enabled RNTI. An end-of-boundary (EOB) record closes every
boundary. The layouts are given below.

===========  ==================  ==============================================
Bits         DCI record          EOB record
===========  ==================  ==============================================
``[31:0]``   payload, bit a0 in  ``[7:0]`` candidates decoded, ``[15:8]``
             bit 31, zero below  candidates skipped by the threshold,
             bit 32 - A          ``[23:16]`` candidates dropped by a retire,
                                 ``[31:24]`` 0
``[33:32]``  RNTI index          0
``[34]``     search space        search space
``[36:35]``  level index         0
``[41:37]``  first ECCE          0
``[44:42]``  aggregation code    0
``[45]``     0                   1
``[47:46]``  0                   0
``[58:48]``  boundary tag        boundary tag
``[63:59]``  0                   0
===========  ==================  ==============================================

The boundary tag is the tag of the subframe whose last beat made the boundary.
Every record of a boundary carries it, so that a packet cut short by
``rst_n`` cannot be joined to the next one. The three EOB counts add up to the
number of candidates that the boundary queued.

6 Function at the ports
=======================

6.1 Repetition levels and banks
-------------------------------

Each search space has up to four repetition levels, numbered ``v`` = 0 to 3, as
the standard lists them for the configured Rmax:

===========  =====================================  =====================
Rmax         Levels R(v) for v = 0, 1, 2, 3          Number of levels
===========  =====================================  =====================
1            1                                      1
2            1, 2                                   2
4            1, 2, 4                                3
8 and above  Rmax/8, Rmax/4, Rmax/2, Rmax           4
===========  =====================================  =====================

Bank ``b`` = 4 * ``s`` + ``v`` holds level ``v`` of search space ``s``. A bank
whose level does not exist takes no beats and dispatches nothing. A window of
level ``v`` covers the subframes whose tags run from a multiple of R(v) to the
next multiple less one.

6.2 Accumulation
----------------

A beat ``i`` < 288 of search space ``s`` with tag ``t`` goes to word
``w`` = (``i`` + 12 * ``HOP[t mod 4]``) mod 288 of every existing bank of
``s``. Word ``w`` holds six signed 10-bit sums. In the first subframe of a
window (``t`` mod R(v) = 0) the bank stores the beat's six LLRs, sign-extended.
In later subframes it adds them, and each sum saturates at -511 and +511.
Beats of a search space that its active set does not enable are accepted and
discarded, and its banks are not written.

After ``rst_n``, after a take point that changed Rmax, and after a set taken
at the commit itself (section 4.3), a bank has no open window. It discards beats until the first subframe of a window at its own
level, and a boundary of a bank with no open window queues no candidates.

6.3 Boundaries and candidates
-----------------------------

The last beat of a subframe of search space ``s`` with tag ``t`` makes a
boundary of ``s`` when at least one existing level ``v`` has
(``t`` + 1) mod R(v) = 0 and an open window. For each such level, in increasing
``v``, and each CAND entry ``e`` = 0 to 5 with ``VALID`` set, one candidate is
queued for bank ``b``. A candidate decodes the 72 * L sums of words 12 *
``START`` to 12 * (``START`` + L) - 1 with K = ``SIZEn`` + 16, as section 3 of
the Mahonia-BD Specification gives. A boundary with no candidate still gives
an EOB record. A search space that is not enabled in its active set makes no
boundaries.

At most four boundaries can be open (queued and not yet closed by their EOB
record). A boundary closes when its EOB record enters the output FIFO. A last
beat that would open a fifth is held until one closes.

6.4 Dispatch
------------

A lane is free when it has returned the result of its last candidate. The
scheduler starts at most one candidate every second ``clk_acc`` cycle, because
it announces the chosen bank one cycle ahead so that ingress stops writing to
it. At each start it gives the first
queued candidate of the lowest-numbered bank that has one and is not already
being read by a lane to the lowest-numbered free lane. A bank thus feeds at
most one lane at a time, and four lanes take candidates from four different
banks whenever the queues allow it. Dispatch also waits while the DCI output
FIFO has no room for every result that could still arrive (section 6.6).

6.5 Matches and retire
----------------------

A candidate whose CRC matches an enabled RNTI retires its search space for the
rest of the Rmax window that the candidate belongs to, the last boundary of
that window included. While it is retired:

- its queued candidates of that window are dropped;
- lanes still loading or decoding its candidates of that window are aborted;
- any later result of such a candidate is discarded.

A boundary of a retired window still queues its candidates, and they are all
dropped. Candidates of the next Rmax window are decoded as usual. Each dropped, aborted
or discarded candidate counts as dropped in its boundary's EOB record.

Where several matches reach the scheduler in one ``clk_acc`` cycle, one match is
kept for each search space: the one from the highest level, then from the
lowest lane. The others of that search space count as dropped. The kept records
are written in search-space order (0 first).

6.6 Record order and back-pressure
----------------------------------

The records of a boundary leave before its EOB record, and EOB records leave in
the order in which their boundaries were made. DCI records of different open
boundaries may interleave, and the order of DCI records within a boundary is
free. The output FIFO holds 16 records besides the one on ``m_dci_tdata``.
The scheduler starts a candidate only while the free entries exceed the
number of busy lanes plus the number of open boundaries, so a result or an
EOB record never finds the FIFO full. While the
modem holds ``m_dci_tready`` low, the FIFO fills and dispatch stops, lanes
finish their candidates and go idle, and ingress is held once a bank's pending
loads block it (section 6.7).

6.7 Ingress hold rules
----------------------

``s_llr_tready`` is a register on ``clk_fe``. The port takes beats into a
two-beat input buffer, from which they pass through an issue stage to the
banks. The block holds a beat, and then the stream behind it, in these cases:

- word ``w`` of the beat lies in the range of a candidate of bank ``b`` that is
  still queued (words 12 * ``START`` to 12 * (``START`` + L) - 1), in any
  subframe and whether the beat stores or adds, until that candidate has been
  dispatched or dropped;
- a lane load or an earlier beat occupies bank ``b``, because loads have
  priority over ingress, so a load in progress holds every beat of its bank;
- the beat is a take point that must wait for old candidates (section 4.3),
  and every take point for up to two ``clk_fe`` cycles while the set is
  taken;
- the beat is a last beat that would open a fifth boundary (section 6.3).

A take point beat waits at the head of the input buffer, so the port takes it
and the beat behind it before ``s_llr_tready`` falls. A beat held by any other
rule waits in the issue stage, and the port takes the two beats behind it
before ``s_llr_tready`` falls. A held beat goes on once the cause has gone. No
beat is lost or reordered.

6.8 Requests that meet
----------------------

The outcome wherever two requests meet on one resource is given below.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
A load and an ingress beat want one bank    The load reads first. The beat waits
in one cycle                                and is written later, unless a hold
                                            rule of section 6.7 applies.
Two free lanes, one bank with candidates    The lower lane takes the first
                                            candidate. The other lane waits for
                                            another bank or for this load to end.
Two lanes finish in one ``clk_acc`` cycle   Both results are taken in that cycle.
                                            Matches follow section 6.5, other
                                            results only update counts.
A match while candidates of its search      Queued ones are dropped, loading and
space are queued or in lanes                decoding ones are aborted (6.5).
DCI FIFO full                               Cannot happen. Dispatch stops first
                                            (6.6).
APB writes while a boundary is decoded      They change the pending set only.
                                            The queued and running candidates
                                            keep their headers (4.3).
Commit while candidates are queued          The take point beat waits for
                                            them in the input buffer and takes
                                            the set staged when the port took
                                            it (4.3).
Commit while a take point beat is in the    The write to ``CTRL`` is held until
input buffer                                the take is done. Other buffered
                                            beats do not hold it (4.3).
``div_sync`` while traffic runs             Only lengthens clock cycles
                                            (section 3). No beat or record is
                                            lost.
A commit in flight when ``rst_n`` is        The write to ``CTRL`` completes after
asserted                                    the reset. The set is taken if the
                                            acknowledge had not yet reached
                                            ``pclk``, and lost otherwise. A
                                            write whose ``apb_pready`` is
                                            already high completes on the next
                                            ``pclk`` edge, and its set is lost
                                            (section 7).
==========================================  =====================================

7 Resets
========

A pulse of ``rst_n`` or ``presetn`` of any width is a full reset of its
domain. Each reset alone acts as listed below. In mode ``shift`` both resets
are held inactive inside the block.

``rst_n`` alone:

- resets every register of the ``clk_vit``, ``clk_acc`` and ``clk_fe`` domains:
  queues, open boundaries, lanes, the DCI FIFO (records in it are lost), the
  phase counter, ``SYNCED``, the staged and active sets and ``CFG_VALID``;
- leaves the bank SRAM contents as they are, but closes every window
  (section 6.2), so old sums are never added to;
- leaves the pending APB registers as they are, and holds APB accesses
  while the core is in reset (section 4.4).

After ``rst_n`` the modem must start each search space at the first beat of a
subframe, because the block counts beats from 0 and a subframe cut by the
reset cannot be resumed. Each search space may start at any tag. After
``rst_n`` ends, ``s_llr_tready`` and ``m_dci_tvalid`` stay low until both
``div_sync`` has been sampled and a new commit has completed. After a pulse
of ``rst_n`` of any width, a ``STATUS`` read returns ``CFG_VALID`` 0 until
the next commit and ``SYNCED`` 0 until ``div_sync`` is sampled, because a
read that starts before the core has left reset is held until then (section
4.4). Software reads ``STATUS`` and commits again, since the pending
registers still hold the last values written.

A commit whose write to ``CTRL`` is still held when ``rst_n`` is asserted is
not refused. The write is held while the core is in reset, as every access is
(section 4.4), and completes without error once the core has left reset and
the handshake has ended. The APB side keeps its request up through the core
reset, while the core's side of the handshake resets to idle, so the outcome
depends only on whether the core's acknowledge had been sampled on ``pclk``,
as listed below. A commit write whose ``apb_pready`` is already high when
``rst_n`` falls completes on the next ``pclk`` edge instead, and its set is
lost with the core's state.

==============================================  ==================  =============
Handshake when ``rst_n`` is asserted            Pending set         ``CFG_VALID``
                                                                    after the
                                                                    write
==============================================  ==================  =============
request raised, copy not yet taken              taken after the     1
                                                reset
copy taken, acknowledge not yet sampled on      taken again after   1
``pclk``                                        the reset
acknowledge sampled on ``pclk``, request        lost with the       0
withdrawn or not                                core's state
==============================================  ==================  =============

A set taken after the reset counts as a commit that completed after it. Both
search spaces take it at once, because neither has a valid active set, and
the streams open with the first ``div_sync``. The pending registers cannot
change while the write is held, so the set taken is the one that software
wrote. Software treats both outcomes alike. Once the write has completed it
reads ``STATUS`` and commits again, and a second commit of an unchanged set
changes no decoded result. Where ``CFG_VALID`` already reads 1, the next
commit finds a valid active set, so an enabled search space takes a changed
set at its next take point (section 4.3) rather than at the commit itself.

``presetn`` alone:

- resets the APB interface and, once no commit handshake is in flight, clears
  the pending registers to their reset values;
- leaves the staged and active sets, the queues, the lanes and both streams
  running as they were.

An access in the first ``pclk`` cycle after ``presetn`` ends, or one that the
master keeps up through ``presetn``, is held until the pending registers are
cleared, and then completes. A beat offered in the first ``clk_fe`` cycle
after ``rst_n`` ends is not accepted, because ``div_sync`` and a commit must
come first.

8 Lane interface
================

A lane (``bd_lane``) has the ports below. ``ld_*`` is driven from ``clk_acc``
registers, and the lane samples it on the ``clk_vit`` edge that ``acc_phase``
marks. The lane changes ``res_*`` and ``lane_idle`` only on those same edges.

================  =====  ======  ============================================
Port              Dir    Width   Function
================  =====  ======  ============================================
``clk_vit``       in     1       lane clock (``tclk`` in mode ``shift``)
``rst_n``         in     1       synchronized core reset, active low
``acc_phase``     in     1       high in the ``clk_vit`` cycle after a
                                 ``clk_acc`` edge
``ld_valid``      in     1       load beat valid
``ld_kind``       in     2       0 data, 1 header, 2 RNTIs, 3 abort
``ld_data``       in     64      beat contents
``res_valid``     out    1       result valid for one ``clk_acc`` cycle
``res_data``      out    36      result
``lane_idle``     out    1       lane holds no candidate
``scan_en``       in     1       scan shift enable
``scan_in``       in     4       scan chain inputs
``scan_out``      out    4       scan chain outputs
================  =====  ======  ============================================

A candidate is sent as a header beat, an RNTI beat and 12 * L data beats, on
consecutive ``clk_acc`` cycles. The beats are given below.

=======  ===========  =======================================================
Kind     Bits         Contents
=======  ===========  =======================================================
header   ``[5:0]``    K, 17 to 48
header   ``[8:6]``    aggregation code (L)
header   ``[29:9]``   threshold product THR * L, 21 bits
header   ``[33:30]``  RNTI enables, bit ``j`` for RNTI ``j``
RNTIs    ``[16*j+15:  RNTI ``j``
         16*j]``
data     ``[10*i+9:   signed sum ``i`` (``i`` = 0 to 5)
         10*i]``
abort    none         ends the current candidate
=======  ===========  =======================================================

Every candidate ends with exactly one result, after which the lane is free and
``lane_idle`` is high. ``lane_idle`` rises with ``res_valid``. The status-3
result follows on the next ``acc_phase`` edge after the one that samples the
abort beat. An abort sampled on the edge that shows a result is ignored, and
so is an abort to an idle lane. The result is given below.

===========  =================================================================
Bits         Contents
===========  =================================================================
``[31:0]``   payload, bit a0 in bit 31, zero below bit 32 - A
``[33:32]``  index of the lowest enabled RNTI that matched
``[35:34]``  status: 0 CRC failed, 1 match, 2 skipped by the threshold,
             3 aborted
===========  =================================================================

For status 0 the payload is the decoded one and the index is 0. For status 2
and 3 the payload and index are 0.
