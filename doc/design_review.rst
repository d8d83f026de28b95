.. ===========================================================================
.. design_review.rst  Review findings and their cover
.. ===========================================================================

==========================================
Mahonia-BD Design Review Record
==========================================

1 Scope
=======

The plan was reviewed twice against the requirements before design work, by
reading alone. Each finding below was shown with a concrete failing case. The
specification carries every fix. The last column names the bench run
(``+test=NAME`` of the top-level testbench), flow run or script that covers
the finding.

2 First review
==============

The findings of the first review are listed below.

====  =====================================  ========  ==================================  ==========================
ID    Failing case                           Severity  Fix                                 Cover
====  =====================================  ========  ==================================  ==========================
R1    A lone ``rst_n`` or ``presetn`` with   serious   Commit by four-phase handshake,     ``reset_core_odd``,
      a toggle handshake loads reset                   idle on both sides after reset.     ``reset_core_even``,
                                                                                           ``reset_apb``
      values into the core, and a write                ``apb_pready`` low during a commit
      during ``rst_n`` is accepted.                    and while the core is in reset.
                                                       ``presetn`` leaves the active set.
R2    After ``rst_n`` the ``clk_fe`` phase   serious   Both streams stay closed until      ``reset_core_odd``,
      is unknown, and three of four                    the first ``div_sync``. The phase   ``normal +realign``
      offsets lose the output budget.                  counter resets synchronously.
R3    Levels of Rmax 1, 2 and 4 are          serious   Levels from the standard's list.    ``rmax_small``
      undefined (Rmax/8 is 0 or 1/2).                  Absent levels take no beats, and
                                                       a CAND write for one is refused.
R4    A DCI sent at R = 8 also matches at    serious   A match retires its search space;   ``single_retire``
      R = 4, 2 and 1 in the same round.                queued candidates are dropped,
                                                       lanes aborted, late results
                                                       discarded.
R5    A configuration write lands            serious   Writes take effect only through a   ``commit_midwindow``
      mid-window (Rmax 16 to 8 at                      commit, at the next take point of
      subframe 10).                                    each search space.
R6    K fixed at 48 loses every other        serious   K from the payload size of each     ``code_lengths``
      DCI size (K = 39 to 48).                         candidate; every lane unit works
                                                       on K.
R7    50 um bank channels cannot carry       serious   Channels about 70 um with no        global-route trial of
      266 nets; 40 um failed global                    rows, an entry strip under bank     the bank column; runs
      route.                                           0, feed strips of about 90 um.      ``top_pass3`` (70.14 um,
                                                       Widened to 110.04 um, with Metal4   overflow) and
                                                       and Metal5 blocked over the banks.  ``top_pass4`` (clean)
R8    Divider flops clocked early spread     serious   Clock gates in the ``clk_vit``      flat timing of the
      ``clk_vit`` skew by 1.3 ns.                      tree, enabled by a phase counter.   routed top (run
                                                                                           ``top_pass6``)
R9    A DCI packet stays open across         minor     Every record carries its            ``reset_core_even``
      ``rst_n``.                                       boundary's subframe tag.
R10   Insertion delay estimate mis-added.    minor     Estimate rebuilt from Liberty       flat timing of the
                                                       delays (3.2 ns against 5.1 ns).     routed top (run
                                                                                           ``top_pass6``)
R11   Top utilization cannot follow the      minor     Utilization defined on the          utilization script
      lane's aspect.                                   placeable core; shortfall listed
                                                       with its cause.
R12   Survivor SRAM access understated.      minor     ``A_DOUT`` registered inside        lane timing, slow
                                                       ``surv``.                           corner
R13   Bank addresses overrun with both       minor     Word address is the beat index      every run with both
      search spaces.                                   within the subframe of that         search spaces
                                                       search space.
R14   ``acc_phase`` rules cannot be          minor     Assertions in the RTL of            assertions, every run
      checked from the bench.                          ``bd_lane`` and ``bd_top``.
====  =====================================  ========  ==================================  ==========================

3 Second review
===============

The second review worked further cases through the plan. Those that held are
listed below.

====  =====================================  ========  ==================================  ==========================
ID    Failing case                           Severity  Fix                                 Cover
====  =====================================  ========  ==================================  ==========================
S1    Retire for one boundary only: a DCI    serious   The search space stays retired for  ``single_retire``
      sent with R = 8 is reported at each              the rest of its Rmax window, the
      of eight boundaries.                             last boundary included.
S2    Two matches of different search        serious   One match kept per search space,    ``simultaneous``
      spaces in one cycle lose one DCI.                records written search space 0
                                                       first.
S3    After ``rst_n`` mid-window, new LLRs   serious   Windows close at ``rst_n``. A bank  ``reset_window``
      are added to the old window's sums,              discards beats until its next
      or the port waits on itself.                     window start.
S4    A commit pending at a window end       serious   The take point beat waits until     ``commit_midwindow``
      gives queued old candidates the                  the old candidates are dispatched
      new headers.                                     or dropped.
S5    After ``rst_n`` no copy of the         serious   ``rst_n`` clears ``CFG_VALID``;     ``reset_core_odd``
      committed set may remain to reload.              both streams stay closed until a
                                                       new commit.
