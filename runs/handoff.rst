..
   ===========================================================================
   handoff.rst: hand-off views of the release layout
   ===========================================================================

Hand-off views of release 1.0 (handoff-1)
=========================================

Run ``handoff-1`` wrote and read back the hand-off views of commit 3e720c5 on
the routed layout of run ``signoff-4``, with 4 threads: ``make handoff``,
``make check-handoff``, ``make check-handoff-fails`` and ``make -j3
handoff-compare``. The flow stages ran once more before it, because the
hand-off hooks are inputs of every stage, and gave ``3_place.def``,
``6_final.def`` and ``6_final.v`` equal byte for byte to those of the release
build. Beside it, ``signoff run signoff/jd_engine.toml --only slack`` ran on
the same layout (commit 450d30a, whose constraints and sign-off configuration
are those of 3e720c5) and gave its parasitics for comparison.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 298 s
   figures: period_ns=12.8 setup_slack_ns=0.52266 hold_slack_ns=0.096816

1 Pin access
------------

The abstract of release 1.0 blocked each layer that the block uses over the
whole outline, pin shapes included, so a router of the chip found no legal
way onto any pin. The abstract is still written that way, and each pin shape
is then opened on its own layer from the shape to the nearest edge, by the
layer's spacing to a wide shape (met2 0.28 um, met3 0.4 um, met5 1.6 um) all
round. Before the openings are cut, the routed database is searched for
metal of another net inside them, which the chip would not see.

.. code-block:: text

   handoff: 1026 shapes near the edge, none of another net in a pin opening
   handoff: 101 pin openings on met2, 203 obstruction rectangles
   handoff: 110 pin openings on met3, 113 obstruction rectangles
   handoff: 136 pin openings on met5, 71 obstruction rectangles

Each supply pin end has two overlapping shapes in the abstract, so met5 has
136 openings for 68 pin ends. The read-back fails a pin shape that an
obstruction of its layer overlaps or comes within that spacing of, or that
has no straight corridor free to an edge (``lef_pin_access``), and an
abstract that is open anywhere beyond these openings (``lef_obstructions``).

2 Parasitics
------------

The views of release 1.0 were timed on the layout tool's own extraction. On
this layout it read more capacitance than the sign-off's, summed over the
89,417 nets of each file.

=========  ======================  ========================  =====
RC corner  Layout tool (pF)        Sign-off's rules (pF)     Ratio
=========  ======================  ========================  =====
max        960.48                  893.50                    1.075
nom        854.84                  809.77                    1.056
min        757.37                  722.84                    1.048
=========  ======================  ========================  =====

The hand-off now extracts each RC corner with OpenROAD's extraction, the
kit's calibre rules and the contact resistances that the sign-off sets. Below
the six header lines each SPEF equals the sign-off's ``parasitics/*.spef``
of its corner byte for byte.

3 Model accuracy
----------------

``flow/handoff_compare.tcl`` times the routed netlist flat on the hand-off
SPEF, with the derates, case analysis and inner exceptions of the mode, and
the model in a wrapper, both with 0.04 ns input transitions, 10 fF loads,
no uncertainty and port delays of 0 ns. The difference is the model's slack
less the flat block's, per port and clock; a positive one is optimistic.

On the sign-off parasitics, models written before the scaling below still
gave ``slot_busy`` at the fast corner 0.120 ns more hold slack and 0.282 ns
more setup slack than the flat block, while every check agreed within
0.4 ps. Timed without derates, the flat block gave the model's figures: the
model writer keeps the derates in its checks and leaves them out of the
clock to output and clock tree arcs. The model script now scales those
tables by the early (0.95) and late (1.113) derates of the constraints, and
adds 2 ps to every check and to every clock to output on its pessimistic
side, for the 1.1 ps by which ``scan_en`` still came out short at the slow
corner.

