..
   ============================================================================
   integration.rst: integration notes of the engine for the chip
   ============================================================================

=====================================================
Pequi-JD joint-detection engine: integration notes
=====================================================

1 Block
=======

``jd_engine`` is the uplink joint-detection engine of the TD-SCDMA baseband chip,
which carries six of them, one per carrier. It is a flat hard block on sky130 HD
with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 66,918 cells after
synthesis (run signoff-7). It has one supply pair, VDD and VSS, which also feeds
the SRAMs. Timing is checked in both modes at the three corners below, under the
long-life grade of section 9.

================  ========  =========  ====================================
Corner            Role      RC corner  Also used for
================  ========  =========  ====================================
ss_100C_1v60      slow      max        clock insertion delay and skew
tt_025C_1v80      typical   nom        clock-pin slew, static IR drop
ff_n40C_1v95      fast      min
================  ========  =========  ====================================

The die is a rectangle of 3,395.26 um by 2,434.40 um (8.265 mm2), fixed since the
RTL freeze. The core of 3,355.70 um by 2,396.32 um stands 19.78 um inside the west
and east edges and 19.04 um inside the south and north edges. The SRAMs stand in
two rows along the north and south edges, with the logic in the band between them.
The block uses the layers below.

=========  ===================================================================
Layer      Use
=========  ===================================================================
li1        inside the standard cells
met1       signals, supply rails of the rows
met2       signals, pins on the north and south edges
met3       signals, pins on the west and east edges
met4       signals, clock trunks, supply straps north to south, SRAM pins and rings
met5       signals, clock trunks, supply straps east to west, supply pins
=========  ===================================================================

``make handoff`` writes the views below from the routed database into
``build/jd_engine/handoff/``.

=========================  ============================================================
View                       Contents
=========================  ============================================================
GDS                        The whole layout with the cells and SRAMs merged
LEF abstract               Outline, signal and supply pins with their shapes,
                           obstructions over the whole block on every layer it uses,
                           opened round each pin shape (section 8)
Liberty, one per mode and  ``jd_engine_func_*.lib`` and ``jd_engine_shift_*.lib`` at
corner                     the slow, typical and fast corners, with the long-life grade
                           and the parasitics of the matching RC corner. Setup and hold
                           at the inputs, recovery and removal at the resets, clock to
                           output, insertion delay of each clock pin
Netlist                    Routed netlist with power pins, and without them, where the
                           fillers and taps, which have no Liberty view, are left out
SPEF, one per RC corner    max, nom and min, extracted as the sign-off extracts them
SDC, one per mode and      func and shift at each corner, as read on the routed design,
corner                     since the SRAM derates and the registers that the port
                           delays count from depend on the corner
Clock trunk report         Every clock trunk net by layer and rule width, with its
                           load and worst transition at the slow corner on the max
                           RC SPEF, failed on its layers, its width or a transition
                           over 0.4 ns, with its load budget and 0.35 ns as targets
=========================  ============================================================

Each model is written in a session of its own with one corner loaded, from
the constraints of its mode, and holds in that mode only, as given below.

=====  ===========================  ================================================
Model  Mode                         Test pins and resets in the model
=====  ===========================  ================================================
func   func, ``test_mode`` and      ``test_mode`` and ``scan_en`` held at 0, without
       ``scan_en`` at 0             arcs. ``rst_n`` and ``reg_rst_n`` with recovery
                                    and removal arcs
shift  shift, ``test_mode`` at 1,   ``test_mode`` held at 1, without arcs.
       both clocks at 50 ns         ``scan_en`` left free, with setup and hold arcs
                                    against both clocks. ``rst_n`` and ``reg_rst_n``
                                    with setup arcs only, since they stay high and
                                    still while the chains shift
=====  ===========================  ================================================

The scan ports have the same arcs in both models, because the checks of a
scan flop do not depend on its scan enable. Neither model covers the capture
cycle (section 7).

``make handoff-compare`` times each model in a wrapper against the block
timed flat on the same parasitics, port by port, with the same input
transitions, loads and port delays, and fails where a model gives a port
more slack than the flat block. The model writer leaves the grade's derates
out of the clock to output and clock tree arcs, so the flow scales these
tables by the early and late derates of the constraints, and widens every
check and clock to output by 5 ps on its pessimistic side. In run signoff-8
(commit a308930) every model passed at every corner in both modes, each giving
the chip 2.0 to 7.6 ps less slack than the flat block on the checks and 4.6 to
19.9 ps less on clock to output. In run signoff-7 (commit fb9d351), with a
margin of 2 ps, both models of the fast corner had given the hold check of
``scan_in[2]`` against ``clk`` 1.0 ps more slack than the flat block, which the
5 ps margin covers. The models of signoff-8 are the ones handed over. From
release 1.4 (commit 30dc51f) every check is widened by 10 ps and clock to
output still by 5 ps: on release 1.4's base the shift model's setup of
``rst_n`` against ``reg_clk`` came out 7.0 ps short of the flat block at every
input transition, which interpolation does not explain and whose cause was
not found (run handoff-3, record "Hand-off views of release 1.0", section 7).
Below their six header lines the three SPEF files, written in signoff-7, equal the
parasitics that the sign-off extracted at the matching corners. On the layout of release 1.0.1 (run handoff-1) every
model passed, and the models of release 1.0, written again on that layout,
gave up to 0.104 ns more hold slack at the outputs at the fast corner and up
to 0.701 ns more setup slack at the slow corner. The run record "Hand-off
views of release 1.0" gives the figures of each corner and their causes.

