..
   ===========================================================================
   power_measure.rst: power by part and enable duties before release 1.4
   ===========================================================================

Power by part and enable duties (power-1)
=========================================

Release 1.4 is to recover power on a new base with release 1.3's function
unchanged: the SRAM ports are to be clocked only when selected, registers that
load under one enable are to stand behind a gate that carries it, and the unit
gates' enables are to be tightened. Run power-1 measured, before any change of
the RTL or synthesis, how sign-off's power divides among those parts and how
often each SRAM port, enable group and unit gate is active on the workload.
It read the power report of run signoff-12 (commit ``d19cfe9``) for release
1.3 (``jd_engine_eco``, release 1.3's function on release 1.2's layout) with
``flow/power_parts.py``, which reads the reports and judges nothing. Every
figure below is power-1's unless it is marked as planned.

1 Inputs
--------

Each input below was read as signoff-12 wrote it. Paths are in the build
folder of the clone that ran signoff-12, except the limits file, which is the
one of commit ``d19cfe9``.

================================================  ===========================================================
File                                              Content
================================================  ===========================================================
``signoff/jd_engine_eco/power/instances.tsv``     power of each of 693,952 instances at tt_025C_1v80, mode
                                                  func, with the workload's activity and extracted parasitics
``signoff/jd_engine_eco/report.json``             ``power_mw`` 170.164, ``macro_power_mw`` 93.414
``signoff/jd_engine_eco/power/macro0.lib``        the SRAM Liberty that the power run read (typical only)
``signoff/jd_engine_eco/activity/activity.tcl``   toggles per second and static probability of 330,681 ports
                                                  and pins, bench run workload (116,546 cycles, 1,519,008 ns)
``jd_engine_eco/6_final.v``                       final flat netlist of the layout
``signoff/jd_engine.limits.toml``                 ``[power] macro_mw`` of 5.0 mW for each SRAM
================================================  ===========================================================

The figures were made by the command below, with ``BUILD`` set to that build
folder. It ran in 18 s.

.. code-block:: text

   python3 flow/power_parts.py \
       --power $BUILD/signoff/jd_engine_eco/power/instances.tsv \
       --report $BUILD/signoff/jd_engine_eco/report.json \
       --limits signoff/jd_engine.limits.toml \
       --macro-liberty $BUILD/signoff/jd_engine_eco/power/macro0.lib \
       --activity $BUILD/signoff/jd_engine_eco/activity/activity.tcl \
       --netlist $BUILD/jd_engine_eco/6_final.v --groups groups.tsv

The activity file names ports and pins (``INSTANCE.PIN``), and its closing
loop sets each entry on the pin or port of that name. The bench counts toggles
and time high by net, so every pin of a net carries the net's figures. The
script takes a net's figures from a pin on it and stops if the pins of one
enable net disagree, which none did. A static probability is the share of
time that a net is high, and it is read as the share of cycles, since the
activity run had no cell delays.

The sign-off power script does not hold the 50 mW of the specification's
5 mW per SRAM, and ``instances.tsv`` sums to 120.164 mW. The sign-off command
adds ``macro_mw`` of the limits file to each of the ten macros, so that
``power_mw`` is 120.164 + 50.000 = 170.164 mW and ``macro_power_mw`` is
43.414 + 50.000 = 93.414 mW. Of each macro's 4.33 to 4.36 mW in the model,
4.315 mW is internal power, which the Liberty puts on ``clk0`` and ``clk1``
alone at 13.8084 pJ per edge whatever the states of chip select and write
enable. Leakage is 0.018 mW, and the rest is the switching of its outputs.

2 Power by part
---------------

The parts of sign-off's total are given below beside the figures planned for
release 1.4, which were read from release 1.2's sign-off report. Clock tree
cells are the buffers and inverters reached forward from ``clk`` and ``reg_clk``
through buffers, inverters and gate copies: 219 ``clkinv``, 193 ``clkbuf``,
41 ``clkdlybuf4s25``, one ``clkdlybuf4s18`` and one ``buf_1`` (``antload40``,
an antenna load on a tap net). No ``dlygate`` cell is on a clock net.