The table gives the worst optimistic difference of each corner in ns. The
release 1.0 models were written again on this layout by the scripts of
commit 450d30a and compared against the flat block on the sign-off's
parasitics; those of run handoff-1 are the functional models of commit
3e720c5.

======  ==========  ===========  ===========  ================  ================
Corner  Models      Setup check  Hold check   Clock to output,  Clock to output,
                                              late              early
======  ==========  ===========  ===========  ================  ================
ss      1.0         +0.111       +0.012       +0.701            +0.398
ss      handoff-1   -0.001       -0.001       -0.004            -0.002
tt      1.0         +0.085       +0.025       +0.442            +0.170
tt      handoff-1   -0.002       -0.001       -0.003            -0.002
ff      1.0         +0.053       +0.022       +0.303            +0.104
ff      handoff-1   -0.002       -0.002       -0.003            -0.002
======  ==========  ===========  ===========  ================  ================

The release 1.0 models also lacked the removal checks of both resets (three
port and clock pairs with no model arc). In handoff-1 every difference lies
between -0.0046 and -0.0009 ns for the checks and between -0.0244 and
-0.0016 ns for clock to output, in both modes. The report of the fast
functional model ends as follows, and each of the six passes.

.. code-block:: text

   summary check max: model slack minus flat from -0.0030 (slot_strobe, clk) to -0.0019 ns (scan_in[8], reg_clk)
   summary check min: model slack minus flat from -0.0021 (smp_valid, clk) to -0.0016 ns (che_data[2], clk)
   summary clock to output max: model slack minus flat from -0.0106 (scan_out[7], clk) to -0.0028 ns (reg_rdata[17], reg_clk)
   summary clock to output min: model slack minus flat from -0.0042 (scan_out[6], clk) to -0.0023 ns (reg_rdata[0], reg_clk)
   unmatched: none
   compared: 207 of 207 ports with arcs in the model
   compare: PASS, no port of the model has more slack than the flat block

The comparison was made again at commit 2ed3d58, which also fails a port with
arcs in the model that was not compared, with the same figures. The release
1.0 models fail it at every corner, with 289 to 301 of 416 port figures
optimistic. At the fast corner it ends as follows.

.. code-block:: text

   summary clock to output max: model slack minus flat from 0.0554 (reg_rdata[27], reg_clk) to 0.3029 ns (slot_busy, clk)
   summary clock to output min: model slack minus flat from 0.0319 (reg_rdata[31], reg_clk) to 0.1038 ns (scan_out[5], clk)
   unmatched: reg_rst_n/reg_clk/min in the flat block only; rst_n/clk/min in the flat block only; rst_n/reg_clk/min in the flat block only
   compared: 207 of 207 ports with arcs in the model
   compare: FAIL, 289 of 416 port figures with more slack in the model, 3 unmatched, 0 ports not compared

4 Resets and shift mode
-----------------------

The model writer gave the recovery and removal checks of ``rst_n`` and
``reg_rst_n`` as setup arcs only, since the constraints put a hold
exception on both. The functional model is now written with that exception
lifted, every path from the resets is confirmed to end on a recovery or
removal check (6 of each), and the arcs are renamed. The shift model is
written with the shift constraints and ``scan_en`` left free, which gives
``scan_en`` setup and hold arcs to both clocks. Its resets keep setup arcs
only, because in the shift mode ``rst_n`` also reaches data pins of the
register port.

5 Checks and times
------------------

``make check-handoff`` passed 52 rules. ``make check-handoff-fails`` failed
the spoiled copy on exactly its seven rules. Both gave the same at commit
510fe87, whose abstract differs by one comment line.

.. code-block:: text

   FAIL views_present            missing or empty: jd_engine_func_tt_025C_1v80.sdc
   FAIL lef_pin_access           no access: sym_ready on met3, obstruction within 0.4 um
   FAIL lef_obstructions         open beyond the pin openings: met2 (1420764.528 um2)
   FAIL lef_pins                 sym_valid missing
   FAIL read_liberty             jd_engine_func_tt_025C_1v80.lib not read: STA-0164
   FAIL liberty_resets           jd_engine_func_ff_n40C_1v95.lib, no recovery at rst_n, no
                                 recovery at reg_rst_n
   FAIL liberty_scan             jd_engine_shift_ff_n40C_1v95.lib, no setup and hold or clock
                                 to output at scan_en
   check-handoff fails the spoiled views, as it must

