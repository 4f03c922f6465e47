..
   ===========================================================================
   equivalence.rst: placed netlist against the RTL
   ===========================================================================

Equivalence of the placed netlist (equiv-1 to equiv-3)
======================================================

The check proves the netlist of the placed design, scan stitched, against
the RTL, with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs
taken off both sides. Run ``equiv-1`` let an x of the RTL stand for no
value but its own and ended without an answer after ten minutes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference's findings list the cause: x where the RTL reads a table past
its end (``jd_rsqrt``, ``jd_pivot``, ``jd_selector``) and two registers of
the selector that nothing drives. With an x of the RTL free to take any
value, run ``equiv-2`` proved the same netlist equal in 21 s. Run
``equiv-3`` gave the same job a copy of the netlist with one NAND2 turned
into a NOR2, and the check found the difference.

=======  =====================================  ===============  ========
Run      Netlist and setting                    Verdict          Time
=======  =====================================  ===============  ========
equiv-1  placed, x of the RTL kept              inconclusive     570 s
equiv-2  placed, x of the RTL any value         equivalent       21 s
equiv-3  placed with one gate changed           not equivalent   53 s
=======  =====================================  ===============  ========

Glitches on clocks and resets are not looked for (two clocks), and the
scan mode is not compared: the scan shift simulation covers it.