=====================================================  =======  ========  =======
Part                                                   Cells    mW        Planned
=====================================================  =======  ========  =======
SRAM, the specification's 5 mW per SRAM                10       50.000    50.00
SRAM, the macro model                                  10       43.414    43.41
Enable flops (``sedfxtp``)                             8,556    14.424    14.42
Other flops (scan flops and synchronizer flops)        6,329    17.361    17.36
Clock tree cells                                       455      17.992    18.87
Gate copies (``sdlclkp``)                              1,314    8.743     8.74
Other logic                                            677,288  18.232    17.34
Sum of the parts                                                170.164   170.14
Report, ``power_mw``                                            170.164   170.16
=====================================================  =======  ========  =======

The other flops are 4,967 ``sdfxtp``, 1,322 ``sdfrtp``, 30 ``sdfstp`` and 10
``dfrtp``. The script's checks of the sums are these lines.

.. code-block:: text

   check: parts 170.1645 mW, report 170.1645 mW, difference -0.0000 mW
   check: SRAM parts 93.4139 mW, report macro_power_mw 93.4139 mW, difference -0.0000 mW

The parts add to the report's total, where the planned ones came 0.02 mW
short. Clock tree cells come to 0.88 mW less than planned and other logic to
0.89 mW more. The 1,381 ``clkbuf``, 470 ``clkinv`` and 125 other clock and
delay cells that synthesis and the layout steps placed on data nets draw
0.898 mW, and they count here as other logic. The planned split of those two rows could not be reproduced to
0.01 mW from these files. Fill, tap and antenna diode cells draw less than
0.001 mW. The same script on release 1.2's part of signoff-12
(``signoff/jd_engine``) gives 170.162 mW and the same parts within 0.002 mW.

3 Power by unit
---------------

The table gives the power of each unit in mW, the unit being the text of an
instance name before its first dot. Synthesis flattened the combinational
logic into numbered cells, so a unit's row holds its flops, its SRAM and its
named cells, and the numbered cells and the cells added by the layout steps
have rows of their own. The gate copies carry the names of their unit gates.
The fixed 5 mW per SRAM is left out.

