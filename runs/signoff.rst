..
   ===========================================================================
   signoff.rst: whole sign-off runs of the routed layout
   ===========================================================================

Whole sign-off runs (signoff-1 to signoff-4, release-1.0)
=========================================================

Each run is ``make signoff`` in a fresh clone of the commit named, with
8 threads: every stage from synthesis to GDS, then ``signoff run
signoff/jd_engine.toml`` in both modes at the three corners, then the
project's own scripts. The sign-off report lies in
``build/signoff/jd_engine/report.json`` of the clone and is not kept; the
lines below are copied from its log.

1 signoff-1 (commit 3b5a31b, layout of run route-8)
---------------------------------------------------

The sign-off command took 4,334 s, 72 minutes of it in DRC. Its verdict was
SIGNOFF FAIL. Lock, design, size, bench, coverage, mutants and goals
passed, and so did every item of placement, macros, grid, antenna,
routing, LVS, corners, electrical, sdc, constrained and exceptions; these
failed only because their rows in ``signoff/pending`` had nothing left to
cover. The misses were these.

.. code-block:: text

   OPEN  rtl          error run: yosys exited with 1: .../layout/final.v:287742: ERROR: Cannot
                      add cell `\clk_hub' because a signal with the same name was already created
   OPEN  parasitics   fail ss_100C_1v60: 9 of 88413 loaded nets have no or partial parasitics
                      (unrouted or open?): clk_hub, clk_region_north_0, clk_region_north_1, ...
   OPEN  slack        fail hold/func/ff_n40C_1v95: -0.035028 ns (at least 0),
                      u_che1.p1_rdata_q[0]$_DFFE_PP_/Q to u_response_gen.upper_bank_d[3]$_DFF_P_/SCD;
                      3 of 38315 endpoints miss
   OPEN  clocks       fail slew/func/tt_025C_1v80: 163.31 ps (at most 150),
                      u_pivot.rho_mantissa_q[14]$_DFFE_PP_/CLK; 1116 of 14651 pins over
   OPEN  drc          fail rule/npc.2: 9 of 'npc.2 : min. npc spacing ...' at (1575.12, 1407.73)
   OPEN  record       runs/signoff.csv has no row for jd_engine

The flow named the nets of the hand-drawn clock top after their buffers
(``clk_hub``, ``clk_region_*``). The layout tool's netlist allows that, but
the netlist reader of the sign-off does not, so rtl, structure, crossings,
equiv, the final netlist's gate simulation, power and ir could not run, and
parasitics lost those nine nets. The nets are now named ``clk_spread`` and
``clk_branch_*``; no other instance shares a net's name.

The hold misses of 18 and 35 ps at the typical and fast corners lie on
scan paths from the SRAM data registers, which the routed repair had left
at 0.02 ns by its own extraction. Its hold margin is now 0.08 ns, and that
of global routing 0.10 ns. The typical corner's clock-pin slew limit of
150 ps is sign-off's own; the tree now holds its clock pins to 0.26 ns at
the slow corner (``clock_tree.rst``). The nine npc.2 markers stand where
an ``and2_0`` abuts an ``o21ai_0`` or ``o21ai_1``, the trap that the tie
cell has too; ``and2_0`` now keeps a site of padding at every
legalization. ``make signoff`` now records the figures
(``runs/signoff.csv``).

Setup passed in every mode and corner, by 0.749 ns at worst, and so did
slew, capacitance, fanout and port buffers. LVS passed. Of the own scripts,
grade, floorplan, scan shift, four-state reset and the clock report passed
(3.02 to 3.39 ns, 0.375 ns of skew); the trunk report failed (47.6% of the
trunk wire on met4 and met5).

2 signoff-2 (commit 5f87bdd)
----------------------------

The sign-off command took 4,844 s and gave SIGNOFF FAIL on one check; the
other 28 passed, DRC (npc.2 gone) and LVS among them. The figures are in
``runs/signoff.csv``.

.. code-block:: text

   FAIL  rtl          fail registers: 367 of 14664 registers' next states differ from the RTL:
                      u_pivot.corr_p0_en_q, u_pivot.dacc_q[0], u_pivot.dacc_q[10], ... and 362 more
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed      setup_slack_ns=0.23952 hold_slack_ns=0.089218
   PASS  clocks       16 of 16 items passed      clock_slew_ps=119.037 port_skew_ns=0.122
   PASS  ir           2 of 2 items passed        ir_drop_pct=0.65 (11.7 mV)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed

The differing registers are 282 of ``u_pivot`` and 85 of ``u_selector``;
outputs, clocks, resets and macro inputs all match. The equivalence check
of the same netlist passes, so the difference is taken to come from logic
that the layout tool's repair rebuilt on registers that stay equal or
constant from reset, which a register-by-register check cannot see. That
reading was wrong. The cause lay between the RTL and the synthesized netlist:
the check's reader mirrored four arrays of one-bit flags under asynchronous
reset, and the flags are now packed vectors (record "Equivalence", section
"RTL check after the freeze"). Of the own
scripts, grade, floorplan, scan shift and reset passed; the clock report
failed on insertion (3.25 to 3.78 ns, skew 0.527 ns) and the trunk report
on the trunks' layers.

3 signoff-3 (commit 247dff1, layout of run route-23)
----------------------------------------------------

The first run on the RTL with packed flags took 42 minutes in all, the
sign-off command 2,331 s of it. The command gave SIGNOFF FAIL on one check,
rtl, and only because the open item of its registers was still listed:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 944 s
         fail pending/registers: nothing fails under the pending row jd_engine:rtl:registers: remove the row
         note: not a full proof: 1266 of 44631 compare points rest on 20000 random cycles
   SIGNOFF FAIL jd_engine (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The other 28 checks passed, DRC and LVS among them. Of the own scripts the
clock report failed on insertion (3.35 to 3.78 ns, skew 0.424 ns) and the
trunk report on the trunks' layers; the others passed. The figures of the
run were not kept. The open item was then removed.

4 signoff-4 (commit d050950, layout of run route-28)
----------------------------------------------------

The run took 45 minutes, the sign-off command 2,482 s of it (DRC about 17
minutes). The layout is that of ``route-28``, DEF for DEF. The command gave
SIGNOFF PASS on all 29 checks that apply, and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1269 of 44631 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the main figures of its report (``report.json``).

=================================================  ===================================
Figure                                             signoff-4
=================================================  ===================================
Setup slack, func, ss / tt / ff                    +0.523 / +2.239 / +2.892 ns
Hold slack, func, ss / tt / ff                     +0.410 / +0.195 / +0.097 ns
Hold slack, shift, ff                              +0.097 ns
Mean clock arrival of ``clk``, ss / tt / ff        3.321 / 1.863 / 1.260 ns
Mean clock arrival of ``reg_clk``, ss / tt / ff    0.768 / 0.442 / 0.306 ns
Clock-pin slew at tt (limit 150 ps)                128 ps
Port register spread about the mean                0.198 ns
Power, workload activity                           159.8 mW
Static IR drop, worst rail                         0.65% (11.8 mV)
Synthesized cells, sign-off's count                66,918
=================================================  ===================================

Of the project's own scripts, the grade, floorplan (18 of 18), scan shift
(9 chains, 14,641 flops), reset (three cases), clock report, SRAM pin
check, hand-off views and their read-back (33 of 33) passed. The trunk
report failed, as listed in ``signoff/pending``:

.. code-block:: text

   clk      all     14586     3.079     3.319     3.473    0.394
   clk      sram       20     3.110     3.234     3.458    0.348
   sram pins: PASS  (limit 0.100 ns on 220 pins, 0 above it, worst 0.069 ns)
   trunk share met4/met5         47.6 %
   trunks: FAIL (343 of 375)
   check_handoff: 33 passed, 0 failed
   signoff: 1 failed

5 release-1.0 (commit fec6065, layout of run signoff-4)
-------------------------------------------------------

After ``signoff-4``, ``signoff run signoff/jd_engine.toml --release`` ran in
the same clone, brought up to commit fec6065, whose changes after d050950
touch only documents and ``runs/``, so no stage was built again. It took 37
minutes and gave SIGNOFF PASS under the release bars, with the run's figures
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2214 s
         note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command judges none of the project's own scripts, so the open
item ``trunks`` of ``signoff/pending`` is not part of this verdict and stays
open. The DRC deck did not check metal density.

6 signoff-5 (commit 3728365, release 1.0's tree on the corridor grid)
---------------------------------------------------------------------

Run signoff-5 was ``make signoff`` from a clean clone of commit 3728365: the
tree of release 1.0 on the grid with a met4 corridor in every macro channel.
The sign-off command gave SIGNOFF PASS, 28 checks (``lock`` could not run,
since the clone had no lock folder beside it). The clock report failed: the
corridors took straps out of the channels, the placement moved, and the
builder's tree reached 3.754 ns against the 3.5 ns limit. The trunk report
failed as before. Release 1.0.1 therefore keeps release 1.0's grid (commit
1473cfb reverts the corridors).

.. code-block:: text

   clk      all     14586     3.278     3.507     3.754    0.476
   signoff: clock-report FAILED in 5 s
   signoff: check-trunks FAILED in 11 s
   signoff: 2 failed

7 signoff-6 (commit 1473cfb, layout of run signoff-4)
-----------------------------------------------------

Run signoff-6 was ``make signoff`` from a clean clone of commit 1473cfb, 45
minutes of sign-off command and 9 minutes of own scripts on 8 threads. Its
routed DEF equals that of signoff-4 byte for byte, and so do the figures that
the sign-off command wrote to ``runs/signoff.csv``. It gave SIGNOFF PASS, 29
checks. Of the project's own scripts, the grade, floorplan (18 of 18), scan
shift (9 chains), reset, clock report, SRAM pin check, the trunk report on
spoiled loads, the hand-off views with their read-back (52 of 52) and their
comparison against flat timing (208 of 208 ports) passed. The trunk report
failed, as listed in ``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clk      all     14586     3.079     3.319     3.473    0.394
   failing on layers            343
   failing on load               16
   failing on slew                9
   largest load to budget       0.269 pF of 0.200 (clknet_0_clk_branch_north_0)
   trunks: FAIL (343 of 375)
   compare: PASS, no port of the model has more slack than the flat block
   check_handoff: 52 passed, 0 failed
   signoff: 1 failed

8 release-101 (commit 70128fd, layout of run signoff-6)
-------------------------------------------------------

Release 1.0.1: after ``signoff-6``, ``signoff run signoff/jd_engine.toml
--release`` ran in the same clone, brought up to commit 70128fd, whose
content equals that of 1473cfb (the fourth tree design merged and reverted),
so no stage was built again. It took 43 minutes and gave SIGNOFF PASS under
the release bars, with the run's figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2456 s
         note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

As with release 1.0, the sign-off command judges none of the project's own
scripts, so the open item ``trunks`` is not part of this verdict. The DRC
deck did not check metal density.

9 signoff-7 (commit fb9d351, release 1.1's tree)
------------------------------------------------

Run signoff-7 was ``make signoff`` from a clean clone of commit fb9d351, the
first whole run of the adopted clock distribution: 72 minutes on 8 threads,
of which 50 in the sign-off command. It gave SIGNOFF PASS, 29 checks, with
setup at +0.760 ns (functional mode, ss) and hold at +0.073 ns (ff). Every
own script passed but the comparison of the hand-off models against flat
timing: at the fast corner, in both modes, the model gave the hold check of
``scan_in[2]`` 1.0 ps more slack than the flat block, past the 2 ps margin
that the models were widened by.

.. code-block:: text

   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clk      all     14586     2.474     2.695     2.885    0.411
   clock: PASS
   trunks: PASS
   trunk wiring: 221 trunk nets, 221 identical (23084 shapes), 0 differing, 0 in one database only, 0 without wire: PASS
   scan_in[2]       clk      min     -0.7066    -0.7056     0.0010
   compare: FAIL, 1 of 417 port figures with more slack in the model, 0 unmatched, 0 ports not compared
   signoff: 1 failed

The models' margin was raised to 5 ps (commit a558bf4), and ``make handoff``
with the two fast comparisons, run again in the same clone, passed with
``scan_in[2]`` 2.0 ps on the pessimistic side.

10 signoff-8 (commit a308930, layout of run signoff-7)
------------------------------------------------------

Run signoff-8 was ``make signoff`` in the clone of signoff-7, brought up to
commit a308930 (hand-off margin of 5 ps, the trunk row taken out of
``signoff/pending``). No stage of the layout was built again, and the
hand-off models had been written again at that commit before the run, so
``make handoff`` found them up to date. It took 50 minutes, 44 of them in
the sign-off command, and every step passed:

.. code-block:: text

   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock: PASS
   trunks: PASS
   trunk wiring: 221 trunk nets, 221 identical (23084 shapes), 0 differing, 0 in one database only, 0 without wire: PASS
   compare: PASS, no port of the model has more slack than the flat block
   signoff: 0 failed

The table gives the main figures of its report (``report.json``), which
equal signoff-7's, and of the own scripts.

=================================================  ===================================
Figure                                             signoff-8
=================================================  ===================================
Setup slack, func, ss / tt / ff                    +0.760 / +2.363 / +3.002 ns
Hold slack, func, ss / tt / ff                     +0.215 / +0.114 / +0.073 ns
Hold slack, shift, ff                              +0.073 ns
Mean clock arrival of ``clk``, ss / tt / ff        2.769 / 1.570 / 1.085 ns
Mean clock arrival of ``reg_clk``, ss / tt / ff    0.715 / 0.407 / 0.280 ns
Clock-pin slew at tt (limit 150 ps)                139 ps
Port register spread about the mean                0.205 ns
Power, workload activity                           168.5 mW
Static IR drop, worst rail                         0.67% (12.0 mV)
Synthesized cells, sign-off's count                66,918
Bench coverage, lines / branches                   99.2% / 98.5%
Mutants caught, all / control                      96.7% / 90.0%
Clock insertion and skew at ss, own report         2.474 to 2.885 ns, 0.411 ns
Trunk nets passing the trunk report                221 of 221, none over its budget
=================================================  ===================================

11 release-11 (commit de0e363, layout of run signoff-7)
-------------------------------------------------------

Release 1.1: after ``signoff-8``, ``signoff run signoff/jd_engine.toml
--release`` ran in the same clone, brought up to commit de0e363, which adds
only run records and documents to a308930, so no stage was built again. It
took 38 minutes and gave SIGNOFF PASS under the release bars, with the run's
figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command judges none of the project's own scripts; those passed
in signoff-8. The DRC deck did not check metal density.


12 signoff-9 (commit 6fd8071, release 1.2's first whole run)
-------------------------------------------------------------

Run signoff-9 was ``make signoff`` from a clean clone of commit 6fd8071, the
first whole run with the spare cells. Its routed DEF equals route-60's
(``runs/spares.rst``). The sign-off command took 41 minutes and failed one
check. The electrical check found one data pin over the grade's 0.8 ns at
ss, in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 660 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer20334/A 0.9119 ns (at most 0.8)
   signoff: sign-off command FAILED in 2432 s

The pin's net runs from an ``inv_12`` in the channel west of ``u_fact1`` to an
``inv_4`` in the channel east of it, 697 um apart, and was routed round the
macro in 1,835 um of wire. The routed repair had judged it on its own
extraction at 0.712 ns, while the kit's max RC rules that sign-off extracts
with gave 0.924 ns. No other pin was over 0.8 ns on either, and 16 pins were
over 0.60 ns on the repair's extraction. From commit 6cde0a3 the routed
repair holds data pins to 0.60 ns.

Every other check of the sign-off command passed, among them timing with
setup at +0.985 ns (ss) and hold at +0.081 ns (ff), the clock-pin slew at
137 ps at tt, DRC, LVS, antennas and IR drop (0.67%). Of the own scripts,
every one passed up to the hand-off, which stopped on writing the abstract:

.. code-block:: text

   Error: handoff_layout.tcl, 133 handoff: metal of other nets in pin openings: reg_rdata[3] on met2 in the opening of reg_rdata[30]
   signoff: 4 failed

The net of ``reg_rdata[3]`` came up on met2 beside the pin of
``reg_rdata[30]``, 6 um east of its own pin, and ran along the north edge
on met3 across that pin to reach its own. The abstract opens a window round
each pin, and metal of another net in it would be hidden from the chip's
router, so the hand-off refuses it. ``check-handoff`` and ``handoff-compare`` did
not run on this layout, since they need the views.

Both fixes were tried on a copy of signoff-9's database, routed again from
its global route with the new route stage. A first version put strips
along the edges from the start of the route (commit 563f2ae, stopped by hand
in its leaf sizing). That changed the first route: 37 trunk nets came out
tapered past their pin access against 14, and the trunk repair took ten
rounds. Route-62 (commit d8b2f74) kept
strips 1.2 um wide along the die's edges on the layer that crosses the pins
there (met3 north and south, met2 west and east), once the trunks were
frozen, and routed the 100 port nets with wire in them again. The routed
repair found 25 pins over 0.60 ns and left none. The jog of ``reg_rdata[3]``
moved to met1, but its met2 still came up beside the pin of
``reg_rdata[30]``, and the abstract stopped on it again. From commit af70e42
the route obstructs each signal pin's window, less the pin itself, on the
pin's layer, and routes the port nets with wire in a window again.

Route-63 (commit af70e42, then 957306b) routed signoff-9's database again
from its global route with the windows obstructed: 422 obstructions, 162 port
nets routed again, 25 pins over 0.60 ns repaired to none. The abstract was
then written with no metal of another net in a pin window, ``check-handoff``
passed 52 of 52, and no pin was over 0.8 ns on the kit's max RC rules. The
hand-off comparison stopped before timing the model:

.. code-block:: text

   Error: handoff_compare.tcl, 211 reg_wdata[19] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The sign-off's procedures that the constraints call remember the input pins that had a delay with a
reference pin by their address. Once the flat block is unlinked, a port of
the wrapper that times the model can take such an address, and they then
refused its delay. From commit 957306b the wrapper's port delays are
all added, as its ports have none. With that, all six comparisons passed on
route-63.

13 signoff-10 and signoff-11 (commits af70e42 and 957306b, release 1.2)
-----------------------------------------------------------------------

Run signoff-10 was ``make signoff`` from a clean clone of commit af70e42. Its
stages to the GDS took about half an hour on 8 threads and gave route-63's
layout again, DEF for DEF. It was stopped by hand in its sign-off command,
once route-63 had shown the hand-off comparison stopping. Run signoff-11 was
``make signoff`` in the same clone brought up to commit 957306b, which changes
only the comparison script, so every stage was found up to date. The sign-off
command took 41 minutes and gave SIGNOFF PASS, and every own script passed:

.. code-block:: text

   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clk      all     14820     2.365     2.682     2.886    0.521
   clk      spare     234     2.366     2.593     2.784    0.418
   clock: PASS
   PASS radius       farthest band point (19.8 1429.7) 148.0 um from the nearest cluster centre (band_2_00), limit 150.0 um
   spare report: 10 passed, 0 failed: PASS
   trunks: PASS
   trunk wiring: 222 trunk nets, 222 identical (22259 shapes), 0 differing, 0 in one database only, 0 without wire: PASS
   compare: PASS, no port of the model has more slack than the flat block
   signoff: 0 failed

The table gives the main figures of its report and of the own scripts,
beside release 1.1's.

=================================================  ======================  ======================
Figure                                             signoff-11              signoff-8
=================================================  ======================  ======================
Setup slack, func, ss / tt / ff                    +0.985 / +2.542 /       +0.760 / +2.363 /
                                                   +3.105 ns               +3.002 ns
Hold slack, func, ss / tt / ff                     +0.258 / +0.133 /       +0.215 / +0.114 /
                                                   +0.081 ns               +0.073 ns
Mean clock arrival of ``clk``, ss / tt / ff        2.756 / 1.561 / 1.079   2.769 / 1.570 / 1.085
Mean clock arrival of ``reg_clk``, ss / tt / ff    0.721 / 0.409 / 0.281   0.715 / 0.407 / 0.280
Clock-pin slew at tt (limit 150 ps)                137 ps                  139 ps
Port register spread about the mean                0.327 ns                0.205 ns
Power, workload activity                           170.2 mW                168.5 mW
Static IR drop, worst rail                         0.67% (12.1 mV)         0.67% (12.0 mV)
Synthesized / placed cells                         66,918 / 85,667         66,918 / --
Bench coverage, lines / branches                   99.2% / 98.5%           99.2% / 98.5%
Mutants caught, all / control                      96.7% / 90.0%           96.7% / 90.0%
Clock insertion and skew at ss, own report         2.365 to 2.886 ns,      2.474 to 2.885 ns,
                                                   0.521 ns                0.411 ns
Trunk nets passing the trunk report                222 of 222              221 of 221
Spare report                                       78 clusters, 148.0 um   --
=================================================  ======================  ======================

14 release-12 (commit 957306b, layout of run signoff-10)
--------------------------------------------------------

Release 1.2: after signoff-11, ``signoff run signoff/jd_engine.toml --release
--out build/signoff_release`` ran in the same clone, at commit 957306b, on the
same layout, while the own scripts of signoff-11 were finishing. It took 43
minutes and gave SIGNOFF PASS under the release bars, with the run's figures
within the record's bounds of ``runs/signoff.csv`` as signoff-11 wrote it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command judges none of the project's own scripts; those passed
in signoff-11. The DRC deck did not check metal density.

15 signoff-12 (commit d19cfe9, releases 1.2 and 1.3)
----------------------------------------------------

A clean clone of commit cbe649e built release 1.2 with ``make
build/jd_engine/6_final.gds`` in 12 minutes on 8 threads, with the GDS
checksum of release 1.2 (``63b07d81...``). Brought up to commit d19cfe9, whose
later commits change only the change in metal's scripts and the documents,
``make signoff`` found every stage of release 1.2 up to date, patched the
sources, synthesized the patched RTL, built release 1.3 on release 1.2's
final database and ran both sign-offs and their own scripts in 123 minutes.
The sign-off command gave SIGNOFF PASS on both (44 and 47 minutes). Every own
script of release 1.2 passed, and every one of release 1.3 but the layer
comparison, which finds mcon changed (signoff/pending):

.. code-block:: text

   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jd_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 517 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23
   PASS change       11 cells used, all in registers_0 and registers_1
   trunk wiring: 222 trunk nets, 222 identical (22259 shapes), 0 differing, 0 in one database only, 0 without wire: PASS
   reset simulation PASS: /var/cache/pequi-jd/rel13e/build/jd_engine_eco/6_final.v
   mcon.drawing  67/44  base  13,076,621 13,076,631  11  21  0.318  0.607  differs
   gds layers: 51 layers, 44 identical, 1 merged-identical, 6 differing (1 base layers), 0 unknown, compared in 23 s: FAIL
   signoff: 1 failed

The table gives the main figures of both reports and of the own scripts.

=================================================  ======================  ======================
Figure                                             Release 1.3             Release 1.2
=================================================  ======================  ======================
Setup slack, func, ss / tt / ff                    +0.985 / +2.542 /       +0.985 / +2.542 /
                                                   +3.105 ns               +3.105 ns
Hold slack, func, ss / tt / ff                     +0.258 / +0.133 /       +0.258 / +0.133 /
                                                   +0.081 ns               +0.081 ns
Mean clock arrival of ``clk``, ss / tt / ff        2.756 / 1.561 / 1.079   2.756 / 1.561 / 1.079
Clock skew, sign-off's figure                      0.537 ns                0.537 ns
Clock insertion and skew at ss, own report         2.365 to 2.886 ns,      2.365 to 2.886 ns,
                                                   0.521 ns                0.521 ns
Clock-pin slew at tt (limit 150 ps)                137 ps                  137 ps
Port register spread about the mean                0.328 ns                0.327 ns
Power, workload activity                           170.2 mW                170.2 mW
Static IR drop, worst rail                         0.67% (12.1 mV)         0.67% (12.1 mV)
Wire length, vias                                  5,065,508 um, 785,234   5,064,343 um, 785,124
Placed cells, spares used                          85,667, 11              85,667, 0
Mutants caught, all / control                      96.7% / 90.0%           96.7% / 90.0%
Compare points of the RTL check on random runs     1,272 of 44,637         1,258 of 44,631
Trunk nets passing the trunk report                222 of 222              222 of 222
Hand-off read-back, comparison against flat        52 of 52, pass          52 of 52, pass
=================================================  ======================  ======================

16 release-13 (commit d19cfe9, layout of run signoff-12)
--------------------------------------------------------

Release 1.3: after signoff-12, ``signoff run signoff/jd_engine_eco.toml
--release --out build/signoff_eco_release`` ran in the same clone, at commit
d19cfe9, on the same layout. It took 48 minutes and gave SIGNOFF PASS under
the release bars, with the run's figures within the record's bounds of
``runs/signoff.csv`` as signoff-12 wrote it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jd_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The DRC check noted again that metal density was not checked. The own scripts
are not part of the release bars; their one open item, the layer comparison,
stands in ``signoff/pending``.

17 signoff-13 (commit 357075b, release 1.4's first base)
--------------------------------------------------------

A clean clone of commit 357075b ran ``make signoff`` in 57 minutes: the stages
from synthesis to the GDS in 12 minutes on 8 threads, the sign-off command in
36 minutes and the own scripts in 10. Every own script passed, and the
sign-off command failed on one check, the register-by-register check of the
RTL, which could not read the RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 113 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/jd_sram_512x32.sv:110: ERROR: syntax error, unexpected '@'
   SIGNOFF FAIL jd_engine (not signed off): 28 passed; failed: rtl
   signoff: 1 failed

The lanes' accumulators had become four register pairs written from four
processes, one behind each accumulator's gate, into one unpacked array. The
first reader took the array for a memory that it could not map, and the
second reader, which the check falls back to, does not parse the concurrent
assertions of the RTL, which release 1.3's RTL also held and which the first
reader had taken. A copy of the read script on commit 357075b's RTL showed 8
``$mem_v2`` cells, and on the RTL of commit 85479cc, whose accumulators stand
in the gates' own blocks and are read from a packed net, none. Every other
figure of the run stands for that layout and is given in section 18 beside
the run that followed.

18 signoff-14 (commit 85479cc, release 1.4's base)
--------------------------------------------------

A clean clone of commit 85479cc ran ``make signoff`` in 62 minutes: the stages
to the GDS in 20 minutes on 8 threads, the sign-off command in 32 minutes and
the own scripts in 10. The RTL check now passes. The sign-off command failed on
the clock-pin slew at tt of two pins, and three own scripts failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 615 s
           fail slew/func/tt_025C_1v80: 152.49 ps (at most 150), u_che0.p1_read_q$_DFF_P_/CLK; 2 of 14887 pins over
   PASS  rtl          7 of 7 items passed, 1000 s
   SIGNOFF FAIL jd_engine (not signed off): 28 passed; failed: clocks
   clock: FAIL clk clock-pin slew 0.152 ns over 0.150 ns at tt (u_che0.p1_read_q$_DFF_P_/CLK)
   trunks: FAIL (1 of 246)
   compare: FAIL, 1 of 417 port figures with more slack in the model, 0 unmatched, 0 ports not compared
   signoff: 4 failed

The slow pins are the only two of ``clk_leaf_1615``, the port-1 chip-select
and read-flag registers of ``u_che0``, 173 um apart. The request gates took
every other register of that port onto gate leaves, and the balance slowed the
leaf that remained with a ``clkdlybuf4s18_2``, whose slew meets the leaves'
0.22 ns bound at ss but not the 150 ps at tt. ``clk_tap_net_53`` is the tap net
of 17 gate leaves of ``u_fact0`` and ``u_fact1`` in the north macro channel and
two leaf buffers, and the trunk repair kept its best round (round 4 of ten) with
382.4 um below met4 on it; in signoff-13's layout the repair converged after two
rounds. The model of ``rst_n`` against ``reg_clk`` has 2.0 ps more slack than
the block timed flat at one corner; its cause was not examined. The four items
stand in ``signoff/pending``, and no release run was made on this layout.

The table gives the main figures of both runs beside release 1.3's
(signoff-12). Power and the SRAM figures rest on the typical-only SRAM model.

=================================================  ==================  ==================  ==================
Figure                                             signoff-14          signoff-13          Release 1.3
=================================================  ==================  ==================  ==================
Power at the workload (goal 130 mW)                123.5 mW            123.4 mW            170.2 mW
Setup slack, func, ss / tt / ff (ns)               +0.476 / +2.222 /   +0.797 / +2.339 /   +0.985 / +2.542 /
                                                   +2.873              +2.939              +3.105
Hold slack, func, ss / tt / ff (ns)                +0.253 / +0.118 /   +0.251 / +0.112 /   +0.258 / +0.133 /
                                                   +0.070              +0.053              +0.081
Mean clock arrival of ``clk``, ss / tt / ff (ns)   2.833 / 1.603 /     2.835 / 1.607 /     2.756 / 1.561 /
                                                   1.108               1.109               1.079
Clock insertion and skew at ss, own report         2.485 to 2.974 ns,  2.451 to 2.973 ns,  2.365 to 2.886 ns,
                                                   0.489 ns            0.522 ns            0.521 ns
Clock skew, sign-off's figure                      0.433 ns            0.537 ns            0.537 ns
Clock-pin slew at tt (limit 150 ps)                152 ps              140 ps              137 ps
Port register spread about the mean                0.270 ns            0.317 ns            0.328 ns
Static IR drop, worst rail                         0.43% (7.8 mV)      0.47% (8.5 mV)      0.67% (12.1 mV)
Cell area, placed cells                            1,022,626 um2,      1,023,145 um2,      1,028,653 um2,
                                                   87,860              88,774              85,667
Utilization of the fixed core                      47.2%               47.2%               47.4%
Wire length                                        5,204,213 um        5,202,249 um        5,065,508 um
Mutants caught, all / control                      96.7% / 85.0%       96.7% / 80.0%       96.7% / 90.0%
Trunk nets passing the trunk report                245 of 246          240 of 240          222 of 222
Hand-off read-back, comparison against flat        52 of 52, fail      52 of 52, pass      52 of 52, pass
DRC and LVS                                        clean               clean               clean
=================================================  ==================  ==================  ==================

19 signoff-15 (commit 30dc51f, stopped)
---------------------------------------

Commit 562f778 sizes the leaves on the routed trunks within 0.20 ns at ss and
gives the trunk repair twenty rounds, and commit 30dc51f widens the models'
checks by 10 ps (``runs/clock_tree.rst``, section 7, and ``runs/handoff.rst``,
section 7). A clean clone of commit 30dc51f ran ``make signoff``. Its layout
came out DEF for DEF as the main build's (run route-66). The sign-off command
passed every check it had finished but one, the clock check, which failed only
on the pending list: the two rows of the clock-pin slew at tt, kept from
signoff-14, had nothing left under them.

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 1086 s
           fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row jd_engine:clocks:slew/func/tt_025C_1v80: remove the row
           fail pending/slew/shift/tt_025C_1v80: nothing fails under the pending row jd_engine:clocks:slew/shift/tt_025C_1v80: remove the row

The run was stopped during the DRC check, before the own scripts, and the
pending list was emptied (commit a56b6a9).

20 signoff-16 (commit a56b6a9, release 1.4)
-------------------------------------------

A clean clone of commit a56b6a9 ran ``make signoff`` in 93 minutes: the stages
to the GDS in 33 minutes on 8 threads (the trunk repair's first pass now runs
twenty rounds), the sign-off command in 46 minutes, of which the DRC deck took
most, and the own scripts in 14. The layout is that of signoff-15 and route-66,
DEF for DEF. Every check passed and every own script passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 2740 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: check-trunks passed in 16 s
   signoff: handoff-compare passed in 441 s
   signoff: 0 failed

The clock-pin slew at tt is 135.97 ps at ``u_che0.p0_web_q`` (0 of 14,887 pins
over 150 ps). The trunk repair's pass before the leaves' sizing kept one net,
``clk_tap_net_53``, after twenty rounds, and its pass after them converged after
two; the trunk report passes 246 of 246 nets. The least margin of the hand-off
models against the block timed flat is 3.0 ps, at ``rst_n`` against
``reg_clk`` in the shift mode at ss and tt. ``runs/signoff.csv`` holds the
figures that this run recorded. The table sets the run beside signoff-14 and
release 1.3 (signoff-12); power and the SRAM figures rest on the typical-only
SRAM model.

=================================================  ==================  ==================  ==================
Figure                                             signoff-16          signoff-14          Release 1.3
=================================================  ==================  ==================  ==================
Power at the workload (goal 130 mW)                123.7 mW            123.5 mW            170.2 mW
Setup slack, func, ss / tt / ff (ns)               +0.751 / +2.327 /   +0.476 / +2.222 /   +0.985 / +2.542 /
                                                   +2.940              +2.873              +3.105
Hold slack, func, ss / tt / ff (ns)                +0.231 / +0.108 /   +0.253 / +0.118 /   +0.258 / +0.133 /
                                                   +0.064              +0.070              +0.081
Mean clock arrival of ``clk``, ss / tt / ff (ns)   2.839 / 1.606 /     2.833 / 1.603 /     2.756 / 1.561 /
                                                   1.110               1.108               1.079
Clock insertion and skew at ss, own report         2.486 to 2.947 ns,  2.485 to 2.974 ns,  2.365 to 2.886 ns,
                                                   0.461 ns            0.489 ns            0.521 ns
Clock skew, sign-off's figure                      0.433 ns            0.433 ns            0.537 ns
Clock-pin slew at tt (limit 150 ps)                136 ps              152 ps              137 ps
Port register spread about the mean                0.275 ns            0.270 ns            0.328 ns
Static IR drop, worst rail                         0.43% (7.8 mV)      0.43% (7.8 mV)      0.67% (12.1 mV)
Cell area, placed cells                            1,022,952 um2,      1,022,626 um2,      1,028,653 um2,
                                                   87,868              87,860              85,667
Utilization of the fixed core                      47.2%               47.2%               47.4%
Wire length                                        5,203,833 um        5,204,213 um        5,065,508 um
Mutants caught, all / control                      96.7% / 85.0%       96.7% / 85.0%       96.7% / 90.0%
Trunk nets passing the trunk report                246 of 246          245 of 246          222 of 222
Hand-off read-back, comparison against flat        52 of 52, pass      52 of 52, fail      52 of 52, pass
DRC and LVS                                        clean               clean               clean
=================================================  ==================  ==================  ==================

21 release-16 (commit a56b6a9, layout of run signoff-16)
--------------------------------------------------------

Release 1.4: after signoff-16, ``signoff run signoff/jd_engine.toml --release
--out build/signoff_release`` ran in the same clone, at commit a56b6a9, on the
same layout. It took 47 minutes and gave SIGNOFF PASS under the release bars,
with the run's figures within the record's bounds of ``runs/signoff.csv`` as
signoff-16 wrote it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_slot_cycles=1.1655e+05 synth_cells=68128 die_area_um2=8.2654e+06 core_area_um2=8.0413e+06 cell_area_um2=1.023e+06 wire_length_um=5.2038e+06 power_mw=123.68 period_ns=12.8 setup_slack_ns=0.75074 hold_slack_ns=0.064053 timed_endpoints=78014 exceptions=12 excepted_endpoints=5358 max_delays_ns=82.8
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC check noted again that metal density was not checked. The pending list
was empty for both runs.

22 signoff-17 (commit fd6a039, release 1.5)
-------------------------------------------

A clean clone of commit fd6a039 ran ``make signoff`` with the three faults of
release 1.4 mended in the RTL (``port_faults.rst``): the stages to the GDS in 36
minutes on 8 threads, the sign-off command in 88 minutes and the own scripts in
34, the hand-off comparison 16 of them beside the release run. The DRC deck took 87 of the sign-off command's minutes, against 46
in signoff-16, and the gate simulation 27, with the bench's runs at 55 s together
against 43 s. The layout is that of route-68, DEF for DEF and GDS for GDS. Every
check passed and every own script passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  gatesim      24 of 24 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 5242 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_cycles=1.1655e+05 synth_cells=69228 ... power_mw=123.29 period_ns=12.8 setup_slack_ns=0.49633 hold_slack_ns=0.054605
   SIGNOFF PASS jd_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: check-reset-crossing passed in 2 s
   signoff: clock-report passed in 281 s
   signoff: handoff-compare passed in 973 s
   signoff: 0 failed

The lock check had nothing to compare in this clone's folder; ``signoff lock``
in the working tree of the same commit gave LOCK PASS, and the release run below
compared it. The bench's largest slot is 116,546 cycles, in both runs that print
one (``bench_max_slot_cycles``, the second throughput goal). The clock-pin slew
at tt is 137.32 ps at ``g_lane[3].u_lane.g_acc[0].acc_q_q[20]`` (0 of 14,966
pins over 150 ps). The clock report's earliest pins are spare flops of the band's
first row (2.517 ns at ss) and its latest an SRAM pin (3.063 ns); the trunk
report passes 237 of 237 nets, six of them over their load budget, a sizing
target. The hand-off views read back 52 of 52, and every model passes its comparison
against the block timed flat; the least margin is 4.4 ps, at the clock to output
of ``scan_out[8]`` against ``reg_clk`` at ss, and the shift model's setup of
``rst_n`` against ``reg_clk`` is 7.0 ps inside its 10 ps margin (3.0 ps in
signoff-16). The table sets the run beside signoff-16;
power and the SRAM figures rest on the typical-only SRAM model.

=================================================  ==================  ==================
Figure                                             signoff-17          signoff-16
=================================================  ==================  ==================
Power at the workload (goal 130 mW)                123.3 mW            123.7 mW
Largest bench slot (limit 125,000 cycles)          116,546             116,546
Setup slack, func, ss / tt / ff (ns)               +0.496 / +2.182 /   +0.751 / +2.327 /
                                                   +2.911              +2.940
Hold slack, func, ss / tt / ff (ns)                +0.200 / +0.093 /   +0.231 / +0.108 /
                                                   +0.055              +0.064
Mean clock arrival of ``clk``, ss / tt / ff (ns)   2.847 / 1.614 /     2.839 / 1.606 /
                                                   1.116               1.110
Clock insertion and skew at ss, own report         2.517 to 3.063 ns,  2.486 to 2.947 ns,
                                                   0.547 ns            0.461 ns
Clock skew, sign-off's figure                      0.477 ns            0.433 ns
Clock-pin slew at tt (limit 150 ps)                137 ps              136 ps
Port register spread about the mean                0.245 ns            0.275 ns
Static IR drop, worst rail                         0.44% (7.9 mV)      0.43% (7.8 mV)
Cell area, placed cells                            1,032,956 um2,      1,022,952 um2,
                                                   89,362              87,868
Utilization of the fixed core                      49.3%               47.2%
Wire length                                        5,200,750 um        5,203,833 um
Mutants caught, all / control                      93.3% / 85.0%       96.7% / 85.0%
Trunk nets passing the trunk report                237 of 237          246 of 246
Hand-off read-back, comparison against flat        52 of 52, pass      52 of 52, pass
DRC and LVS                                        clean               clean
=================================================  ==================  ==================

23 release-17 (commit fd6a039, layout of run signoff-17)
--------------------------------------------------------

Release 1.5: after signoff-17, ``signoff run signoff/jd_engine.toml --release
--out build/signoff_release`` ran in the same clone, at commit fd6a039, on the
same layout, with the locked limits reachable beside the clone. It took 81
minutes and gave SIGNOFF PASS under the release bars, with the run's figures
within the record's bounds of ``runs/signoff.csv`` as signoff-17 wrote it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_slot_cycles=1.1655e+05 synth_cells=69228 ... power_mw=123.29 period_ns=12.8 setup_slack_ns=0.49633 hold_slack_ns=0.054605
   SIGNOFF PASS jd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list was empty for both runs.

