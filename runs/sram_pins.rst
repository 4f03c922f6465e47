..
   ===========================================================================
   sram_pins.rst: drivers of the SRAM address pins
   ===========================================================================

SRAM address pins (place-3 to place-13)
=======================================

The SRAM view limits its address pins to 0.04 ns of transition, which no
cell meets; the run-time view holds them to 0.10 ns. In ``place-1`` the
address inverters stood where global placement left them and were resized
by it: 16 pins stayed above 0.10 ns, the worst at 0.159 ns. Two causes
showed in the paths. Placement had put buffers between the address
register and its inverter, or between the inverter and the pin, and the
register, a plain ``sdfxtp_1``, also drove the scan wire to the next flop,
so the inverter's input edge was slow:

.. code-block:: text

   u_fact1.p0_addr_n_q[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)   cap 0.048  slew 0.712
   u_fact1.g_addr_pin[2].u_p0_inv/Y (sky130_fd_sc_hd__inv_12)     cap 0.008  slew 0.099
   u_fact1.u_macro/addr0[2]                                                   slew 0.132

The flow now keeps the nets from register to inverter and from inverter
to pin free of buffers through global placement, moves each inverter next
to its pin and its register a step behind it, gives the register the
largest flop of its kind and the pin a ``bufinv_16``, and lets repair
buffer only the register's scan branch. The table gives each step.

========  ======================================  ==========  ==========
Run       Drivers                                 Above 0.10  Worst (ns)
========  ======================================  ==========  ==========
place-1   as placed and sized by placement        16          0.159
place-3   bufinv_16 at the pin, register upsized  38          0.114
place-4   as place-3, nets kept from buffering    41          0.114
place-5   inv_16 at the pin                       26          0.235
place-6   bufinv_16, register a step further      30          0.108
place-7   as place-6, scan branch repaired        32          0.107
place-8   as place-7, later netlist               34          0.109
place-9   as place-8, rows at the outer edges     0           0.070
place-13  as place-9, later netlist               0           0.069
========  ======================================  ==========  ==========

The ``inv_16`` of run ``place-5`` leaves fewer pins above the limit but a
far worse one, since its large input slows its register's edge; the
buffered inverter was kept. In ``place-7`` every pin above 0.10 ns is a
port-1 address pin (``addr1[2]`` to ``addr1[5]``) on a macro's outer edge.
With the macros flush with the core edge, the nearest row lies in the
channel beside the macro, 95 to 111 um from these pins, and the wire there
costs the edge about 0.01 ns. All other pins are between 0.05 and 0.10 ns.

From run ``place-9`` on, each macro row stands 62.56 um off the core edge,
and the channel between holds rows of cells. The outer-edge inverters now
stand 5 to 12 um from their pins (80 to 119 um in ``place-8``), and in
``place-13`` every address pin is between 0.064 and 0.069 ns (record
"Edge channels and port registers"). The figures after routing and
extraction have not been made.

Kit limits at sign-off and the routed pin check (route-11)
==========================================================

The grade script raised the kit's 0.04 ns on ``addr0`` and ``addr1`` to 0.10 ns
and dropped the limit of ``wmask0`` in the SRAM view that sign-off reads, while
the long-life grade may only tighten the kit. The sign-off view now keeps the
kit's limits. The layout flow reads copies of its own
(``..._TT_1p8V_25C_flow.lib`` and its fast-corner twin) with the three pins at
0.10 ns, because repair stops on the kit's limit at the slow corner and
set_max_transition takes no pins (OpenSTA refuses one with error 100). The
sign-off configuration lists the 220 address and mask pins as pins whose limit
no cell meets, so sign-off holds them to the constraints' limit, and
``flow/report_sram_pins.tcl`` (``make check-sram-pins``) holds them to 0.10 ns on
the routed layout at the slow corner.

The table below gives the SRAM views before and after.

========================================  ========================  ========================
View                                      Before                    After
========================================  ========================  ========================
Sign-off view, ``addr0``, ``addr1``       0.10 ns                   0.04 ns (kit)
Sign-off view, ``wmask0``                 none (library default)    0.04 ns (kit)
Flow copies, ``addr0``, ``addr1``         0.10 ns (same file)       0.10 ns
Flow copies, ``wmask0``                   none (same file)          0.10 ns
========================================  ========================  ========================

The layout measured is the routed database of the main build. Its clock
report (3.277 to 3.794 ns, 0.517 ns of skew) and the clock-tree setting in its
stage stamp are those of run ``route-11``, not those of the committed flow that
``signoff-2`` built (3.25 to 3.78 ns, 0.527 ns), so the figures below belong to
the layout of ``route-11``. The layout of ``signoff-2`` was not at hand, and its
pins were not measured. No layout has yet been built from the new flow copies.

The pin check, with wires extracted at the max RC corner, passed:

.. code-block:: text

   pins       kit ns  count   tied  above kit  above lim  least ns worst ns
   addr0       0.040     90      0         90          0     0.064    0.069
   wmask0      0.040     40     40          0          0     0.001    0.001
   addr1       0.040     90      0         90          0     0.064    0.067
     u_fact0.u_macro/addr0[2]         0.069      16.6  sky130_fd_sc_hd__bufinv_16
   limit 0.100 ns on 220 pins, 0 above it
   sram pins: PASS

Read with the SPEF of the sign-off run in place of its own extraction, it
gave 0.068 ns at worst on the same pin. The sign-off timing run
(``signoff run signoff/jd_engine.toml --only timing -j 4``, with the new views
by ``-D grade``) took 16.5 minutes and passed all 8 timing checks, setup
+0.669 ns and hold +0.091 ns. Its slew report lists the address pins against
the kit's limit, and electrical passed on the listing:

.. code-block:: text

   u_fact0.u_macro/addr0[2]                0.040000    0.068277   -0.028277 (VIOLATED)
   PASS  electrical   19 of 19 items passed, 622 s
           note: 220 listed macro pins are held to the SDC's limits in place of their own

At the typical corner all 180 address pins are at 0.041 to 0.044 ns, also
over the kit's limit. At the fast corner none is.

The check was seen to fail, with a non-zero exit, on each bad input below.

==================================================  ==============================================
Input                                               Result
==================================================  ==============================================
Copy of the layout with the driver of               FAIL, 0.174 ns on that pin, 1 above the limit
``u_fact0.u_macro/addr0[2]`` cut to ``inv_1``
(sign-off's SPEF)
Same copy, own extraction                           stops: the smaller cell leaves two nets open
Limit of 0.01 ns (``SRAM_PIN_LIMIT``)               FAIL, 180 pins above it
Flow copy given as the sign-off view                FAIL, not run: no pin limited below 0.10 ns
Missing database                                    FAIL, not run: cannot read the database
Limit ``abc``                                       FAIL, not run: limit is not a number
==================================================  ==============================================

The check times the functional mode only, sign-off the shift mode as well.
Synthesis and layout were not run again with the new views, and
``make signoff`` was not run as a whole.