===========================================  =======  ==========  ============  ===========  ======  =====  =====  ======
Unit                                         Cells    SRAM model  Enable flops  Other flops  Tree    Gates  Other  Total
===========================================  =======  ==========  ============  ===========  ======  =====  =====  ======
clock tree cells                             455      --          --            --           17.992  --     --     17.992
synthesis cells without hierarchy (``_N_``)  48,834   --          --            --           --      --     9.594  9.594
repair buffers (``rebuffer``)                13,820   --          --            --           --      --     7.512  7.512
``u_resp``                                   144      4.362       0.320         0.195        --      --     0.036  4.913
``u_fact3``                                  142      4.344       0.276         0.187        --      --     0.017  4.824
``u_fact0``                                  142      4.349       0.272         0.185        --      --     0.016  4.822
``u_fact2``                                  146      4.344       0.275         0.187        --      --     0.016  4.822
``u_fact1``                                  145      4.342       0.270         0.185        --      --     0.017  4.814
``u_corr``                                   143      4.336       0.258         0.182        --      --     0.010  4.785
``u_mf_q``                                   109      4.335       0.129         0.179        --      --     0.008  4.651
``u_mf_i``                                   111      4.335       0.129         0.178        --      --     0.009  4.651
``u_che0``                                   109      4.334       0.125         0.169        --      --     0.002  4.629
``u_che1``                                   109      4.333       0.125         0.169        --      --     0.002  4.629
``g_lane[0]``                                997      --          1.545         2.330        --      --     --     3.876
``g_lane[1]``                                957      --          1.549         2.268        --      --     --     3.818
``g_lane[2]``                                957      --          1.546         2.236        --      --     --     3.781
``g_lane[3]``                                957      --          1.546         2.222        --      --     --     3.767
``u_pivot``                                  2,245    --          1.563         1.372        --      --     --     2.935
``u_sequencer``                              700      --          1.781         1.066        --      --     --     2.847
``u_registers``                              683      --          0.123         2.390        --      --     --     2.513
``u_sample_in``                              3,346    --          1.593         0.434        --      --     --     2.027
``u_gate_pivot``                             264      --          --            --           --      1.553  --     1.553
``g_lane_gate[0]``                           111      --          --            --           --      1.418  --     1.418
``g_lane_gate[1]``                           112      --          --            --           --      1.397  --     1.397
``g_lane_gate[2]``                           109      --          --            --           --      1.359  --     1.359
``g_lane_gate[3]``                           106      --          --            --           --      1.341  --     1.341
``u_gate_window``                            323      --          --            --           --      0.882  --     0.882
spare cells                                  1,560    --          --            0.818        --      --     --     0.818
remapped cells (``remap``)                   3,266    --          --            --           --      --     0.658  0.658
``u_gate_selector``                          187      --          --            --           --      0.492  --     0.492
``u_symbol_out``                             115      --          0.416         0.026        --      --     --     0.442
``u_selector``                               1,592    --          0.238         0.095        --      --     --     0.333
``u_gate_gen``                               102      --          --            --           --      0.300  --     0.300
``u_response_gen``                           912      --          0.167         0.102        --      --     --     0.269
``u_reg_port``                               81       --          0.180         0.018        --      --     --     0.198
``u_che_port``                               44       --          --            0.138        --      --     --     0.138
``u_lane_feed``                              4        --          --            0.016        --      --     --     0.016
``u_rst_core``                               2        --          --            0.006        --      --     --     0.006
``u_rst_reg``                                3        --          --            0.004        --      --     --     0.004
``u_rst_core_reg``                           2        --          --            0.004        --      --     --     0.004
other flow and physical cells                609,806  --          --            --           --      --     0.336  0.336
===========================================  =======  ==========  ============  ===========  ======  =====  =====  ======

4 SRAM ports
------------

The duty of a port is the share of cycles in which its chip select (``csb0``
or ``csb1`` of ``u_macro``, active low) is low. Every port's clock pin
toggles in every cycle, behind no gate. The table also gives the model's
clock power at the deselected edges, the port's 2.158 mW times one less the
duty.

===========  ===============  ===============  ======================  ======================
Wrapper      Port 0 duty (%)  Port 1 duty (%)  Port 0 deselected (mW)  Port 1 deselected (mW)
===========  ===============  ===============  ======================  ======================
``u_che0``   0.43             1.73             2.148                   2.120
``u_che1``   0.43             1.73             2.148                   2.120
``u_corr``   7.88             4.74             1.988                   2.055
``u_fact0``  6.21             24.70            2.024                   1.625
``u_fact1``  6.49             24.03            2.017                   1.639
``u_fact2``  6.21             24.70            2.024                   1.625
``u_fact3``  6.48             24.19            2.018                   1.636
``u_mf_i``   5.49             6.23             2.039                   2.023
``u_mf_q``   5.49             6.23             2.039                   2.023
``u_resp``   29.25            65.66            1.526                   0.741
===========  ===============  ===============  ======================  ======================

The mean duty over the twenty ports is 12.91% (planned 12.9%). The model's
clock power is 43.151 mW, equal to the macros' internal power in the report,
and 37.578 mW of it falls at deselected edges.

5 Enable flops
--------------

5.1 Duties
~~~~~~~~~~

The enable duty of an ``sedfxtp`` flop is the static probability of the net
on its DE pin, and its clock share is the toggles of its CLK pin per cycle,
halved. The table gives the means over the flops.