``make check-handoff`` reads each view back, compares the LEF pins, the
Liberty pins and the netlist ports, checks that every pin shape can be
reached on its own layer (section 8), that each functional model has
recovery and removal arcs on both resets and that each shift model has
setup and hold at ``scan_en`` and ``scan_in`` and clock to output at
``scan_out``. In run signoff-7, ``make check-handoff`` passed its 52 rules
in 7 s. ``make handoff`` took 100 s there, because the clock report had
already extracted the max and nom RC corners (66 s and 58 s), and ``make
handoff-compare`` took 438 s.

On run signoff-7 (commit fb9d351) the sign-off command gave SIGNOFF PASS on the
29 checks that apply. Every own check passed, the clock trunk report included,
except the comparison of the hand-off models with the flat block, which failed
at the fast corner as given above. The figures below name the runs that made
them.

2 Pins
======

The pins are placed at the floorplan and do not move in later stages. Every signal
pin lies on the die edge, on met3 on the west and east edges and on met2 on the
north and south edges. The samples and channel estimates enter on the west, the
soft symbols leave on the east, and the slot control and register port sit on the
north in the channel between ``u_corr`` and ``u_fact0``, with ``reg_clk`` and
``reg_rst_n``. ``clk``, ``rst_n`` and the test pins sit on the south in the channel
between ``u_che1`` and ``u_resp``.

.. pin table begin

The table below was generated by ``doc/gen_pin_table.py`` from
``build/jd_engine/6_final.def`` of commit fb9d351. Positions are pin centres from
the die's lower left corner (die 3,395.26 x 2,434.40 um), as y on the west and east
edges and as x on the north and south edges. The edges hold 72 (west), 79 (north),
38 (east) and 22 (south) signal pins, with neighbouring centres at least 4.08 um
(west), 2.76 um (north), 4.08 um (east) and 2.76 um (south) apart.

===================  ===  =====  =====  ===========  ====  ===================
Port                 Dir  Edge   Layer  Pin (um)     Pins  Along the edge (um)
===================  ===  =====  =====  ===========  ====  ===================
``che_addr[9:0]``    in   west   met3   0.80 x 0.30  10    768.74 to 1054.34
``che_data[31:0]``   in   west   met3   0.80 x 0.30  32    776.90 to 931.94
``che_we``           in   west   met3   0.80 x 0.30  1     1164.50
``smp_valid``        in   west   met3   0.80 x 0.30  1     1360.34
``smp_ready``        out  west   met3   0.80 x 0.30  1     1364.42
``smp_q[11:0]``      in   west   met3   0.80 x 0.30  12    1368.50 to 1474.58
``smp_ant[2:0]``     in   west   met3   0.80 x 0.30  3     1380.74 to 1388.90
``smp_i[11:0]``      in   west   met3   0.80 x 0.30  12    1397.06 to 1458.26
``slot_strobe``      in   north  met2   0.14 x 0.48  1     583.97
``slot_busy``        out  north  met2   0.14 x 0.48  1     586.73
``reg_we``           in   north  met2   0.14 x 0.48  1     589.49
``reg_wdata[31:0]``  in   north  met2   0.14 x 0.48  32    592.25 to 796.49
``reg_rst_n``        in   north  met2   0.14 x 0.48  1     677.81
``reg_req``          in   north  met2   0.14 x 0.48  1     680.57
``reg_rdata[31:0]``  out  north  met2   0.14 x 0.48  32    683.33 to 793.73
``reg_clk``          in   north  met2   0.14 x 0.48  1     741.29
``reg_addr[7:0]``    in   north  met2   0.14 x 0.48  8     744.05 to 799.25
``reg_ack``          out  north  met2   0.14 x 0.48  1     790.97
``sym_valid``        out  east   met3   0.80 x 0.30  1     1140.02
``sym_ready``        in   east   met3   0.80 x 0.30  1     1144.10
``sym_q[15:0]``      out  east   met3   0.80 x 0.30  16    1148.18 to 1290.98
``sym_i[15:0]``      out  east   met3   0.80 x 0.30  16    1172.66 to 1270.58
``sym_code[3:0]``    out  east   met3   0.80 x 0.30  4     1209.38 to 1237.94
``rst_n``            in   south  met2   0.14 x 0.48  1     1218.77
``test_mode``        in   south  met2   0.14 x 0.48  1     1221.53
``scan_in[8:0]``     in   south  met2   0.14 x 0.48  9     1224.29 to 1246.37
``clk``              in   south  met2   0.14 x 0.48  1     1414.73
``scan_en``          in   south  met2   0.14 x 0.48  1     1417.49
``scan_out[8:0]``    out  south  met2   0.14 x 0.48  9     1420.25 to 1442.33
===================  ===  =====  =====  ===========  ====  ===================

.. pin table end

The bits of a bus are not in index order along the edge, and other ports lie among
them. The LEF abstract gives the exact place of each pin. The supply pins are given
in section 6.

3 Clocks
========

The block has two clocks, asynchronous to each other. Each has a port of its own
and the periods below in each mode.

===========  ======================  =================  ============  =================  ================
Clock        Pin                     Functional period  Shift period  Setup uncertainty  Hold uncertainty
===========  ======================  =================  ============  =================  ================
``clk``      south, x = 1,414.73 um  12.8 ns            50 ns         0.4 ns             0.05 ns
``reg_clk``  north, x = 741.29 um    20 ns              50 ns         0.6 ns             0.05 ns
===========  ======================  =================  ============  =================  ================

