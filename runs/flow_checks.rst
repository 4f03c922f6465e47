..
   ===========================================================================
   flow_checks.rst: the flow's own stops, seen to fail
   ===========================================================================

Stops of the flow on bad inputs
===============================

Each stop that CI relies on was run once on an input spoiled on purpose,
on the placed design of run ``place-7``. The table gives the input, the
step and what stopped it.

=====================================  ================  =======================================
Spoiled input                          Step              Result
=====================================  ================  =======================================
No output delay on ``sym_*``           timing report     exit 2, 37 unconstrained endpoints
A port named ``smp_valid_typo``        timing report     exit 2, the name matches nothing
Macro turned, pin moved, chain cut     floorplan check   exit 1, four rules failed
One NAND2 made a NOR2 in the netlist   equivalence       exit 1, not equivalent
=====================================  ================  =======================================

In the third case ``u_fact1`` was turned to R270, ``sym_valid`` was moved to
the west edge and one scan data pin was cut; the check failed the rules
``macro_place``, ``port0_edges``, ``pin_sides`` and ``scan_chains``.

The lines that stopped the first two read:

.. code-block:: text

   [ERROR STA-9764] check_setup: 37 unconstrained endpoint(s), first sym_code[0].
   [ERROR STA-0366] port 'smp_valid_typo' not found. Near it: smp_valid.

The floorplan check's case is kept as ``make check-floorplan-fails``,
which CI runs; it also insists that the three faults are each named. An
unconnected supply stops the power grid step (``check_power_grid`` on both
nets) and fails the floorplan check's ``macro_supplies`` rule; that case
was met while the grid was being written, not planted since.