=====================================================  ==============  =================
Figure                                                 power-1         Planned
=====================================================  ==============  =================
Enable flops                                           8,556           8,556
DE nets, enable sources behind buffers                 989, 514
Enable duty, mean and median                           6.00%, 0.20%    6.0%, 0.2%
Clock share, per cycle of ``clk``                      37.68%          37.7%
Clock share, per cycle of the flop's own clock         37.99%
Clock edges in cycles without the enable               84.2%           about four fifths
Internal power of the enable flops                     14.091 mW
The same share, flop by flop, of that internal power   11.798 mW
Clock share of ``sdfxtp``, per cycle of ``clk``        65.64%          66%
=====================================================  ==============  =================

The two clock shares differ by the 73 enable flops of ``reg_clk``, whose
clock runs at 64% of the rate of ``clk``. The flops' CLK nets were traced
back through buffers and inverters to the first gate copy, named by its unit
gate, or to the clock port. The table below gives the flops behind each.

==============================  ============  ===========  =========  ======  ===========  =========  ======
Gate ahead                      Enable flops  Duty (%)     Clock (%)  mW      Other flops  Clock (%)  mW
==============================  ============  ===========  =========  ======  ===========  =========  ======
``clk``, ungated                1,208         14.67        100.00     5.124   1,906        100.00     6.709
``g_lane_gate[0].u_gate_lane``  384           17.97        89.11      1.545   613          89.11      2.330
``g_lane_gate[1].u_gate_lane``  384           17.97        89.11      1.549   573          89.11      2.268
``g_lane_gate[2].u_gate_lane``  384           17.97        89.11      1.546   573          89.11      2.236
``g_lane_gate[3].u_gate_lane``  384           17.97        89.11      1.546   573          89.11      2.222
``reg_clk``, ungated            73            0.10         100.00     0.180   12           100.00     0.026
``u_gate_gen``                  581           0.91         6.80       0.167   331          6.80       0.102
``u_gate_pivot``                1,131         4.37         32.57      1.563   1,113        32.57      1.372
``u_gate_selector``             955           0.46         4.27       0.238   635          4.27       0.095
``u_gate_window``               3,072         0.04         4.95       0.967   0            --         --
==============================  ============  ===========  =========  ======  ===========  =========  ======

The 1,906 ungated other flops include the 234 spare flops.

5.2 Enable groups
~~~~~~~~~~~~~~~~~

The enable flops were grouped by the net on their DE pin and, since synthesis
and repair split an enable into buffered copies (101 of 144 registers stand on
more than one DE net), also by the source of that net behind non-inverting
buffers. Every flop behind one source has the same enable duty. The histogram
below gives the groups, flops, power and flop-weighted enable duty by width.

============  ======  =====  ======  ========  ======  =====  ======  ========
Width         By DE net                        By enable source
------------  -------------------------------  -------------------------------
(flops)       Groups  Flops  mW      Duty (%)  Groups  Flops  mW      Duty (%)
============  ======  =====  ======  ========  ======  =====  ======  ========
1             67      67     0.080   4.88      33      33     0.034   4.89
2 to 3        69      172    0.270   5.24      10      22     0.044   10.38
4 to 7        193     1,058  1.937   6.66      69      343    0.439   3.12
8 to 15       603     6,236  10.047  6.18      189     1,723  2.630   4.98
16 to 31      57      1,023  2.089   4.41      145     3,259  2.813   1.57
32 to 63      0       0      --      --        54      1,914  4.443   7.46
64 to 127     0       0      --      --        13      1,056  3.706   18.75
128 and more  0       0      --      --        1       206    0.315   10.27
Total         989     8,556  14.424            514     8,556  14.424
============  ======  =====  ======  ========  ======  =====  ======  ========