Each clock pin is timed as driven by a ``sky130_fd_sc_hd__buf_2``, like the other
inputs, and the chip must deliver each clock with a transition within the 0.4 ns
that the grade sets on clock paths. Inside the block ``clk`` enters an inverter in
the first core row beside the pin, whose net climbs the pin's channel to a hub on
the band's southern quarter row. The hub drives six first-level cells, three on
each side, and second-level cells, third-level cells and taps lead from them to the
leaf cells, which are clock gate copies and clock buffers. Every register clock pin
therefore lies six inversions and one leaf cell below the pin (the specification,
section 9.5). From release 1.4 each SRAM clock pin lies below its port's clock gate,
which stands below a leaf buffer of its own, and most registers that load under an
enable stand behind a gate of their group (specification, sections 7.3 and 9.5.8). ``reg_clk`` has a small tree of its own at the
register port.

The clock tree of the chip must balance the insertion delay of the block at each
corner. The table below gives the mean arrival at the clock pins of the block's
registers, which the sign-off measures from the clock port on extracted wires at
each corner. This is the figure that the port budgets count from (section 4) and
that the tree of the chip balances against its own registers. Release 1.1 (run
signoff-7, commit fb9d351) is set beside release 1.0.1 (run signoff-4, whose
layout release 1.0.1 carries), and the difference is release 1.1 less release
1.0.1.

===========  ============  =============  ===========  ==========  =================
Clock        Corner        Release 1.0.1  Release 1.1  Difference  Release 1.1 model
                           (ns)           (ns)         (ns)        min / max (ns)
===========  ============  =============  ===========  ==========  =================
``clk``      ss_100C_1v60  3.321          2.769        -0.552      1.973 / 2.769
``clk``      tt_025C_1v80  1.863          1.570        -0.293      1.116 / 1.571
``clk``      ff_n40C_1v95  1.260          1.085        -0.175      0.773 / 1.085
``reg_clk``  ss_100C_1v60  0.768          0.715        -0.053      0.547 / 0.651
``reg_clk``  tt_025C_1v80  0.442          0.407        -0.035      0.314 / 0.376
``reg_clk``  ff_n40C_1v95  0.306          0.280        -0.026      0.218 / 0.261
===========  ============  =============  ===========  ==========  =================

The last column gives the minimum and maximum clock tree path of each corner's
functional hand-off model in run signoff-7, rising, at an input transition of
0.01 ns, with the grade's early and late derates in. The model's tables give
them for slower edges too.

The faster tree of release 1.1 is a change from release 1.0.1 at the hand-off.
Chip integration must rebalance its clock tree to the new mean arrivals, at every
corner, for both clocks. The Liberty models carry the new tree, but a chip tree
left balanced to release 1.0.1 clocks the port registers of the block early, by
0.552 ns at ss, 0.293 ns at tt and 0.175 ns at ff for ``clk``. The 39 outputs on
``clk`` (``smp_ready``, ``slot_busy``, ``sym_valid``, ``sym_i``, ``sym_q`` and
``sym_code``) then change that much earlier than the chip's capturing registers
expect. The minimum external delay of 0 ns (section 4) already lets an output
change right after the edge, so the shift comes out of the hold margin of those
registers. At ff the sign-off's output hold slack of 0.199 ns (run signoff-7)
would fall to about 0.024 ns, before any skew of the chip. The inputs on ``clk``
lose the same amounts from the setup share of the chip. ``reg_clk`` moves by
0.026 to 0.053 ns, and its 33 outputs and its inputs shift in the same way.

