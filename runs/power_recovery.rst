..
   ===========================================================================
   power_recovery.rst: runs of the power recovery of release 1.4
   ===========================================================================

Power recovery of release 1.4 (power-2 to power-3)
==================================================

Release 1.4 takes release 1.3's function into the RTL and recovers power on a
new base with that function unchanged. Run power-1 (``power_measure.rst``)
measured release 1.3 on release 1.2's layout at 170.164 mW. The runs below
built the new base after each measure, ran the sign-off command's power,
slack and clock groups on it, and read the power report with ``make
power-parts``. The SRAM part of every figure rests on the macro's typical-only
model, which charges a deselected edge as much as a selected one, so the SRAM
gain is the model's and is an estimate: in silicon a deselected edge costs
less than a selected one, and the gain of the port gates will be smaller.

1 Runs
------

The runs are listed below. Each layout was built with ``make gds`` from the
sources named, and the figures are the sign-off command's
(``--only power,slack,clocks``) at the specification's corners.

========  ============================================  ==========  ==========  ==========  ========
Run       Sources                                       Power (mW)  Setup (ns)  Hold (ns)   Cells
========  ============================================  ==========  ==========  ==========  ========
power-1   release 1.3 on release 1.2's layout           170.164     +0.985      +0.081      66,918
power-2   SRAM port gates (working tree after           134.017     +0.722      +0.063      66,855
          ``3117be1``, tree of section 3)
power-3   and the register gates (working tree after    123.245     +0.642      +0.065      68,138
          ``a1b18a7`` with the tree of ``7bccb8f``)
========  ============================================  ==========  ==========  ==========  ========

The cell counts are synthesis', before scan, spares and the tree. Power-3 was
built in a copy of the repository with six threads; the same sources in the
repository's own folder with eight threads gave the same final DEF byte for
byte.

2 Power by part
---------------

The table gives sign-off's power at the workload by the parts of power-1,
each as ``flow/power_parts.py`` counts them. Enable flops are the ``sedfxtp``
cells of each netlist, so the flops that the register gates turned into plain
scan flops move from the third row to the fourth in power-3.

=====================================================  ========  ========  ========
Part (mW)                                              power-1   power-2   power-3
=====================================================  ========  ========  ========
SRAM, the specification's 5 mW per SRAM                50.000    50.000    50.000
SRAM, the macro model (estimate, typical-only model)   43.414    5.839     5.832
Enable flops (``sedfxtp``)                             14.424    14.432    5.911
Other flops                                            17.361    17.227    17.579
Clock tree cells                                       17.992    18.479    16.908
Clock gates (``sdlclkp``, gate copies included)        8.743     8.969     8.463
Other logic                                            18.232    19.070    18.553
Total, ``power_mw``                                    170.164   134.017   123.245
=====================================================  ========  ========  ========

The cell counts behind the rows are these.

=====================================================  ========  ========  ========
Cells                                                  power-1   power-2   power-3
=====================================================  ========  ========  ========
Enable flops (``sedfxtp``)                             8,556     8,555     6,119
Other flops                                            6,329     6,332     8,768
Clock tree cells                                       455       472       423
Clock gates, copies included                           1,314     1,363     1,583
=====================================================  ========  ========  ========

3 Measure 1: SRAM port gates (power-2)
--------------------------------------

Each port of ``jd_sram_512x32`` is clocked through a ``jd_clock_gate`` whose
enable is the inverse of the port's chip-select register, so the macro sees
only the edges at which it is selected. The mean request duty of the twenty
ports stays 12.91%, and the model's clock power falls from 43.151 to 5.573 mW.
The measure alone takes 36.15 mW off the total (the plan's estimate was 37.6
mW less about 0.1 mW for the gates). The clock tree and the gate copies
together rise by 0.71 mW, because the twenty gates and their leaves are added
and the tree was cut again (section 5).

The tree stage at first used each port's gate as the pin's leaf cell, in place
of the leaf buffer. On power-2's routed trunks the layout tool's own
extraction then put the clock pins at 2.358 to 3.125 ns. The earliest pins were
SRAM pins behind their gates: ``u_fact1`` port 1 at 2.354 ns behind an
``sdlclkp_2``, ``u_mf_i`` port 1 at 2.540 ns and ``u_che1`` port 0 at 2.573 ns,
where the registers' leaves arrive near 3.0 ns. Release 1.2 had brought its
SRAM pins to the registers' arrival with its slowest delay buffer
(``clkdlybuf4s25_2`` at all twenty pins), and a gate has no slower size than
``sdlclkp_1``. The sign-off command measured 0.587 ns of skew on power-2 and
passed it, but the project's clock report, which counts the SRAM pins, was not
run on it, and the flow's own figure was 0.767 ns. The tree stage therefore
keeps a leaf buffer above each SRAM port's gate, sized by the balance for the
arrival at the SRAM pin (specification, section 9.5), and the net from that
buffer to the gate is a leaf net, not a trunk.