S6    ``presetn`` during a commit corrupts   serious   Pending registers have no           ``reset_apb``
      the captured set.                                asynchronous reset; they clear
                                                       after ``presetn`` only when no
                                                       request is in flight.
====  =====================================  ========  ==================================  ==========================

4 Later findings
================

The finding below came from reading the commit handshake in the RTL against
the reset rules of the Interface Specification, after both reviews. The RTL
already met the constraints of its section 7, so the rule was written to
match it and the RTL was left unchanged.

====  =====================================  ========  ==================================  ==========================
ID    Failing case                           Severity  Fix                                 Cover
====  =====================================  ========  ==================================  ==========================
L1    A commit in flight when ``rst_n`` is   minor     Rule settled in the Interface       ``reset_core_odd`` (set
      asserted is captured after the reset             Specification, section 7. The       taken) and
      ends, which no rule covered. The                 ``CTRL`` write completes after the  ``reset_core_even`` (set
      streams then open with ``div_sync``              reset. The set is taken if the      lost), second ``rst_n``
      before software commits again.                   acknowledge had not reached         of each run
                                                       ``pclk``, and lost otherwise.
                                                       ``CFG_VALID`` shows which, and
                                                       software commits again.
====  =====================================  ========  ==================================  ==========================

5 Area-recovery review
======================

The plan to close the die-area goal (specification, section 7.3) was
reviewed before its RTL was final, and the changed plan once more by a
reviewer who had no part in it (V1 to V4). The findings are listed below. The
covers are the runs of the recovered design so far, and a cover that has
not run yet says so.

====  =====================================  ========  ==================================  ==========================
ID    Failing case                           Severity  Fix                                 Cover
====  =====================================  ========  ==================================  ==========================
A1    A register between the bank data       serious   The selects stay combinational in   load and abort runs of
      register and the lane port register              ``clk_acc``, one stage beside       the locked bench
      makes a load six ``clk_acc`` cycles              each bank, and end at the one       (pass); placed timing
      and lets a word reach the lane after             lane port register in the feed      of the chain in run
      the abort beat. Moving the port                  strip.                              ``top_recovery1``
      register beside the banks puts up to
      3 mm of wire into the one-cycle
      crossing to ``clk_vit``.
A2    With both corners loaded, repair       serious   Hold stays in one-corner sessions.  round table of the next
      reads the gated clocks' slow latency             The rounds are reused by the        routed build (not run
      at the fast corner and starts hold               content of their inputs, and a      yet); reuse shown on a
      at -2.0 ns on scan inputs and                    round that changes nothing is       routed lane database
      removal checks.                                  neither routed nor extracted.
A3    A gate hung on a leaf of the tree      serious   One gate for each group that one    run ``top_recovery1``:
      delays its registers by a gate and a             enable serves, fed by a branch of   1.48 ns of spread within
      subtree, about 1 ns against 0.15 ns              its own from its domain's clock     ``clk_acc`` with the
      of skew and 0.49 ns of insertion                 gate. The alignment and the clock   gates on leaves, 0.18 ns
      left.                                            report measure through the gates.   between group medians
                                                                                           with the branches
A4    Removing the hold multiplexers alone   serious   Budget first (section 7.3): gates   section 7.3; global route
      frees about 80,000 um2 in the top,               on the lane's mother-code buffer    of run ``top_recovery1``
      against a gap of about 204,000 um2               narrow the lane by 58.56 um, and
      in a 468 um spine.                               the crossbar chain halves the
                                                       bank data across the spine.
A5    At the goal the 50% target counts      serious   Rows stand only where the top's     utilization script at
      about 1.36 mm2 of rows, and the                  cells belong: spine rows 518.88 um  the goal's outline: 49.9%
      recovered cells would read 38 to 43%.            wide, four rows in each feed        (run ``top_recovery1``)
                                                       strip, the rest routing-only.
V1    The feed strips carry about 290 nets   serious   The global-route trial checks the   build d of run
      at the quad's west end against about             strips before the floorplan is      ``top_recovery1``: no
      249 horizontal tracks in 77.7 um, and            built on. If they overflow, the     horizontal overflow in
      section 7.3 did not count them.                  lane loses rows for wider strips.   the strips
V2    ``FEED_STRIP_ROWS`` of 4 gave three    minor     The band is counted in whole rows   utilization script at the
      rows in each strip, because the band             from the first row clear of the     goal's outline: 50.0%
      was measured from the lanes' halo.               halo (``rows.tcl``).                (run ``top_recovery1``)
V3    The 59 ``pclk`` gates are not          minor     None yet. Their registers arrived   flat clock report of the
      aligned, and a gate with its buffer              0.58 ns apart from the rest of      first routed build (not
      level puts its registers 0.42 to                 ``pclk`` after the tree, within     run yet)
      0.59 ns behind the rest of ``pclk``.             0.7 ns. If the routed build goes
                                                       over, they get branches as the
                                                       ``clk_acc`` gates have.
V4    The scheduler's result gates take      minor     The four gates were taken out and   RTL; run
      their enable from a lane's                       the result registers keep their     ``recovery_budget``
      ``clk_vit`` register, and the                    multiplexers.
      crossing skew at a gate is not
      measured.
====  =====================================  ========  ==================================  ==========================