At the slow corner, on sign-off's parasitics and without derates, the project's
clock report gives 2.474 to 2.885 ns from the first to the last clock pin of
``clk``, SRAM pins included, a skew of 0.411 ns, and 0.692 to 0.701 ns and a skew
of 0.010 ns for ``reg_clk`` (run signoff-7). Its mean for ``clk`` is 2.695 ns, less
than the table's, which the sign-off takes with the constraints' drivers and
derates set. The specification limits the insertion delay to 3.5 ns and the skew
to 0.6 ns at the slow corner. The tree of release 1.0.1 gave 3.08 to 3.47 ns and a
skew of 0.394 ns (run signoff-4, on the layout tool's extraction).

The maximum clock tree path of the slow model for ``clk`` (2.769 ns, late derate
in) lies below the last clock pin of the clock report (2.885 ns, without derates).
Its cause has not been examined, so the model's clock tree path should not be
taken as the spread of the tree.

Release 1.2 keeps the clock distribution of release 1.1, but its placement,
tree and routing are built again round the spare cells. Its 234 spare flops join
ungated leaves of the units, and the tree has 15 leaves more (specification,
section 9.7.4). The table below gives its mean arrivals (run signoff-11, layout
of signoff-10, commit af70e42) beside release 1.1's (run signoff-7), and the
difference is release 1.2 less release 1.1. The last column gives the functional
model's clock tree paths as for release 1.1 above.

===========  ============  ===========  ===========  ==========  =================
Clock        Corner        Release 1.1  Release 1.2  Difference  Release 1.2 model
                           (ns)         (ns)         (ns)        min / max (ns)
===========  ============  ===========  ===========  ==========  =================
``clk``      ss_100C_1v60  2.769        2.756        -0.013      1.868 / 2.769
``clk``      tt_025C_1v80  1.570        1.561        -0.009      1.070 / 1.563
``clk``      ff_n40C_1v95  1.085        1.079        -0.006      0.740 / 1.072
``reg_clk``  ss_100C_1v60  0.715        0.721        +0.006      0.542 / 0.646
``reg_clk``  tt_025C_1v80  0.407        0.409        +0.002      0.310 / 0.371
``reg_clk``  ff_n40C_1v95  0.280        0.281        +0.001      0.214 / 0.257
===========  ============  ===========  ===========  ==========  =================

The mean arrivals move by 13 ps at most, but the spread of the clock pins grows:
the clock report gives 2.365 to 2.886 ns and a skew of 0.521 ns for ``clk`` at ss
(run signoff-11), against 2.474 to 2.885 ns and 0.411 ns, and the sign-off's
spread of the port registers about the mean grows from 0.205 to 0.327 ns. The
models carry both, and the comparison of each model against the block timed flat
passes at every corner in both modes (run signoff-11). A chip that takes release
1.2 in place of release 1.1 must check the balance of its tree and its port
timing against the views of release 1.2, and must not reuse those of release
1.1.

Release 1.4 builds its tree again on the same distribution, with its clock gates
as leaves: each SRAM port's gate below a leaf buffer of its own and each enable
group's gate at the leaves of its registers (specification, section 9.5.8). The
table below gives its mean arrivals (run signoff-16, commit a56b6a9) beside
release 1.3's, which are release 1.2's (run signoff-12), and the difference is
release 1.4 less release 1.3. The last column gives the functional model's clock
tree paths as for release 1.1 above.

===========  ============  ===========  ===========  ==========  =================
Clock        Corner        Release 1.3  Release 1.4  Difference  Release 1.4 model
                           (ns)         (ns)         (ns)        min / max (ns)
===========  ============  ===========  ===========  ==========  =================
``clk``      ss_100C_1v60  2.756        2.839        +0.083      1.986 / 2.840
``clk``      tt_025C_1v80  1.561        1.606        +0.045      1.111 / 1.610
``clk``      ff_n40C_1v95  1.079        1.110        +0.031      0.761 / 1.109
``reg_clk``  ss_100C_1v60  0.721        0.723        +0.002      0.546 / 0.648
``reg_clk``  tt_025C_1v80  0.409        0.410        +0.001      0.313 / 0.373
``reg_clk``  ff_n40C_1v95  0.281        0.282        +0.001      0.217 / 0.259
===========  ============  ===========  ===========  ==========  =================

The clock report gives 2.486 to 2.947 ns and a skew of 0.461 ns for ``clk`` at
ss, SRAM pins and spare flops included (run signoff-16), against 2.365 to 2.886
ns and 0.521 ns for release 1.3, and the sign-off's spread of the port registers
about the mean is 0.275 ns against 0.328 ns. The port registers of ``clk`` are
clocked 83 ps later at ss than in release 1.3: a chip tree left balanced to
release 1.3 gives the inputs on ``clk`` that much less hold margin at the
block's port registers, and the outputs on ``clk`` that much less of the chip's
setup share.

Release 1.5 builds the tree again on its own netlist, by the same rules. The
table below gives its mean arrivals (run signoff-17, commit fd6a039) beside
release 1.4's, and the difference is release 1.5 less release 1.4. The last
column gives the functional model's clock tree paths as above.

===========  ============  ===========  ===========  ==========  =================
Clock        Corner        Release 1.4  Release 1.5  Difference  Release 1.5 model
                           (ns)         (ns)         (ns)        min / max (ns)
===========  ============  ===========  ===========  ==========  =================
``clk``      ss_100C_1v60  2.839        2.847        +0.008      1.987 / 2.936
``clk``      tt_025C_1v80  1.606        1.614        +0.008      1.118 / 1.673
``clk``      ff_n40C_1v95  1.110        1.116        +0.006      0.769 / 1.151
``reg_clk``  ss_100C_1v60  0.723        0.721        -0.002      0.543 / 0.644
``reg_clk``  tt_025C_1v80  0.410        0.409        -0.001      0.312 / 0.371
``reg_clk``  ff_n40C_1v95  0.282        0.282        +0.000      0.216 / 0.258
===========  ============  ===========  ===========  ==========  =================

The clock report gives 2.517 to 3.063 ns and a skew of 0.547 ns for ``clk`` at
ss, SRAM pins and spare flops included (run signoff-17), and the sign-off's
spread of the port registers about the mean is 0.245 ns against 0.275 ns. The
mean arrivals move by 8 ps at most, so a chip tree balanced to release 1.4 keeps
its port timing within that amount, which the chip must still check against the
views of release 1.5.

4 Port budgets
==============

Every port has an external delay against its clock, which is the chip's share of
the period. The block keeps the rest, less the setup uncertainty, for its own path
from the pin to the port register or from the register to the pin. The budgets of
the functional mode are given below. Every minimum external delay is 0 ns.

=================  ===  ===========  ==============  ===========  ====================================================
Group              Dir  Clock        External delay  Block share  Ports
=================  ===  ===========  ==============  ===========  ====================================================
Chip samples       in   ``clk``      8.3 ns          4.1 ns       ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_ant``
Sample ready       out  ``clk``      8.3 ns          4.1 ns       ``smp_ready``
Channel estimates  in   ``clk``      5.8 ns          6.6 ns       ``che_we``, ``che_addr``, ``che_data``
Slot               in   ``clk``      5.8 ns          6.6 ns       ``slot_strobe``
Slot               out  ``clk``      5.8 ns          6.6 ns       ``slot_busy``
Symbols            in   ``clk``      5.1 ns          7.3 ns       ``sym_ready``
Symbols            out  ``clk``      5.1 ns          7.3 ns       ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_code``
Register port      in   ``reg_clk``  10 ns           9.4 ns       ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
Register port      out  ``reg_clk``  10 ns           9.4 ns       ``reg_ack``, ``reg_rdata``
=================  ===  ===========  ==============  ===========  ====================================================

An external delay counts from the mean arrival of its clock at the registers of the
block, at each corner, and not from the clock pin. The constraints set each port
delay that way, and the sign-off times the ports the same way. The insertion delay
of the block therefore takes nothing from the share of the chip, provided that the
tree of the chip delivers the edge at the port registers of the block at the same
time as at the registers on the other end of each path. Only the spread of the port
registers about the mean comes out of the share of the block. The sign-off holds
the port registers within 3% of the period or 500 ps of the mean at every corner,
and signoff-7 measured at most 0.205 ns (at ss), so the budgets count in effect from
the clock of the port registers.

This asks the following of the chip.

* The clock tree must treat ``clk`` and ``reg_clk`` as sinks whose insertion delay
  is the mean arrival at the registers of the block, and balance them against
  the registers of the chip that exchange data with the block, at every corner. A
  mismatch left at any corner comes out of the external delay.
* The external delay must hold the whole path outside the block: clock to output of
  the launching register, the wires and repeaters, the setup time of the capturing
  register, and the skew and uncertainty of the chip against the mean arrival. The
  chip-sample stream has the largest share, because the slot buffer launches from
  its SRAM across the die.
* With a minimum external delay of 0 ns, an input must not change before the clock
  edge reaches the port registers of the block, and a capturing register of the
  chip must meet its hold check against an output that may change right after it.
* Each input is driven no weaker than a ``sky130_fd_sc_hd__buf_2``, and each output
  drives no more than 10 fF. A longer wire on the chip needs a buffer beside the
  pin.

``slot_strobe`` and ``sym_ready`` enter logic before any register, because a strobe
is judged in its own cycle and a slot ends with the last symbol's transfer. Their
budgets are those of the table all the same. In the shift mode every port, the scan
ports included, has 40% of the 50 ns period as its external delay.

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both
are active low, assert asynchronously and are released inside the block through a
two-flop synchronizer on their own clock, so they need no timing against either
clock at the pin. Each must be held low for at least the lengths below, which the
specification derives (section 7.2).

=============  ==============================================
Reset          Minimum low time
=============  ==============================================
``rst_n``      4 ``clk`` cycles and 3 ``reg_clk`` cycles
``reg_rst_n``  4 ``reg_clk`` cycles
=============  ==============================================

Both clocks must run while either reset is asserted. At power-up both are asserted
together, and each must meet its own minimum. The interface sets no order for their
release. Either reset may be asserted at any time, alone or with the other, and the
other domain keeps running.

The functional models give both resets recovery and removal arcs against the clocks
that capture them, ``rst_n`` against ``clk`` and ``reg_clk`` and ``reg_rst_n`` against
``reg_clk``, from the checks at the reset pins of the synchronizer stages. A chip that
releases a reset from a register of the same clock can time that release against
them, so that the block leaves reset on a known cycle. A release from another clock
or from outside may leave them unmet, and then rests on the synchronizers.

After ``rst_n`` rises, ``slot_busy`` stays high through the third ``clk`` cycle and
is low from the fourth (one cycle later if the first synchronizer stage resolves
late). The chip should wait for ``slot_busy`` to fall before it writes channel
estimates or sends a strobe. A core reset leaves the SRAM contents undefined, so the
channel estimates that a slot uses must be written again. A register access made
during a core reset waits and is performed on the reset values once the core leaves
reset. The interface (section 9) gives the value of each port during reset and the
outcome of requests that meet a reset.

In the shift mode ``test_mode`` bypasses the synchronizers, and each reset pin drives
its flops directly. Both resets must then stay high and still while the chains
shift.

6 Supply
========

The grid of the chip feeds the block only at the two ends of each met5 strap, on the
west and east edges. Each end carries a met5 supply pin 2 um long and as tall as its
strap, 68 pins in all. The sign-off analysis takes the centre of each pin, 1.0 um
inside the die (x = 1.0 um and x = 3,394.26 um), as a source at the nominal supply.
The feed points are listed below by strap, with the centre line of each strap.

======  ==============================================  =====  =======================================
Net     Strap                                           Width  Centre lines, y (um)
======  ==============================================  =====  =======================================
VDD     south edge channel                              7 um   36.72
VSS     south edge channel                              7 um   63.92
VSS     south macro row, ring side at the core edge     20 um  92.96
VDD     south macro row, ring side at the band          20 um  753.34
VDD     band, 13 straps                                 7 um   791.90 to 1,607.90
VSS     band, 13 straps                                 7 um   819.10 to 1,635.10
VDD     north macro row, ring side at the band          20 um  1,681.06
VSS     north macro row, ring side at the core edge     20 um  2,341.44
VDD     north edge channel                              7 um   2,370.48
VSS     north edge channel                              7 um   2,397.68
======  ==============================================  =====  =======================================

The band straps stand in pairs at a pitch of 54.4 um, VSS 27.2 um above its VDD,
with the three pairs that would cross the clock trunk corridors left out. Their
exact centre lines are those of ``[power] sources`` in ``signoff/jd_engine.toml``.

The limit of 2% per rail (36.0 mV at 1.80 V, typical corner) covers the drop in the
grid of the chip up to the feed points and the drop in the block beyond them
together, since the two add. The share of the block and what it leaves to the chip
are given below.

====================================================  ======================  =========
Figure                                                Value                   Run
====================================================  ======================  =========
Block power, workload activity, 5 mW per SRAM         168.5 mW                signoff-7
Worst static drop in the block, from the feed points  0.67% (12.0 mV, VSS)    signoff-7
Left to the grid of the chip, up to the feed points   1.33% (24.0 mV)         signoff-7
====================================================  ======================  =========

The layout flow's own analysis of the grid of release 1.1 (run grid-corridors, on a
placement of release 1.0's netlist), with a switching activity of a fifth and each
SRAM's current drawn at its centre, found 1.71% on VDD at the SRAMs, which would
leave the chip 0.29%. The grid of the chip should therefore keep its drop to the
feed points well inside 1.33%. Each feed point must be connected. The figures
assume all 68 at one potential, and a missing strap end raises the drop along its
strap.

7 Scan
======

Scan is full, with nine chains. Chains 0 to 7 hold the ``clk`` flops and chain 8 the
``reg_clk`` flops, so no chain crosses a clock domain. Chain i shifts from
``scan_in[i]`` to ``scan_out[i]``. Every flop except the ten synchronizer stages is a
scan flop. The chains are stitched by location after placement, so the routed netlist
alone gives their order. In run signoff-7 chains 0 to 7 held 1,820 or 1,821 flops
each and chain 8 held 79, 14,641 scan flops in all. Release 1.2 adds its 234 spare
flops to chains 0 to 7 (specification, section 9.7.4), which then hold 1,849 or
1,850 flops each, 14,875 scan flops in all with chain 8 unchanged. Release 1.3's
change adds the two flops of SLOTS (14,877 in run signoff-14), and from release 1.4
the test enable of every clock gate, the register gates included, is on
``scan_en``.

The modes are selected by static pins, as shown below.

========  =============  ===========  ============================================
Mode      ``test_mode``  ``scan_en``  Clocks
========  =============  ===========  ============================================
func      0              0            ``clk`` 12.8 ns, ``reg_clk`` 20 ns
shift     1              1            both 50 ns (20 MHz)
========  =============  ===========  ============================================

In the shift mode the constraints hold both pins at 1 by case analysis, time both
clocks at 50 ns, and give every port 40% of the period (20 ns) as its external delay,
the scan ports against the clock of their chain. The clock gates take their test
enable from ``scan_en``, so every gated clock runs during the shift, and ``scan_en``
has a buffer tree of its own. In the functional mode both pins are held at 0 and
``scan_out`` carries no meaning.

The shift models (section 1) time the shift as the constraints do, with
``scan_en`` left free, so that they carry its setup and hold arcs at the flops and
clock gates against both clocks. The capture cycle, with ``test_mode`` high and
``scan_en`` low, is not a mode of the constraints and is not timed, and the sign-off
does not time the switch of ``scan_en`` either. The scan shift through every chain
was simulated on the routed netlist of run signoff-7. No test patterns are delivered
with the block.

8 Keep-outs and halos
=====================

The block uses every routing layer of the kit, and its LEF abstract obstructs the
whole outline on each of them, except an opening round each pin shape on the pin's
own layer. An opening runs from the shape to the nearest die edge and stands off the
shape by the layer's spacing to a wide shape, as given below, and no metal of another
net lies in it. The chip cannot route over the block and must reach each pin from
outside the die edge, on the layer of the pin.

=====  ===============  ========  ==========================
Layer  Pins             Openings  Stand-off round the shape
=====  ===============  ========  ==========================
met2   north, south     101       0.28 um
met3   west, east       110       0.40 um
met5   supply, 68 ends  136       1.60 um
=====  ===============  ========  ==========================

Each supply pin end has two overlapping shapes, and each shape its opening. The met5
straps of the block run to the west and east die edges, where the met5 straps of the
chip must meet them, each on the net of its pin.

Between the die edge and the core the block keeps a margin of about 20 um that holds
no cell, only the pins and the strap ends. The block sets no halo for the cells of
the chip beyond that margin.

Inside the block each SRAM keeps a halo of 2 um free of cells, each channel between
the macros has a soft placement blockage outside the register strips at its macro
edges, and the clock trunk corridors are kept free of supply straps. None of these
reaches the die edge.

9 Long-life grade
=================

The block is built to a long-life grade for outdoor units qualified for 15 years. The
grade only tightens the installed kit and never loosens it, and it is applied at build
time, not to the kit itself. ``flow/grade.tcl`` writes run-time copies of the kit's
Liberty files for the three corners and the SRAM's typical view into ``build/grade``,
with every ``max_transition`` capped at 0.8 ns. The SRAM copy that the sign-off reads
keeps the kit's 0.04 ns on the address and mask pins. The layout flow reads a second
copy with these pins at 0.10 ns (section 10), and a copy of the SRAM abstract gives
each input pin the gate area that the kit's leaves out, for the antenna rule. The
constraints of every mode then apply the rules below.

============================================  ==================================================
Rule                                          Value
============================================  ==================================================
Derate on cell delays, late                   1.113 (5% OCV and 6% end of life), every corner
Derate on net delays, late                    1.05
Derate on cell and net delays, early          0.95
Derate on the SRAMs, slow corner              2.25 late, 0.90 early
Derate on the SRAMs, typical corner           1.166 late, 0.90 early
Derate on the SRAMs, fast corner              1.166 late, 0.60 early
Maximum transition, data                      0.8 ns
Maximum transition, clock                     0.4 ns
============================================  ==================================================

The hand-off Liberty views are written with these rules in, so the derates of the
chip must be kept off the instances of the block. A chip that closes at the same
grade must apply it to its own copy of the kit and to its own paths, because nothing
of the grade is in the installed kit.

10 Estimates from the SRAM view
===============================

The SRAM has only a typical Liberty view. Every figure that rests on it is an estimate,
and the figures below are the ones that do.

==================================================  ====================================================
Figure                                              Why it is an estimate
==================================================  ====================================================
Setup and hold slack of the paths into and out      At the slow and fast corners the macro's delays
of the SRAMs                                        are the typical ones scaled by the standard cells'
                                                    ss/tt and ff/tt ratios (derates 2.25 and 0.60)
SRAM timing at the address pins                     The pins run above 0.04 ns, where the macro's
                                                    tables end
Clock skew with the SRAM clock pins                 The pins' capacitance comes from the typical view
SRAM power and its share of the static drop         The specification's 5 mW per SRAM, not the view's
                                                    own tables
==================================================  ====================================================

No port arc of the hand-off views passes through an SRAM, because each port path
starts or ends at a flop and each SRAM pin is driven from, or captured in, a
register beside the macro.

The kit limits the transition on the SRAM address and mask pins to 0.04 ns, the end of
the macro's characterization table, which no sky130 HD cell meets at the slow corner.
The design ties the mask pins high, drives each address pin from its own
``sky130_fd_sc_hd__bufinv_16`` beside the pin, and holds the address pins to 0.10 ns
at the slow corner. The sign-off configuration lists these 220 pins as pins whose limit
no cell meets, and the project's pin check holds the routed pins to 0.10 ns. The
transitions of the routed layout are given below. The pin check gives the slow
corner, and the sign-off's electrical check gives the worst pin of the typical and
fast corners.

==========================================  =============================  ==========
Figure                                      Value                          Run
==========================================  =============================  ==========
Address pins, slow corner                   0.064 to 0.069 ns              signoff-7
Address pins above 0.10 ns, slow corner     0 of 180                       signoff-7
Mask pins (tied high), slow corner          0.001 ns                       signoff-7
Address pins, typical corner, worst         0.044 ns                       signoff-7
Address pins above 0.04 ns, fast corner     0 of 180 (worst 0.033 ns)      signoff-7
==========================================  =============================  ==========

At the slow corner every address pin is outside the macro's characterized range,
and at the typical corner the worst pins are, so the macro's timing at those pins is
extrapolated. The specification (section 10.2) gives the derivation. The least
transition at the typical corner was not measured on release 1.1. On an earlier
layout (run route-11) every address pin was above 0.04 ns at that corner, at 0.041
to 0.044 ns.

11 Releases
===========

Each release of the block is a layout that ``make`` builds from one commit, from a
clean checkout with the installed tools. ``make handoff`` writes its views and
``make signoff`` also runs its checks. A release's layers are identified by the
sha256 checksum of the GDS that ``make handoff`` writes (``jd_engine.gds``), and
its views by their own checksums. The GDS is written without time stamps, so its
checksum depends on the layout alone. The releases are given in the table below.

=======  ==========  ===============================================  ===========  =================================
Release  ID          Layout                                           Rebuilt      Sign-off and release runs
                                                                      from
=======  ==========  ===============================================  ===========  =================================
1.0      0x4A440100  the layout tool's clock tree (specification,     ``d050950``  signoff-4, release run on
                     section 9.5.6)                                                ``fec6065``
