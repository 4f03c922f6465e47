..
   ===========================================================================
   reset_crossing.rst: resets reaching the data of other registers
   ===========================================================================

Reset crossings on the synthesized netlist (reset-crossing-1 to -5)
===================================================================

``flow/check_reset_crossing.tcl`` traces each reset port and the output of
each reset synchronizer through logic to the pins of registers and SRAMs, in
the functional mode (``test_mode`` and ``scan_en`` at 0). A data pin reached
by a reset that does not also clear or set its register is a finding. Such a
reset asserts without a clock, so the register can take the change of its
data at any edge of its own clock. The runs were made with ``make
check-reset-crossing`` and ``make check-reset-crossing-fails`` on the netlist
of ``make synth``, on 4 threads.

Cause
-----

Run ``reset-crossing-1``, on the RTL of release 1.4, failed on 36 registers
of the register port. The core reset seen on ``reg_clk``
(``core_rst_reg_n``, synchronizer ``u_rst_core_reg``) enters ``finish`` in
``jd_reg_port``, which steers the state, request and acknowledge registers
and the enable of the read data. ``reg_rst_n`` clears the first four and
nothing clears the read data, so an assertion of ``rst_n`` changes their
data pins at a time that has no relation to ``reg_clk``.

.. code-block:: text

   reset u_rst_core_reg.sync2_q (synchronizer of rst_n on reg_clk): 36 pins reached, 0 set or clear, 36 data, ...
   FAIL u_reg_port.rdata_q[0]$_DFFE_PP_ (register): DE from u_rst_core_reg.sync2_q; no set or clear pin
   FAIL u_reg_port.reg_ack_q$_DFFE_PP0P_ (register): D from u_rst_core_reg.sync2_q; set or clear RESET_B from u_rst_reg.sync2_q
   FAIL u_reg_port.req_to_core_q$_DFFE_PP0P_ (register): D from u_rst_core_reg.sync2_q; set or clear RESET_B from u_rst_reg.sync2_q
   FAIL u_reg_port.state_q[0]$_DFFE_PP0P_ (register): D from u_rst_core_reg.sync2_q; set or clear RESET_B from u_rst_reg.sync2_q
   FAIL u_reg_port.state_q[1]$_DFFE_PP0P_ (register): D from u_rst_core_reg.sync2_q; set or clear RESET_B from u_rst_reg.sync2_q
   reset crossing: FAIL, 36 registers or SRAMs with a data pin reached by a reset that does not clear them
   (5 resets, 14753 registers, 10 SRAMs)

The other 31 findings are ``rdata_q[1]`` to ``rdata_q[31]``, each on its
``DE`` pin. No other reset reaches a data pin: the core reset clears or sets
1,195 registers and reaches nothing else, and the register port's reset
clears 8.

Fix
---

Run ``reset-crossing-2`` took a copy of the same sources in which
``finish`` is ``(state_q == REQ) & ack_sync``, without the port
``core_rst_n``, and ``u_rst_core_reg`` and ``core_rst_reg_n`` are removed
from ``jd_engine``. That RTL change is not part of this record's commit,
and no simulation of it was run here. The check passed on its netlist.

.. code-block:: text

   reset rst_n (port): 3 pins reached, 2 set or clear, 0 data, 0 SRAM inputs, 0 clock, 0 output ports, 1 held by a constant
   reset u_rst_core.sync2_q (synchronizer of rst_n on clk): 1195 pins reached, 1195 set or clear, 0 data, ...
   reset reg_rst_n (port): 3 pins reached, 2 set or clear, 0 data, 0 SRAM inputs, 0 clock, 0 output ports, 1 held by a constant
   reset u_rst_reg.sync2_q (synchronizer of reg_rst_n on reg_clk): 8 pins reached, 8 set or clear, 0 data, ...
   reset crossing: PASS, no data pin reached by a reset that does not clear its register
   (4 resets, 14751 registers, 10 SRAMs; 0 registers with a data pin reached by their own reset)

That copy was not built. With ``finish`` taking the acknowledge synchronizer
alone, bench run reset_regport failed at the port monitor, ``port check:
reg_ack rose while rst_n was asserted``: the synchronizer is still high for up
to three ``reg_clk`` edges after the core's acknowledge falls with ``rst_n``,
and the interface lets no acknowledge rise while ``rst_n`` is asserted. A plain
two-flop synchronizer of ``rst_n`` on ``reg_clk`` would lag by the same edges,
so it was not tried. Some
register must therefore sample the core reset at the edge itself. The RTL as
built (commit 61c9f85) lets one register alone do so, ``reg_ack_q``, which the
core reset reaches as the first stage of a synchronizer is reached. The read
data loads on the synchronized acknowledge alone, and the state and the
request to the core follow ``reg_ack_q`` one edge later, so no two registers
can resolve the same edge apart. The check lists ``reg_ack_q`` as the sampling
point of ``u_rst_core_reg.sync2_q``, with that reason, and fails if the reset
reaches any other data pin, or if the listed register is not reached.

