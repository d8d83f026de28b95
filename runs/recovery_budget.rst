.. ===========================================================================
.. recovery_budget.rst  Unit synthesis for the area-recovery budget
.. ===========================================================================

==========================================
Run recovery_budget
==========================================

Each unit that the area recovery changes was synthesized alone by
``scripts/unit_area.sh``, once from the RTL of release 1.0 (commit
``0430ba8``, read from an archive of that commit with ``--rtl``) and once
from the recovered RTL. The script maps against the slow Liberty and counts
the kit's clock gate at its Liberty area. Flip-flops are not yet swapped for
scan flops, and the flow's repair buffers are not in the figures. The
script stops with an error on a unit that does not exist, which was seen
once (``no_such_unit``).

The areas are listed below in um2.

===============  ============  ============  ========  =====  =====
Unit             Release 1.0   Recovered     Change    Flops  Gates
===============  ============  ============  ========  =====  =====
``apb_regs``     156,554       120,081       -36,473   2,196  62
``dci_out``      87,464        69,340        -18,124   1,116  16
``sched``        74,776        74,125        -651      634    1
``xbar``         31,380        31,380        0         268    0
``llr_ingress``  39,812        36,786        -3,026    379    3
``clk_rst``      700           816           +116      12     2
``derm``         170,478       143,627       -26,851   2,019  144
``lane_ctrl``    11,418        9,705         -1,713    151    2
===============  ============  ============  ========  =====  =====

The flip-flop counts do not change, apart from the two release registers in
``clk_rst``. Every saving is the hold multiplexer or the enable logic of a
group that a clock gate now serves. The crossbar keeps its cells, and its
gain is in tracks (specification, section 7.3). In ``sched`` only the DCI
record register is gated. Gates on the four lane result registers were
tried and taken out again: they saved 2,479 um2, but their branches from
the clock centre to the feed strips arrived up to 0.6 ns after the rest of
``clk_acc`` and set the tree's target (run ``top_recovery1``).