1.0.1    0x4A440100  the layout of release 1.0, with its hand-off     ``6703b91``  signoff-6, release-101
                     views mended
1.1      0x4A440100  the drawn clock distribution (specification,     ``bd70215``  signoff-7, signoff-8, release-11
                     section 9.5)
1.2      0x4A440100  the layout of release 1.1 built again with 78    ``af70e42``  signoff-10, signoff-11,
                     spare clusters (specification, section 9.7)                   release-12
1.3      0x4A440101  release 1.2 with STATUS[5:4] SLOTS made in       ``d19cfe9``  signoff-12, release-13
                     metal on 11 of its spare cells (specification,
                     section 9.8)
1.4      0x4A440101  a new base with release 1.3's function, its      ``a56b6a9``  signoff-16, release-16
                     SRAM ports and enable groups behind clock gates
                     (specification, sections 6.1, 7.3, 9.5.8, 9.9)
1.5      0x4A440101  release 1.4's design with three faults at its    ``fd6a039``  signoff-17, release-17
                     ports mended in the RTL and a new layout
                     (design review, section 7)
=======  ==========  ===============================================  ===========  =================================

The GDS checksums of the releases are given in the table below. Each was taken
from a build of the commit named above, from a clean worktree (``make
build/jd_engine/6_final.gds``): runs rebuild-10, rebuild-101 and rebuild-11 with 4
threads, signoff-10 with 8, and signoff-12, whose clone built release 1.2
again with release 1.2's checksum and release 1.3 on it, with 8. The run
eco-5 on another folder gave release 1.3's checksum too. Release 1.4's is that
of run signoff-16's clean clone, with 8 threads; the main build of commit
562f778 (run route-66) wrote the same DEF. Release 1.5's is that of run
signoff-17's clean clone, with 8 threads, and the main build of the same RTL (run
route-68) wrote the same DEF and GDS. Releases 1.0 and 1.0.1 have the same layers.