The groups by enable source matter most for gating, since a gate would take
the enable before its buffers. The 30 widest are listed first, with the
registers that each holds (flops of each in parentheses), its enable duty,
its clock share and the gate that it stands behind.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 8 8 20 33

   * - Enable source
     - Flops
     - Duty (%)
     - Clock (%)
     - mW
     - Gate
     - Registers (flops)
   * - ``_047176_``
     - 206
     - 10.27
     - 32.6
     - 0.315
     - ``u_gate_pivot``
     - ``u_pivot.u_scale.s1_conj_q`` (1), ``u_pivot.u_scale.s1_high_q`` (100), ``u_pivot.u_scale.s1_low_q`` (100), ``u_pivot.u_scale.s1_shift_q`` (5)
   * - ``net5061``
     - 114
     - 1.04
     - 4.3
     - 0.037
     - ``u_gate_selector``
     - ``u_selector.sq_abs_q`` (17), ``u_selector.sq_first_q`` (1), ``u_selector.sq_i_high_q`` (24), ``u_selector.sq_i_low_q`` (24), ``u_selector.sq_q_high_q`` (24), ``u_selector.sq_q_low_q`` (24)
   * - ``_020912_``
     - 88
     - 10.27
     - 32.6
     - 0.136
     - ``u_gate_pivot``
     - ``u_pivot.u_scale.s2_first_q`` (34), ``u_pivot.u_scale.s2_second_q`` (34), ``u_pivot.u_scale.s2_shift_q`` (5), ``u_pivot.u_scale.s2_tag_q`` (15)
   * - ``_012703_``
     - 80
     - 22.91
     - 89.1
     - 0.331
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_013574_``
     - 80
     - 22.91
     - 89.1
     - 0.330
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_004598_``
     - 80
     - 21.93
     - 89.1
     - 0.330
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_012702_``
     - 80
     - 21.93
     - 89.1
     - 0.329
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_003400_``
     - 80
     - 21.93
     - 89.1
     - 0.329
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (40), ``g_lane[3].u_lane.acc_q`` (40)
   * - ``_012704_``
     - 80
     - 18.96
     - 89.1
     - 0.327
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_013575_``
     - 80
     - 18.96
     - 89.1
     - 0.327
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_013576_``
     - 80
     - 17.58
     - 89.1
     - 0.326
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_002300_``
     - 80
     - 17.58
     - 89.1
     - 0.325
     - ``g_lane_gate[2].u_gate_lane``
     - ``g_lane[2].u_lane.acc_i`` (40), ``g_lane[2].u_lane.acc_q`` (40)
   * - ``net15612``
     - 70
     - 51.61
     - 100.0
     - 0.343
     - ``clk``, ungated
     - ``u_sequencer.lane_op_acc`` (2), ``u_sequencer.lane_op_b`` (66), ``u_sequencer.lane_op_clear`` (1), ``u_sequencer.op_corr_q`` (1)
   * - ``g_lane[3].u_lane.rd_valid_4``
     - 64
     - 6.09
     - 89.1
     - 0.235
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.rd_data`` (64)
   * - ``net3079``
     - 62
     - 51.61
     - 100.0
     - 0.307
     - ``clk``, ungated
     - ``u_sequencer.lane_op_b`` (62)
   * - ``net3240``
     - 62
     - 12.90
     - 100.0
     - 0.269
     - ``clk``, ungated
     - ``u_sequencer.lane_op_a`` (62)
   * - ``u_selector.sq_valid_q``
     - 59
     - 1.04
     - 4.3
     - 0.011
     - ``u_gate_selector``
     - ``u_selector.sum1_q`` (21), ``u_selector.sum2_q`` (38)
   * - ``net5854``
     - 47
     - 22.91
     - 89.1
     - 0.192
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (15), ``g_lane[3].u_lane.acc_q`` (32)
   * - ``_016771_``
     - 46
     - 12.90
     - 100.0
     - 0.197
     - ``clk``, ungated
     - ``u_sequencer.lane_op_a`` (46)
   * - ``_002299_``
     - 45
     - 18.96
     - 89.1
     - 0.185
     - ``g_lane_gate[2].u_gate_lane``
     - ``g_lane[2].u_lane.acc_i`` (31), ``g_lane[2].u_lane.acc_q`` (14)
   * - ``_003432_``
     - 44
     - 18.96
     - 89.1
     - 0.183
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (29), ``g_lane[3].u_lane.acc_q`` (15)
   * - ``u_selector.el_valid_q[0]``
     - 41
     - 0.74
     - 4.3
     - 0.008
     - ``u_gate_selector``
     - ``u_selector.up_share_i_q`` (16), ``u_selector.up_share_q_q`` (16), ``u_selector.up_word_q`` (9)
   * - ``net18548``
     - 36
     - 0.60
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_023754_``
     - 36
     - 0.00
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_040156_``
     - 36
     - 0.59
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_010419_``
     - 36
     - 0.10
     - 4.3
     - 0.015
     - ``u_gate_selector``
     - ``u_selector.queue_q`` (36)
   * - ``net7121``
     - 36
     - 0.10
     - 4.3
     - 0.015
     - ``u_gate_selector``
     - ``u_selector.queue_q`` (36)
   * - ``net6392``
     - 36
     - 0.10
     - 4.3
     - 0.015
     - ``u_gate_selector``
     - ``u_selector.queue_q`` (36)
   * - ``_010421_``
     - 36
     - 0.10
     - 4.3
     - 0.015
     - ``u_gate_selector``
     - ``u_selector.queue_q`` (36)
   * - ``_010420_``
     - 36
     - 0.10
     - 4.3
     - 0.015
     - ``u_gate_selector``
     - ``u_selector.queue_q`` (36)