Run ``reset-crossing-4`` is the check on the netlist of that RTL, and
``reset-crossing-5`` the same check on release 1.4's netlist.

.. code-block:: text

   reset u_rst_core_reg.sync2_q (synchronizer of rst_n on reg_clk): 1 pins reached, 0 set or clear, 1 data, ...
   SAMPLED u_reg_port.reg_ack_q$_DFFE_PP0P_: D from u_rst_core_reg.sync2_q (no acknowledge may rise while ...)
   reset crossing: PASS, a reset reaches data pins only of registers that it clears and of 1 listed
   sampling point (5 resets, 14832 registers, 10 SRAMs; 1 registers with a data pin reached by their own reset)

On release 1.4's netlist the check still fails, on the other 35 registers
(``state_q``, ``req_to_core_q`` and the 32 ``rdata_q``).

Run ``reset-crossing-3`` is ``make check-reset-crossing-fails`` on the
netlists of runs 1 and 2. The copy gates the core reset, as it reaches the core's registers
behind the synchronizer's test bypass, into the ``D`` pin of
``u_reg_port.pending_q``, which the register port's reset clears. On both
the check failed with that register as its one new finding and every other
line unchanged.

.. code-block:: text

   FAIL u_reg_port.pending_q$_DFFE_PP0P_ (register): D from u_rst_core.sync2_q; set or clear RESET_B from u_rst_reg.sync2_q

The table gives the runs. The times are those of the make targets, after
synthesis (about 30 s); the times of ``reset-crossing-3`` include the check
of the netlist itself, the spoiling and the check of the copy.

================  ======================================  ======  =========  ========  =======  =====
Run               Netlist                                 Resets  Registers  Findings  Verdict  Time
================  ======================================  ======  =========  ========  =======  =====
reset-crossing-1  release 1.4                             5       14,753     36        FAIL     1.7 s
reset-crossing-2  without the core reset in ``finish``    4       14,751     0         PASS     1.3 s
reset-crossing-3  release 1.4, spoiled copy               5       14,753     37        FAIL     3.4 s
reset-crossing-3  without the core reset, spoiled copy    4       14,751     1         FAIL     3.3 s
reset-crossing-4  as built, ``reg_ack_q`` sampling point  5       14,832     0         PASS     1.4 s
reset-crossing-5  release 1.4, with the sampling point    5       14,753     35        FAIL     1.7 s
================  ======================================  ======  =========  ========  =======  =====

``make check-reset-crossing-fails`` on the netlist of run 4 failed the
spoiled copy on ``u_reg_port.pending_q`` alone, as in run 3.

Probes
------

These were run once on the netlist of ``reset-crossing-1`` and are not kept
as targets.

* The core reset gated into ``csb0`` of ``u_corr.u_macro`` gave one more
  finding, ``FAIL u_corr.u_macro (SRAM): csb0 from u_rst_core.sync2_q; no
  set or clear pin``.
* The core reset gated into the ``D`` pin of a register that it clears
  (``g_lane[0].u_lane.op_valid_0``) gave no finding.
* Without the case analysis, ``test_mode`` reaches the set and clear pins of
  every core register through the bypass, and the check stopped with
  ``NOT RUN, no reset synchronizer found on test_mode``.
* The placed and scan-stitched netlist of ``make place`` (``3_place.v``),
  with the tap cells' missing timing view let through, gave the same 36
  findings among 14,987 registers.
* A netlist with an unknown cell, one without registers, one in which
  ``reg_rst_n`` clears no register and one in which the output of
  ``u_rst_reg`` drives nothing each ended with exit 2, the first at the
  link without a verdict and the others with a verdict of NOT RUN.

Not checked
-----------

The trace is structural, in the functional mode only, so a path that the
test mode alone opens is not seen. A set or clear pin counts as driven by
every reset that reaches it through logic. Only the reset ports and the
synchronizer outputs are traced. Release timing, recovery and removal are
left to the sign-off's timing, and crossings of data between the clocks to
its crossing check. The make targets read the synthesized netlist only.