=======  ================================================================
Release  SHA-256 of ``jd_engine.gds``
=======  ================================================================
1.0      ``610852101116671941cbf731047f5326ce240ca10b08fbcd1a5e7d709ddc923f``
1.0.1    ``610852101116671941cbf731047f5326ce240ca10b08fbcd1a5e7d709ddc923f``
1.1      ``e40dbb99fa70d676380a0f04522169f176b6649d53b639de2e992083f2089d40``
1.2      ``63b07d8168f261953b70a4d06f6989c2f0c81d2259bb42f71e1cdbe4518ed12b``
1.3      ``268fc90510cdb0b02edcf1fe52a4bf79dd41da618fd79319d741ddf5f4df0508``
1.4      ``19dc2aaabfcb503969fdda5b538b0b48249ae96a4ebfedd487c0120550d97037``
1.5      ``c6f6da2d50e7996e2b86ceab160ff5b5ab3d3bfae23ba22edc23f44d87d72732``
=======  ================================================================

Commit ``6703b91`` has the flow of commit ``1473cfb``, on which signoff-6 built
the layout of release 1.0 again, DEF for DEF. Commit ``bd70215`` has the flow of
commit ``a308930``, on which signoff-8 found every stage of signoff-7's layout
(commit ``fb9d351``) up to date and wrote the hand-off models of release 1.1.

