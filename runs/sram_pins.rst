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
