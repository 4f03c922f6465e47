..
   ===========================================================================
   edge_channels.rst: edge channels and port registers at their pins
   ===========================================================================

Edge channels and port registers (place-9 to place-13)
======================================================

Up to run ``place-8`` both macro rows stood flush with the core edge. Each
macro's outer edge carries port 1's select and five of its address pins
(``addr1[2]`` to ``addr1[6]``), whose nearest rows lay in the channels
beside the macro, so their inverters stood 80 to 119 um away and 34 pins
stayed above the 0.10 ns of the run-time view. Each macro row now stands 23
rows (62.56 um) off the core edge. The channel between holds full-width
rows with taps, and the step that moves every address inverter beside its
pin now finds a place there. The outline still follows the netlist at 46%
and 1.4:1, so the band lost 125 um of height. It holds 13 met5 pairs of
7.0 um instead of 16 of 6.0 um, and a pair runs along each edge channel
(section 9.6 of the specification derives the sizes).

In ``place-8`` no port register stood within 50 um of its pin, because the
placer drew each one to the logic behind it (median 420 um, the symbol
outputs about 1.0 mm). The flow now finds each port's own register
by query, as the register whose data input the port drives, or whose
output drives the port, through repeaters only. Before global placement it
seats that register on the free sites nearest the pin and holds it there,
then releases it to legalization. Left to itself the pin placer packed the
79 north pins at one end of their 227 um channel, too close together for
all their registers to stand within 50 um, so a least pin pitch of six met2
tracks now spreads them over the channel. Clocks, resets and the test ports are exempt.
``slot_strobe`` and ``sym_ready`` have no register of their own, since the
specification judges a strobe in its own cycle and ends the slot with the
last symbol's transfer. The report gives the registers behind their logic.

In ``place-10`` the ``slot_busy`` flop was held at its north pin as well.
It is fed through logic from ``smp_valid`` on the west edge, and the
sequencer's strobe logic followed it north:

.. code-block:: text

   Startpoint: smp_valid (input port clocked by clk)
   Endpoint: u_sequencer.antenna_q[1]$_DFFE_PP0P_
        1    0.089    0.393    0.588    9.850 ^ load_slew19779/X (sky130_fd_sc_hd__buf_4)
                                       -0.379   slack (VIOLATED)

Run ``place-10b`` placed the same netlist with ``slot_busy`` left to the
placer. The paths from ``smp_valid`` then met with 0.214 ns, and the worst
path was the pivot unit's (-0.085 ns), so ``slot_busy`` stays with the
placer. In ``place-13`` its pin path has 4.5 ns of slack.

1 Figures
---------

The table compares run ``place-8`` with ``place-9``, which took the same
netlist through the new floorplan, and with ``place-13``, on which the CI
steps were run (``reports/3_place_ports.txt``,
``3_place_sram_slews.txt``, ``3_place_timing.txt`` and ``3_place_ir.txt``).
Slacks are those of the functional mode at placement with ideal clocks.

==============================================  ==========  ==========  ==========
Figure                                          place-8     place-9     place-13
==============================================  ==========  ==========  ==========
Cells of the netlist                            69,125      69,125      66,644
Channel from each macro row to the core edge    0           62.56 um    62.56 um
Band height                                     1,032.84    907.72      905.00 um
SRAM address pins above 0.10 ns (of 180)        34          0           0
Worst SRAM address pin                          0.109 ns    0.070 ns    0.069 ns
Outer-edge inverters from their pins            80-119 um   5-12 um     5-11 um
Port registers within 50 um (of 184)            0           184         184
Farthest port register                          1,150 um    44.4 um     39.3 um
``slot_busy`` flop from its pin                 1,120 um    1,190 um    1,145 um
Worst slack through a port pin                  0.410 ns    0.488 ns    0.453 ns
Worst slack through a port register             1.010 ns    1.476 ns    1.262 ns
Worst setup slack ``clk`` / ``reg_clk``         -0.129 /    -0.053 /    +0.245 /
                                                6.171 ns    6.242 ns    6.681 ns
Worst hold slack                                0.535 ns    0.175 ns    0.175 ns
met5 pairs in the band                          16 x 6.0    13 x 7.0    13 x 7.0
Worst drop, macros, VDD / VSS                   1.74 /      1.69 /      1.69 /
                                                1.71%       1.57%       1.58%
==============================================  ==========  ==========  ==========

Runs ``place-11`` to ``place-13`` ran the same flow on three successive
states of the RTL, which differ in the pivot unit and the lanes. Their
worst setup slacks of ``clk`` were -0.126, -0.204 and +0.245 ns, and every
port register stood within 42 um of its pin. In ``place-9``, ``place-11``
and ``place-13`` the worst paths lie inside the pivot unit or a lane, up to
50 logic levels deep. The paths of ``place-12`` were not kept. In
``place-13`` the worst hold slack belongs to the channel-estimate inputs,
which now reach their registers at the west pins through almost no wire
(0.175 ns with ideal clocks).

2 Checks
--------

On ``place-13`` the CI steps below were run with ``make``, and all passed.

==============================  ==============================================
Command                         Result
==============================  ==============================================
``make check-floorplan``        18 rules passed
``make check-floorplan-fails``  the spoiled copy fails 7 rules, the 5 named
``make equiv``                  equivalent, exit 0
``make early``                  5 checks passed, the rest not part of it
==============================  ==============================================

The spoiled copy now also has ``u_mf_q`` flush with the core edge and the
``che_we`` register 200 um from its pin, and fails ``edge_channels`` and
``port_registers`` besides ``macro_place``, ``pin_sides`` and
``scan_chains``. The row and tap part of ``edge_channels`` was seen to fail
once on a copy of ``place-13`` with one channel row removed and the taps of
another deleted, which CI does not repeat:

.. code-block:: text

   FAIL edge_channels          south channel with 21 full rows, 22 wanted, row ROW_880 without taps every 28 um (2375.0 um apart)

Not checked: routing and its DRC count, the clock tree, which must now also
reach the port-1 address registers in the edge channels, hold at the pin
registers once the clock has its insertion delay, and the fast corner. The
testbench was not run on these netlists.