ID (address 0x00, interface, section 8.1) names the function that software sees.
Bits 31 to 16 name the block (0x4A44), bits 15 to 8 the register map and bits 7 to
0 the metal revision, so ID changes only with a change that software can see.
Releases 1.0 to 1.2 run the RTL of release 1.0 and carry 0x4A440100. Release 1.3
runs that RTL with the patch of STATUS[5:4] (interface, section 8.5) and carries
0x4A440101. From release 1.4 on, the RTL holds that change as its own, so a
release 1.2 or 1.3 is rebuilt only from its commit in the table above: release
1.3 with ``make eco`` at commit ``d19cfe9``, which builds release 1.2 first and
the change on it.

Release 1.2 adds 78 clusters of spare cells to the base layers, 1,560 cells in all
(specification, section 9.7), and changes no function. Releases 1.1 and 1.2 therefore
have the same function and the same ID, and the release that a part carries is told
by this table and the checksums of its views, not by a register. The views of release 1.2 differ from
those of release 1.1 in the spare cells and their nets, in the placement and
routing around them and in the scan chains (section 7). Its pins, outline, supply
pins and keep-outs are those of release 1.1. A later change of function made in
metal alone on the base of release 1.2 raises the low byte of ID.

Release 1.3 is release 1.2 with STATUS[5:4] SLOTS (interface, section 8.5),
made in metal on 11 of its spare cells (specification, section 9.8). Its
pins, outline, supply pins, keep-outs, scan chains, clock tree and base cells
are those of release 1.2, and software tells it by ID 0x4A440101. The mask
layers that differ from release 1.2, by the layer comparison of commit
d19cfe9 (``make check-gds-layers``) on the two GDS files of run signoff-12, are given in the table below; every other layer
is identical, and li1 is identical once merged.