4 Measure 2: register gates (power-3)
-------------------------------------

Synthesis was asked to infer a gate for every enable group of at least 16
flops (``-min_bits 16``, the load of one gated leaf of 0.040 pF, of which 16
clock pins take 0.032 pF and the leaf's wire the rest), with none behind a gate
of the RTL. In power-1's histogram the groups under 16 flops behind one enable
source hold 398 flops and 0.52 mW, too little to pay for leaves of their own.
Synthesis inferred 32 gates, for the read-data registers of the SRAM wrappers
in 16-flop halves, and kept the multiplexer of every other group: its report
reads ``32 clock gates for 512 bits ... 1280 with a late or untimed enable``
for the lanes' accumulators and ``102`` for the wrappers' request registers.
It judges the enables on its own timing, which leaves the buffering of nets of
high fan-out to the layout. The RTL therefore carries those gates itself:
each wrapper port's address, write-enable and write-data registers load through
a gate enabled by the port's request, and each lane's four accumulator pairs
and its read register stand behind gates on the ungated clock whose enables
carry the lane's own enable, so that no register passes two gates. The lanes'
gates cover the largest groups of power-1 (80-flop accumulator groups at
0.33 mW each, enable duty 18 to 23% against the lane gate's 89%).

The measure takes a further 10.77 mW off, for 123.245 mW. The enable flops
fall from 8,555 to 6,119, their mean enable duty from 6.0% to 2.65%, and the
clock tree's cells from 472 to 423 as fewer ungated leaves remain. The gates
and copies rise to 1,583, of which 84 are the inferred gates and their copies
(0.264 mW).

The unit gates (measure 3) were read, not changed. The lanes' enable follows
their commands and eight cycles of drain, where six would let every stage
settle and ``rd_ready`` fall; at 76 bursts in the workload the two cycles are
0.13% of the cycles, about 0.01 mW. The pivot's, selector's, generator's and
window's enables are set only while their state machines are away from idle
or a write is accepted. No tightening was found worth a change of the RTL.

5 Tree of the new base
----------------------

The netlist of release 1.4 has more leaves than release 1.2's (1,744 against
1,545 in power-3), and the greedy cut of taps into areas gave 25 to 27
second-level nets against the 24 that six first-level cells at four each take.
A side with more than twelve now lets a first-level cell take a fifth where
the estimated first-level net stays within the inverter's 0.30 pF. In
power-3, three first-level cells took five, estimated at 0.278 to 0.299 pF.

The study of release 1.2's tree planned two changes, both built here. Spare
clusters join a leaf whole and never form a leaf alone, and a leaf under
0.025 pF takes them only if it stays under it. In power-3, 18 of 78 clusters
joined a leaf with room and 60 went whole to the nearest leaf of their unit,
which was cut again where it was over its budget, adding 50 leaves. The
third-level cells and the taps are sized again on the routed trunks at the
budgets without the tree stage's margin: 6 of 71 third-level cells and 21 of
132 taps changed their size in power-3, and the flow's own figure of the skew
came to 0.485 ns. The project's clock report on sign-off's parasitics gave
2.442 to 2.972 ns and 0.530 ns of skew at ss, the SRAM pins at 2.795 to 2.972
ns and the spare flops at 2.466 to 2.892 ns.

6 Failures on the way
---------------------

The own scripts of ``make signoff`` were run on power-3's layout before the
sign-off run, and three failed.

* The scan shift failed on six of nine chains, every checked bit unknown from
  the first. Synthesis ties the test enable of the gates that it infers low
  (``clockgate$_1`` had ``SCE`` on a tie cell's ``LO``), so in shift mode those
  gates held their registers' clocks. The scan stage now joins the test enable
  of every clock gate to ``scan_en``. The chains through the read-data
  registers were the six that failed.
* The trunk report failed 21 of 261 nets. Twenty were the nets from the SRAM
  ports' leaf buffers to their gates, which the report took for trunks
  without a rule. Because the trunk repair reads the same report, it took
  them for tapered trunks in every round, ran its ten rounds and left
  ``clk_tap_net_110`` with 368.9 um of wire below met4 in the channels of the
  north macro row beside ``u_fact0`` and ``u_fact1``. The report now takes a net that drives only an SRAM
  port's gate as a leaf net.
* The cycle tables' key had changed with the RTL, the model and the bench.
  ``make cycle-tables`` wrote them again with every count equal to release
  1.3's.

7 Not examined
--------------

* Power-2's and power-3's layouts were not run through the whole sign-off, and
  the hand-off views of power-3 were read back but not compared against flat
  timing. The whole sign-off runs of the new base are signoff-13 and
  signoff-14 (``signoff.rst``, sections 17 and 18), and neither passed all.
* The silicon cost of a deselected SRAM edge is not known here, so the
  share of the 37.6 mW that silicon would recover was not estimated.
* Whether synthesis would infer the lanes' and wrappers' gates with a
  different estimate of the layout was not tried.
