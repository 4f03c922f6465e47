..
   ===========================================================================
   port_faults.rst: faults of release 1.4 at the ports, mended in the RTL
   ===========================================================================

Faults of release 1.4 at the ports (bench-1 to bench-3, place-16, route-68)
===========================================================================

Three faults of release 1.4's RTL were mended in one change of the RTL and one new
layout: a sample intake that could refuse a slot's last sample for ever, a core
reset that the register port used as data in five registers, and restarts of the
substitution that took a fully loaded slot past the limit of 125,000 cycles. The
runs below were made on the main build, 8 threads, except the bench runs, which
are ``signoff run signoff/jd_engine.toml --only design,bench`` on the sources of
the day.

1 Sample intake
---------------

Bench run stalls gained six slots in which the source offers a sample only in
every second cycle (both phases) or every fourth cycle, with case few and with
CODE_EN = 0. On release 1.4's RTL the first of them stopped with::

   [stalls] case few, a sample every 2 cycles at phase 0: last sample offered from
   cycle 170472 (48891 after the strobe) and not taken in 8192 cycles, 5871 samples
   taken, smp_ready high in 4096 of them, none with an offer

The room for the last sample counted ``smp_ready`` of the current cycle as a
transfer, so from the 5,871st sample on ``smp_ready`` toggled in every cycle and
always stood low at the offers. The intake now counts the transfer itself and
computes the room both ways, and the late ``smp_valid`` only selects between them
(commit 70f09a0). The six slots pass, each slot of case few in 50,816 cycles and
each slot without codes with ``slot_busy`` low 8 cycles after its last transfer.
Placed, the worst path from ``smp_valid`` ends in the sequencer's strobe logic at
+0.332 ns, and the new path into ``smp_ready``'s register is not among the five
worst from that input (run place-16).

2 Core reset in the register port
---------------------------------

The first fix let the acknowledge synchronizer alone finish a request. Run bench-1
failed on it in run reset_regport, at the port monitor::

   port check: reg_ack rose while rst_n was asserted

The synchronizer stays high for up to three ``reg_clk`` edges after the core's
acknowledge falls with ``rst_n``, and the interface lets no acknowledge rise while
``rst_n`` is asserted. The fix as built (commit 61c9f85) keeps ``core_rst_reg_n``
but lets only ``reg_ack_q`` sample it. The read data loads on the synchronized
acknowledge alone, and the state and the request to the core follow ``reg_ack_q``
one edge later. Run bench-2 passed every run. The reset crossing check, on the
netlist of that RTL, finds ``reg_ack_q`` as the one sampling point and nothing
else, and it still fails release 1.4's netlist on 35 registers
(``reset_crossing.rst``, runs reset-crossing-4 and -5).

3 Restarts against the slot limit
---------------------------------

Bench run zf gained case rail16: the workload's codes with SIGMA2 = 0 and user 2
received 40 dB below the others. On release 1.4's RTL its slot took 142,651
cycles, of which 1,379 restarts took 26,105, and the run failed with::

   fully loaded slot took 142651 cycles, limit 125000

The lanes now give the pivot unit an exact read of the partial sums (38 bits a
component), and the fast path takes the last term off in 39 bits, so no unknown
restarts (commit 069e2b4). The cycle counts after the change, from run bench-3 and
the cycle tables measured again on the same RTL, are given below.

================  ==============  ===========  ===========
Slot              Release 1.4     As built     Cycle model
================  ==============  ===========  ===========
rail16 (run zf)   142,651         116,546      116,546
rail (run clip)   92,593          80,170       80,170
rail_return       57,097          52,162       52,162
workload          116,546         116,546      116,546
================  ==============  ===========  ===========

Every symbol of every run stayed exact. Placed with ideal clocks, the fast path's
registers ``f3_value_q`` keep +0.886 ns, the partial-sum registers +1.81 ns and the
lanes' new read registers over 10 ns (run place-16).

4 Layout
--------

Run place-16 placed the RTL of commit 069e2b4: 69,238 cells from synthesis
(68,128 before) and 14,732 registers, 48% utilization, final overflow 0.0985,
worst setup -0.083 ns at ss with ideal clocks, in a lane multiplier
(``qi_upper_1[23]``), where release 1.4's placements also sat at the margin
(``rtl_paths.rst``). Run route-68 routed it: the trunk repair converged after 9
rounds before the leaves' sizing and 2 after, the leaves on the routed trunks
took the clock pins from 2.583 to 3.157 ns (skew 0.574 ns) to 2.606 to 3.124 ns
(0.518 ns) on the router's extraction, and the routed repair ended at +0.480 ns
of setup and +0.081 ns of hold with no pin over a limit. The RTL of route-68 is
that of the sign-off run's commit, fd6a039.