The 30 enable sources with most power are these.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 8 8 20 33

   * - Enable source
     - Flops
     - Duty (%)
     - Clock (%)
     - mW
     - Gate
     - Registers (flops)
   * - ``net15612``
     - 70
     - 51.61
     - 100.0
     - 0.343
     - ``clk``, ungated
     - ``u_sequencer.lane_op_acc`` (2), ``u_sequencer.lane_op_b`` (66), ``u_sequencer.lane_op_clear`` (1), ``u_sequencer.op_corr_q`` (1)
   * - ``_012703_``
     - 80
     - 22.91
     - 89.1
     - 0.331
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_013574_``
     - 80
     - 22.91
     - 89.1
     - 0.330
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_004598_``
     - 80
     - 21.93
     - 89.1
     - 0.330
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_012702_``
     - 80
     - 21.93
     - 89.1
     - 0.329
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_003400_``
     - 80
     - 21.93
     - 89.1
     - 0.329
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (40), ``g_lane[3].u_lane.acc_q`` (40)
   * - ``_012704_``
     - 80
     - 18.96
     - 89.1
     - 0.327
     - ``g_lane_gate[0].u_gate_lane``
     - ``g_lane[0].u_lane.acc_i`` (40), ``g_lane[0].u_lane.acc_q`` (40)
   * - ``_013575_``
     - 80
     - 18.96
     - 89.1
     - 0.327
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_013576_``
     - 80
     - 17.58
     - 89.1
     - 0.326
     - ``g_lane_gate[1].u_gate_lane``
     - ``g_lane[1].u_lane.acc_i`` (40), ``g_lane[1].u_lane.acc_q`` (40)
   * - ``_002300_``
     - 80
     - 17.58
     - 89.1
     - 0.325
     - ``g_lane_gate[2].u_gate_lane``
     - ``g_lane[2].u_lane.acc_i`` (40), ``g_lane[2].u_lane.acc_q`` (40)
   * - ``_047176_``
     - 206
     - 10.27
     - 32.6
     - 0.315
     - ``u_gate_pivot``
     - ``u_pivot.u_scale.s1_conj_q`` (1), ``u_pivot.u_scale.s1_high_q`` (100), ``u_pivot.u_scale.s1_low_q`` (100), ``u_pivot.u_scale.s1_shift_q`` (5)
   * - ``net3079``
     - 62
     - 51.61
     - 100.0
     - 0.307
     - ``clk``, ungated
     - ``u_sequencer.lane_op_b`` (62)
   * - ``net3240``
     - 62
     - 12.90
     - 100.0
     - 0.269
     - ``clk``, ungated
     - ``u_sequencer.lane_op_a`` (62)
   * - ``g_lane[3].u_lane.rd_valid_4``
     - 64
     - 6.09
     - 89.1
     - 0.235
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.rd_data`` (64)
   * - ``_016771_``
     - 46
     - 12.90
     - 100.0
     - 0.197
     - ``clk``, ungated
     - ``u_sequencer.lane_op_a`` (46)
   * - ``net5854``
     - 47
     - 22.91
     - 89.1
     - 0.192
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (15), ``g_lane[3].u_lane.acc_q`` (32)
   * - ``_002299_``
     - 45
     - 18.96
     - 89.1
     - 0.185
     - ``g_lane_gate[2].u_gate_lane``
     - ``g_lane[2].u_lane.acc_i`` (31), ``g_lane[2].u_lane.acc_q`` (14)
   * - ``_003432_``
     - 44
     - 18.96
     - 89.1
     - 0.183
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (29), ``g_lane[3].u_lane.acc_q`` (15)
   * - ``u_resp.p1_read_q``
     - 32
     - 65.66
     - 100.0
     - 0.181
     - ``clk``, ungated
     - ``u_resp.p1_rdata_q`` (32)
   * - ``u_fact0.p1_read_q``
     - 32
     - 24.70
     - 100.0
     - 0.143
     - ``clk``, ungated
     - ``u_fact0.p1_rdata_q`` (32)
   * - ``u_fact1.p1_read_q``
     - 32
     - 24.03
     - 100.0
     - 0.141
     - ``clk``, ungated
     - ``u_fact1.p1_rdata_q`` (32)
   * - ``u_resp.p0_read_q``
     - 32
     - 19.51
     - 100.0
     - 0.140
     - ``clk``, ungated
     - ``u_resp.p0_rdata_q`` (32)
   * - ``net18548``
     - 36
     - 0.60
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_023754_``
     - 36
     - 0.00
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_040156_``
     - 36
     - 0.59
     - 100.0
     - 0.139
     - ``clk``, ungated
     - ``u_symbol_out.entry_q`` (36)
   * - ``_020912_``
     - 88
     - 10.27
     - 32.6
     - 0.136
     - ``u_gate_pivot``
     - ``u_pivot.u_scale.s2_first_q`` (34), ``u_pivot.u_scale.s2_second_q`` (34), ``u_pivot.u_scale.s2_shift_q`` (5), ``u_pivot.u_scale.s2_tag_q`` (15)
   * - ``u_corr.p0_read_q``
     - 32
     - 5.23
     - 100.0
     - 0.129
     - ``clk``, ungated
     - ``u_corr.p0_rdata_q`` (32)
   * - ``_007003_``
     - 32
     - 3.71
     - 100.0
     - 0.129
     - ``clk``, ungated
     - ``u_sequencer.shadow_q`` (32)
   * - ``net5853``
     - 31
     - 22.91
     - 89.1
     - 0.129
     - ``g_lane_gate[3].u_gate_lane``
     - ``g_lane[3].u_lane.acc_i`` (25), ``g_lane[3].u_lane.acc_q`` (6)
   * - ``_017622_``
     - 32
     - 3.71
     - 100.0
     - 0.129
     - ``clk``, ungated
     - ``u_sequencer.shadow_q`` (32)

