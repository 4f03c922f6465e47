..
   ===========================================================================
   synthesis.rst: cell count and the number of lanes
   ===========================================================================

Synthesis and LANES
===================

The lane count is set by the first synthesis to the value whose cell count
comes nearest 36,000, provided that the slowest slot meets 125,000 cycles.
With four lanes the whole RTL synthesized to 59,437 cells when the selector
was still a stub and to 67,505 cells once it was written (14,300
registers), against the plan's 36,200. The sign-off bench measured the
fully loaded slot at 118,500 cycles with four lanes, under the limit.

A synthesis with ``LANES`` at 5 (in the package, and again as a parameter
of the top) gave the same 14,549 registers as four lanes of the same RTL:
the engines read the results of lanes 0 to 3 only, so the fifth lane drives
nothing and synthesis removes it. No count for five lanes could be made,
and four stays, as the nearer one in any case.

The lanes take most of the cells (about 5,900 each against the plan's
4,500). The cell count is within the ceiling of 72,000 that the locked
limits set.