The times below are wall-clock times on the shared machine.

==================================  ========================================
Step                                Time
==================================  ========================================
``make handoff``, views absent      3 min 14 s (extraction 41 to 50 s per RC
                                    corner, each model with its constraints
                                    7 to 11 s)
``make check-handoff``              7 s
``make check-handoff-fails``        8 s
``make -j3 handoff-compare``        2 min 12 s (53 to 74 s per report),
                                    2 min 33 s at commit 2ed3d58
==================================  ========================================

6 Not checked
-------------

* The comparison takes one input transition and one load, so the other
  points of the model's tables are not compared, and the margins of the
  checks (10 ps since commit 30dc51f, section 7) and of clock to output
  (5 ps) rest on that one point.
* Why the shift model of ``rst_n`` against ``reg_clk`` comes out 7 ps short
  of the flat block (section 7) was not found; the margin covers it with
  3 ps left.
* The flat block is timed by OpenSTA outside the sign-off command, on its
  parasitics but with port delays of 0 ns in place of the sign-off's, so the
  sign-off's own port slacks are not reproduced.
* The clock tree arcs are scaled by the derates but not compared.
* No router of a chip was run on the abstract. The access check tests
  straight corridors on the pin's own layer only.
* The ``scan_en`` arcs of the shift model time the switch between shift and
  capture, which is not a mode of the constraints and which the sign-off
  does not time.

7 Check margin on release 1.4's base (handoff-2, handoff-3)
------------------------------------------------------------

In run signoff-14 (commit 85479cc) the shift models gave ``rst_n`` against
``reg_clk`` 2.0 ps more setup slack than the flat block at ss and tt and
0.5 ps at ff, with the 5 ps margin of the checks: 7.0 ps short before the
margin. The flat block's worst path there runs from ``rst_n`` through the
reset buffers and the synchronizer bypass to ``u_reg_port.state_q[0]/D``. Read
again on signoff-14's hand-off files, with both input transitions set to
0.01, 0.028, 0.04 and 0.08 ns (the first three points of the model's axes and
one between), the model stayed 2.0 ps over the flat block at each, so table
interpolation is not the cause. Timed flat without the net derates (0.95
early, 1.05 late), the flat block's setup of that port came 5.5 ps nearer the
model; the other inputs, whose paths the net derates cost up to 24 ps at ss
and 14 ps at ff, had come out within 1 ps before the margin, so the model
writer does not leave the net derates out in general. The cause was not
found.

Both runs wrote the six models again on signoff-14's layout (hand-off files
and parasitics of that run) and compared them against the flat block:

* handoff-2 grew each input's check arcs by what the net derates cost that
  input's worst path to the arc's clock, measured in the model script. Every
  comparison passed, but the models came out up to 29.5 ps pessimistic
  (``sym_ready`` at ss), for an effect that the model writer misses on one
  port only. Not kept.
* handoff-3 (commit 30dc51f) widens every check by 10 ps in place of 5 and
  leaves clock to output at 5 ps. Every comparison passed; the checks came
  out 3.0 to 13.3 ps pessimistic and clock to output 4.6 to 22.2 ps, the
  least margin left at ``rst_n`` against ``reg_clk`` in the shift mode
  (3.0 ps at ss and tt, 4.5 ps at ff). Kept.

.. code-block:: text

   rst_n            reg_clk  max     41.1666    41.1636    -0.0030
   summary check max: model slack minus flat from -0.0133 (rst_n, clk) to -0.0030 ns (rst_n, reg_clk)
   compare: PASS, no port of the model has more slack than the flat block