The groups by DE net, both lists of them and every group with its enable
source stand in the script's output and in its ``--groups`` file.

5.3 SRAM wrapper registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request and write-data registers of the ten SRAM wrappers are plain
``sdfxtp`` flops clocked in every cycle. The table counts them apart, with
the read-capture registers beside them.

=================  =====  ===========  =====
Register           Flops  Kind         mW
=================  =====  ===========  =====
``p0_csb_q``       10     ``sdfxtp``   0.034
``p0_web_q``       10     ``sdfxtp``   0.032
``p0_addr_n_q``    90     ``sdfxtp``   0.298
``p0_din_q``       320    ``sdfxtp``   1.053
``p1_csb_q``       10     ``sdfxtp``   0.033
``p1_addr_n_q``    90     ``sdfxtp``   0.312
Request and data   530                 1.762
``p0_read_q``      6      ``sdfxtp``   0.021
``p1_read_q``      10     ``sdfxtp``   0.033
``p0_rdata_q``     192    ``sedfxtp``  0.784
``p1_rdata_q``     320    ``sedfxtp``  1.393
=================  =====  ===========  =====

6 Unit gates
------------

The enable duty of a unit gate is the static probability of the net on the
GATE pin of its copies. The copies of one gate stand on 7 to 17 enable nets,
all with the same figures, and their GCLK pins toggle in the same share of
cycles as the enable is high.