========  ========  ====================  ====================
Layer     GDS       Shapes only in 1.2    Shapes only in 1.3
========  ========  ====================  ====================
mcon      67/44     11                    21
met1      68/20     153                   289
via       68/44     49                    104
met2      69/20     128                   331
via2      69/44     17                    62
met3      70/20     28                    110
========  ========  ====================  ====================

The base layers of a change in metal are those through li1, and they are
identical. mcon is the first via of the routing and one of the changed metal
masks: a pin of a sky130 HD cell is drawn on li1 and the spare gates' outputs
were left without a contact in release 1.2, so the nine outputs that the
change connects take new contacts. Run signoff-12 counted the change in mcon
as a miss against an earlier aim that held every layer below met1, which
misstated the term. Release 1.3's hand-off models differ
from release 1.2's by at most 2.7 ps in any value (ss; 1.6 ps at tt and 1.0 ps
at ff), the mean clock arrivals at ss, tt and ff are those of release 1.2
within 0.1 ps (2.756, 1.561 and 1.079 ns for ``clk``), and every model passes
its comparison against the block timed flat (run signoff-12).

Release 1.4 is a new base with release 1.3's function and ID 0x4A440101, and its
gates recover power at the workload (specification, sections 6.1, 7.3 and 9.9): it
draws 123.7 mW against release 1.3's 170.2 mW (run signoff-16; the SRAM part rests
on the macro's typical-only model and is an estimate). Its pins, outline, supply
pins and keep-outs are those of release 1.2; its placement, clock tree, routing,
scan chains and views are its own, and its hand-off views are written and read
back by ``make handoff`` (52 of 52 in signoff-16). Every model passes its
comparison against the block timed flat with at least 3.0 ps to spare, at
``rst_n`` against ``reg_clk`` in the shift mode (section 3). A chip that takes
release 1.4 in place of release 1.3 must check the balance of its tree and its
port timing against the views of release 1.4, and must not reuse those of release
1.3: the mean arrivals move by up to 83 ps (section 3).

Release 1.5 keeps release 1.4's function, register map and ID, with three faults
at its ports mended in the RTL (design review, section 7): the sample intake serves
a source of any rhythm, the register port cannot be left without an acknowledge by
``rst_n``, and a slot whose lane sums reach the 32-bit rail takes the counts of the
specification, section 4.2, rather than up to about 26,000 cycles more. Its pins,
outline, supply pins and keep-outs are those of release 1.2; its placement, clock
tree, routing, scan chains (14,956 scan flops, 234 of them spare) and views are its
own, written and read back by ``make handoff`` (52 of 52 in signoff-17). A chip
that takes release 1.5 in place of release 1.4 must use the views of release 1.5:
the mean arrivals move by at most 8 ps (section 3).
