.. ===========================================================================
.. make_signoff4.rst  Fourth make signoff, stopped in the repair rounds
.. ===========================================================================

==========================================
Run make_signoff4
==========================================

``make signoff`` ran from a clean checkout of commit ``ee800d6`` (lane timing
views without the SDC's output load, and a slow round and a second hold
round after the first hold round) with 8 threads. It was stopped after
3 hours 52 minutes, in the fifth of the top's thirteen repair rounds,
because the rounds took 15 to 22 minutes each on this machine (about 5 in
``make_signoff3``) and the remaining steps could not have ended in the time
left. The top was not signed off in this run, and its record in
``runs/signoff.csv`` is unchanged.

================  ======  =====================================================
Step              Result  Note
================  ======  =====================================================
lane_flow         PASS    40 min, with other jobs on the machine
lane_signoff      PASS    ``SIGNOFF PASS``, 30 checks, 20 min; setup +0.215 ns,
                          hold +0.031 ns, the same figures as ``make_signoff3``
top_flow          n/a     stopped: placement to routing 75 min (0 router
                          violations), repair rounds 1 to 4 done, round 5
                          started
later steps       n/a     not run
================  ======  =====================================================

The lane's views were written with the SDC's output loads left out. Its
sign-off figures are unchanged, since sign-off reads the lane's database and
not its views.

The repair rounds that ran, as their own extraction sessions read them
(slack in ns at the round's corner, the first at the slow corner):

=====  =====  ==========  ==========  ===============================
Round  Kind   Setup WNS   Hold WNS    Pins over a slew or cap limit
=====  =====  ==========  ==========  ===============================
1      tree   +0.24       -0.91       172 (slow)
2      align  +0.78       -0.24       173 (slow)
3      fast   +2.67       0.00        2 (fast)
4      slow   -0.14       +0.03       2 (slow)
=====  =====  ==========  ==========  ===============================

The first fast round found 505 hold endpoints and added 504 hold buffers.
The slow round after it repaired 160 slew and 210 capacitance misses and left
setup at -0.14 ns, which the later rounds take up; no round past the fourth
ran, so neither the new slow and hold rounds at the end nor the capacitance
fix was seen.

Gate-level runs on the databases of this run
============================================

``signoff run --only gatesim`` was run on copies of the top's configuration
that point ``files.odb`` at the databases of this run, to find where the
failure of ``make_signoff3`` (every run from random start seed2, on the
lane's check "res_valid high for more than one clk_acc cycle") comes from.

=======================================  ==============================
Database                                 Gate-level runs
=======================================  ==============================
synthesized netlist (``1_2_yosys.v``)    12 of 12 pass
after the tree (``4_cts``, before hold)  24 of 24 pass
after hold repair (``4_cts``)            24 of 24 pass
routed (``base/6_final``)                24 of 24 pass
tree round (``eco/6_eco_1_tree``)        12 of 24 fail, all from seed2
=======================================  ==============================

Every failing run stops at 4 ns, the first ``clk_vit`` edge, before the
bench's first reset. The lane's ``check_armed`` starts from a random value,
and only a fall of ``rst_n`` or a ``clk_vit`` edge clears it. On the
database before hold repair, traced with the same start, the lanes' ``rst_n``
was already low with ``check_armed`` cleared at that edge; on the tree
round's database the check was armed there. The simulator draws its random
values by name, and the tree round adds cells and nets at the clock root,
which is the likely reason why one start behaves differently on the two
databases; this was not traced further. The copies that the check compares are
loaded on the same edge that arms it, so after a reset the check is sound;
the earlier explanation in ``signoff/pending`` (copies not cleared by the
reset) was wrong.

Commit ``ef26ed8`` adds ``reset_seen`` to the condition of the lane's checks,
since the same fall of ``rst_n`` that sets it clears ``check_armed``. The
failing run (``test=lanes``, seed2, on the tree round's database) was built
again with the changed lane and passes (``BENCH PASS``). The top's own phase
check (``phase_check_armed``) had the same weakness by the same reasoning and
gets the same guard, though no run had failed on it. Both levels'
synthesized netlists are unchanged apart from source attributes (compared),
and both RTL benches pass (lane 5 of 5, top 17 of 17). A sign-off gate-level
run of a final database with the change has not been made.