==============================  ======  =========  ========  =======  ============  =========
Gate                            Copies  GATE nets  Duty (%)  Planned  Flops behind  Copies mW
==============================  ======  =========  ========  =======  ============  =========
``g_lane_gate[0].u_gate_lane``  111     9          89.11     89%      997           1.418
``g_lane_gate[1].u_gate_lane``  112     7          89.11     89%      957           1.397
``g_lane_gate[2].u_gate_lane``  109     10         89.11     89%      957           1.359
``g_lane_gate[3].u_gate_lane``  106     11         89.11     89%      957           1.341
``u_gate_gen``                  102     8          6.80      7%       912           0.300
``u_gate_pivot``                264     17         32.57     33%      2,244         1.553
``u_gate_selector``             187     17         4.27      4%       1,590         0.492
``u_gate_window``               323     17         4.95      5%       3,072         0.882
==============================  ======  =========  ========  =======  ============  =========

7 Bearing on the measures
-------------------------

The SRAM port gates would remove the model's clock energy at deselected
edges, 2.158 mW times one less the duty for each port, or 37.58 mW over the
twenty ports. This is an estimate on the typical-only SRAM model, which
charges a deselected edge exactly as much as a selected one. In silicon a deselected
edge costs less, so the real gain is smaller by an amount that this run
cannot tell. Less that estimate, the report's 170.16 mW would become
132.59 mW before the twenty gates' own power.

The register gates have a ceiling rather than an estimate. Counted flop by
flop as the clock share less the enable duty, 84.2% of the enable flops'
clock-pin edges fall in cycles without the enable, and the same share of each
flop's internal power comes to 11.80 mW of their 14.09 mW. The ceiling takes all of a flop's internal power as driven by its
clock, and gating can remove only the edges of groups large enough to get a
gate: the 112 enable sources of fewer than eight flops hold 398 flops and
0.52 mW. The wrappers' request and write-data registers draw 1.76 mW in 530
flops clocked in every cycle. No enable was measured for them, so what a
gate would leave of that figure is not known. The report's
170.164 mW less the SRAM estimate (37.578 mW) and the register ceiling
(11.798 mW) leaves 120.79 mW before any gate's own power, against the goal of
130 mW.

8 Not measured
--------------

The following were not measured by power-1:

- The power of the gates to be added and of their enable logic.
- The power that gating would save on the clock nets above the flops, which
  sits in the tree and gate-copy parts.
- The part of a flop's internal power that its clock drives, since the report
  gives internal power by instance only.
- The deselected-edge energy of the SRAM in silicon.
- Any corner other than tt_025C_1v80.
- Glitch power, which sign-off leaves out because the activity run had no
  cell delays.
- The duty of the enables that the wrappers' request and write-data
  registers would get.

The script was seen to fail once on a bad input. A copy of the activity file
cut to its first 200,000 lines made it stop with exit code 1 before printing
any figure (``power_parts: activity_cut.tcl: the closing foreach block is
missing, so the file is incomplete``), and the copy was not kept.
