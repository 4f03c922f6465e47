..
   ===========================================================================
   rtl_paths.rst: longest placed paths, mended in the RTL
   ===========================================================================

Longest placed paths (place-14 and place-15)
============================================

1 Cause
-------

Run ``place-8`` missed ``clk`` by 0.129 ns on eight endpoints, all of them
read addresses of the factor banks in the pivot unit:

.. code-block:: text

   Startpoint: u_pivot.fp_at_q[2]$_DFFE_PP_
   Endpoint: u_pivot.fact_p1_addr_q[22]$_DFF_P_
                                       -0.129   slack (VIOLATED)

The address register takes, within one cycle, the choice of the next lane op
and the factor words of its four lanes. On this path the chain position of
the fast path was first moved on by two and three unknowns for the urgent
ops, which wraps at the number of codes in three compare-and-subtract steps
(about 5 ns), before the op choice, the coefficient words and the bank
crossbar. The same cone held the rail test of the partial sum, the
comparison that makes a group eligible, and the readiness test of the
factorization, whose words were formed only after the choice between its two
streams. Run ``place-7`` had missed on a lane path from ``conj_a_1`` to
``real_2``, where the conjugation flags fanned out over the 33-bit inversions
in front of the complex sums.

2 Fix
-----

The pivot unit now keeps in registers what the address cone used to derive:

* the three chain positions after that of the fast path (``fp_ahead_q``) and
  its accumulator slot, which move with it when an unknown is produced
* the rail test of each partial sum, made as the sum arrives (``pt_rail_q``)
* the readiness of each group, set from the values of the next cycle
  (``sl_ready_q``)
* the substitution state (``solve_q``), which steers the scaler inputs, and
  the select of the missing fast-path term (``fp_no_term_q``)

The factorization forms the reads of both streams ahead of the choice
between them, and tests the readiness of a diagonal term against its two
bounds at once instead of adding their minimum. The coarse value of the fast
path loads in every cycle, without an enable. Assertions hold each new
register to what it stands for (``fast_path_ahead``, ``group_ready``,
``fast_path_no_term``, ``fast_path_rail``, ``solve_flag``), and each failed
on a copy of the unit in which the update of that register was spoiled.

In the lane, each of the four products takes its multiplicand with the sign
of its term from a register of its own (17 bits), so the conjugation flags no
longer reach the adders and no operand register feeds two multipliers. The
negation moves to the input of the lane, where the worst slack fell from
5.5 ns to 1.6 ns (``place-9`` and ``place-14``).

No schedule changed. The unit benches of the pivot and the field give the
same cycle counts, abandons and pivot-loop counts as before (8 or 9 cycles,
at most 9), and the workload slot of the top-level testbench takes 116,546
cycles.

3 Results
---------

Run ``place-9`` is the netlist of ``place-8`` placed on the current
floorplan (``edge_channels.rst``), and ``place-14`` the new RTL on the same
floorplan. A change of the text draws the netlist anew, and the placed slack
of one design then moves by up to 0.5 ns from one draw to another, so each
RTL was also synthesized with seeds 1 and 2 (``s1``, ``s2``). The table
gives the placed timing of each run and the worst endpoint in the pivot unit
and in the lanes.

==========  ======  ===========  ========  ===========  =====  =========  ========
Run         Cells   WNS clk      TNS clk   WNS reg_clk  Hold   Pivot      Lanes
==========  ======  ===========  ========  ===========  =====  =========  ========
place-9     69,125  -0.053       -0.126    6.242        0.175  +0.326     -0.053
place-9s1   68,299  -0.536       -6.619    6.680        0.175  -0.536     -0.049
place-9s2   68,854  -0.283       -0.560    6.226        0.175  -0.283     +0.013
place-14    67,352  +0.070       0.000     6.193        0.175  +0.399     +0.102
place-14s1  67,193  -0.025       -0.038    6.405        0.175  +0.063     -0.025
place-14s2  67,363  -0.152       -0.235    6.071        0.175  +0.209     -0.152
==========  ======  ===========  ========  ===========  =====  =========  ========

On the floorplan of ``place-8`` the new RTL (``place-15``, ``place-15s1``,
``place-15s2``) gave -0.317, +0.186 and -0.115 ns against -0.129, -0.022 and
-0.048 ns before (``place-8``, ``place-8s1``, ``place-8s2``). The worst
pivot path rose from -0.129, -0.022 and +0.180 ns to +0.335, +0.303 and
+0.451 ns. Both misses that remain there are the input path from
``smp_valid`` to ``u_sequencer.antenna_q``, which the current floorplan
mends (+0.157 ns in ``place-14``). The new RTL has 168 more registers and
1,773 fewer cells.

The worst paths of ``place-14`` lie in the response generator and the lanes:

.. code-block:: text

   Startpoint: u_response_gen.chip_q[16]$_DFFE_PP_
   Endpoint: u_response_gen.partial_re_q[54]$_DFF_P_
                                        0.070   slack (MET)
   Startpoint: g_lane[2].u_lane.iq_lower_1[1]$_DFF_P_
   Endpoint: g_lane[2].u_lane.imag_2[32]$_DFF_P_
                                        0.102   slack (MET)

The worst pivot path is the choice of a normal op (``sl_done_q`` to
``fact_p1_addr_q``, +0.399 ns). No path from ``fp_at_q`` is among the
sixty worst endpoints of any run of the new RTL.

4 Open and not checked
----------------------

The margin of 0.3 ns sought ahead of the clock tree and routing is not
reached. Both multiplier stages of the lanes sit at the margin that
synthesis leaves by its own estimate (0.26 ns), because synthesis trades
spare time for area there (ripple carries and the smallest full adders), and
their placed slack spreads from -0.15 to +0.31 ns between runs. The same
holds for paths of the response generator, the selector and the scaler,
which this change does not touch. A setup repair at placement with a margin
of 0.3 ns, which the flow does not run, took ``place-9``, ``place-9s1``,
``place-14s1`` and ``place-14s2`` to +1.33, +1.05, +1.01 and +1.25 ns with
the design area within 0.2%, so the misses in the lanes are a matter of cell
sizes, not of logic depth. A version that also formed the op reads of all
four groups side by side added 1,700 cells, gave -0.285, -0.072 and
-0.256 ns, and was dropped.

The new products of the lane were held to the old ones outside the
repository, the partial products by simulation of every multiplicand, byte
and sign and the sums by a proof over free partial products. The placed
netlist of ``place-14`` was proved equivalent to the RTL, and the workload
and core-reset runs of the testbench passed in the four-state simulator.
Not run: the clock tree, routing, the fast corner, the early sign-off check
and the mutation group of the sign-off.
