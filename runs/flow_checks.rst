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

The parity check of the clock tree stage is kept as ``make
check-parity-fails``. It was run on a copy of a tree stage database of the
adopted distribution, which the check passes with 14,671 clock pins and none
odd. With the hub ``clk_hub`` taken out and its seven loads moved to the
climb, the check stopped the run, naming ten of the 14,586 clock pins below
the hub. With the tap ``clk_tap_0`` taken out, it named the one pin below it.

.. code-block:: text

   clock parity: u_che0.p1_addr_n_q\[4\]$_DFF_P_/CLK sees 5 inversions from clk
   clock parity: 14671 clock pins, 14586 with an odd number of inversions
   clock parity: u_che0.u_macro/clk1 sees 5 inversions from clk
   clock parity: 14671 clock pins, 1 with an odd number of inversions

The target also insists that the count is that of the pins below the cell
taken out, and that every pin named is among them.

The trunk wiring check (``make check-trunk-wiring``) has not yet run on a
flow that saves the database of the frozen trunks. ``make
check-trunk-wiring-fails`` was run on release 1.0's routed layout, which the
check passes against itself (375 trunk nets, 12,842 shapes). One copy had a
met4 segment of net ``_000641_`` moved east by one track (0.92 um), and the
other had the wire of ``_000641_`` taken off and ``_000642_`` renamed. Each
failed on exactly those nets.

.. code-block:: text

   FAIL _000641_   wiring differs, 15 shapes held, 15 final, 1 held only, 1 final only, ...
   trunk wiring: 375 trunk nets, 374 identical (12827 shapes), 1 differing, 0 in one database only, 0 without wire: FAIL
   FAIL _000641_   no wire in the final database
   FAIL _000642_   trunk net of the held database only
   FAIL _000642__renamed   trunk net of the final database only
