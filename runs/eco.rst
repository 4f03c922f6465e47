..
   ===========================================================================
   eco.rst: release 1.3, the change in metal on release 1.2
   ===========================================================================

Release 1.3: the change in metal (eco-1 to eco-5)
=================================================

Release 1.3 adds STATUS[5:4] SLOTS and raises ID to 0x4A440101 in metal alone,
on release 1.2's routed database (specification, section 9.8). Each run below
built the change's stage (``make eco``, 10 to 30 s on 8 threads) on the release
1.2 layout of signoff-10 and ran parts of its sign-off configuration,
``signoff/jd_engine_eco.toml``, with ``--only`` and an output folder of its own.
Release 1.2's sources were not edited; the change's RTL, model and bench
patches stand in ``eco/patches``.

1 Runs
------

The runs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 9 10 33 48

   * - Run
     - Commit
     - Layout
     - Sign-off groups and result
   * - eco-1
     - ``2294e8c``
     - first mapping: the select ``net5955`` tapped directly, 21 nets
       routed again
     - ``--only logic``: size, structure, crossings, equiv (14,653 registers'
       next states proved against the resynthesized patched RTL), rtl (1,272
       of 44,637 compare points on random runs) and frozen (9 of 9) pass;
       cells added, removed, moved and resized 0, 21 nets rerouted. 10 min.
   * - eco-2
     - ``2294e8c``
     - as eco-1
     - ``--only timing,layout,decks``: electrical fails, 7 pins of
       ``net5955`` at 1.178 ns at ss against 0.8 ns. Power and drop could not
       run, because the activity run of release 1.2's bench (the patches of
       the model and bench were not yet written) failed on the final
       netlist: STATUS read 0x1A after the slot, its bits 5:4 counting it.
       Every other group passes: setup +0.985 ns, hold +0.081 ns (ff), skew
       0.537 ns, DRC (3 of 3) and LVS (10 of 10). 41 min.
   * - eco-3
     - ``cbe649e``
     - the select's branch taken by a spare buffer of ``registers_1``
       beside the clusters, 22 nets
     - ``--only electrical``: fails, 6 pins at 0.920 ns
   * - eco-4
     - not kept
     - the branch taken from ``_006452_`` (the NOR2 ahead of ``net5955``),
       its net held to met3
     - ``--only electrical``: fails, 3 pins at 1.127 ns
   * - eco-5
     - ``61d5aef``
     - the select built beside the clusters as A22O(page zero, low nibble
       5), page zero's ``inv_6`` net kept with its met4 wire and given a
       branch, 23 nets
     - ``--only electrical,routing,antenna,frozen,equiv``: every group
       passes (electrical 19 of 19, frozen 9 of 9). 11 min.

2 The STATUS select's transition
--------------------------------

The change needs the STATUS read select (address 0x05) at two spare gates, an
A22O in ``registers_0`` and a NAND2 in ``registers_1``. Synthesis keeps it on
two nets, ``_006452_`` from a ``nor2_1`` and ``net5955`` from the ``buf_1``
behind it, both at x = 877 to 882 um, 100 to 150 um east of the clusters. With
the two branches added, ``net5955`` carried 0.036 pF on sign-off's parasitics
at ss, and its ``buf_1`` drove it at 1.178 ns. The lines below are from the
electrical check of eco-2.

::

   fail slew/func/ss_100C_1v60: 7 pins over; worst spare_registers_0_ao0/A1 1.178 ns (at most 0.8)
   spare_registers_0_ao0/A1                0.800000    1.177607   -0.377607 (VIOLATED)
   rebuffer5955/X                          0.800000    1.177538   -0.377538 (VIOLATED)

A repeater does not help while the first 120 um of wire hang on a gate of
drive 1 (eco-3, 0.920 ns), and the NOR2 drives that wire no better, on met3
alone (eco-4, 1.127 ns). The select is therefore built again beside the
clusters from its two halves, which ``eco/find_selects.py`` finds by their
function: page zero on ``_006447_``, an ``inv_6`` net that passes 38.5 um from
the free A22O of ``registers_1``, and low nibble 5 on ``_006401_``, an
``inv_1`` net 62 um away. The A22O then drives the select over 50 um to the
two gates. ``_006447_`` runs on met4, so it keeps its wire and takes a branch
from its pin nearest the A22O (``_061840_/A``). The router routes that branch
alone while the net's other pins are parked on a special net that holds the
old wire as fixed shapes, and the stage writes the old wire and the branch
as one wire and checks that its 22 shapes on met4, via4 and met5 are
unchanged. Sign-off then finds no pin over its limit (eco-5), and the
frozen check finds met4, via4 and met5 unchanged.

Two things were learned on the way. The router reroutes a touched net from
scratch, met4 included, when the net keeps its wire and a new pin is added,
so the branch had to be routed on its own. A wire that is set aside while
the router runs did not keep its shapes, so the stage records the old wire
as a list of codes and writes it again.

The layout tool's own extraction read ``net5955`` at 0.014 pF and 0.271 ns
where sign-off read 0.036 pF and 0.920 ns (eco-3), so the timing report of
the stage (``reports/eco_timing.txt``) is a quick look only.

3 Release 1.3 against release 1.2
---------------------------------

Run signoff-12 (``runs/signoff.rst``, section 15) built both releases from one
clone and signed both off. The table gives the change's figures beside release
1.2's, all from that run.

==============================================  ======================  ======================
Figure                                          Release 1.3             Release 1.2
==============================================  ======================  ======================
Cells added, removed, moved, resized            0, 0, 0, 0              --
Spare cells used (of 1,560)                     11                      0
Nets rerouted (bound 23)                        23                      --
Setup slack at ss, both modes                   +0.985 ns               +0.985 ns
Hold slack at ff                                +0.081 ns               +0.081 ns
Clock skew at ss, own report                    0.521 ns                0.521 ns
Worst data transition at ss                     no pin over 0.8 ns      no pin over 0.8 ns
Clock-pin slew at tt                            137 ps                  137 ps
Static IR drop, worst rail                      0.67% (12.1 mV)         0.67% (12.1 mV)
Wire length                                     5,065,508 um            5,064,343 um
Layers that differ from release 1.2             mcon, met1, via, met2,  --
                                                via2, met3
==============================================  ======================  ======================

The picture ``jd_engine_eco_area.png`` shows the register block's area (x 640
to 880 um, y 1020 to 1290 um) with the 23 rerouted nets drawn over the cells,
met1 in cyan, met2 in yellow and met3 in magenta, and the 11 used spares
outlined in green (``make runs/jd_engine_eco_area.png``). Page zero's net is
drawn whole, its old wire with the branch.

What stays open: mcon differs from release 1.2 (21 contacts only in release
1.3, 11 only in release 1.2), against the aim that every layer below met1
stays; the GDS comparison fails on it and the miss stands in
``signoff/pending``. The next base is to carry a contact and a met1 stub on
every spare output. Not examined: whether the router could enter the moved
inputs at their old contacts.
