.. ===========================================================================
.. top_pass5.rst  Fifth pass of the top level, the hand-off database
.. ===========================================================================

==========================================
Run top_pass5
==========================================

The fifth pass is ``make top-final`` at commit ``8357de1`` with 8 threads:
the flow to GDS in the variant ``base``, then three repair rounds (fast,
slow, slow) into the variant ``eco``, which the top hands off. It carries
the fixes that ``top_pass4`` called for: tie rows that turn their PWell
half to the banks, a buffer of its own for a register on a long clock net,
clock trunks routed again in each round, and a second slow round.

A trial before it
=================

The first attempt at the tie rows (trial ``p4c``, commit ``25f91de``) gave
each tie row the orientation that it needed, against the row grid. It
routed clean (0 violations at the 6th iteration), but the placement check
then found the tie rows of banks 2, 3 and 4 cut off from the grid::

  [WARNING PSM-0039] Unconnected instance wire24413/VSS at location (786.836um, 842.563um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

Their rails carried the opposite nets of the spine rows at the same
heights, and a tie row's rails reach the grid only through those. Each tie
row now takes the nearest row of the grid whose own orientation turns the
PWell half to the bank, one row further into the channel where needed.

In the same trial, placement estimates read ahead of the extracted
parasitics, meant to give the nets that a repair round changes a better
estimate, stopped the first round at its first repair::

  [ERROR EST-0104] inconsistent parasitics state

The rounds read the extracted parasitics alone again, as in ``top_pass4``.
