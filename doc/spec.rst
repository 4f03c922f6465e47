..
   ============================================================================
   spec.rst: joint-detection engine specification
   ============================================================================

=================================================
Pequi-JD joint-detection engine: specification
=================================================

1 Design
========

Pequi-JD is the uplink joint-detection engine of a TD-SCDMA base-station baseband
chip. The chip carries six engines, one per carrier, in outdoor units qualified for
15 years. An engine receives one carrier's chip samples for a slot, antenna by
antenna, and returns the soft symbols of every active code after minimum
mean-square-error block linear equalization with two stages of successive
interference cancellation.

The engine is one flat block, ``jd_engine``, built on the sky130 high-density cells
(sky130_fd_sc_hd) with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs at
78.125 MHz under the long-life grade of section 8. Synthesis of the RTL gives
67,352 cells (run place-14), against the 36,200 that the plan estimated (section 5).
The ports, protocols and registers are specified in the interface.

1.1 Slot sizes
--------------

The slot sizes are fixed by the air interface and are not parameters. They are
listed in the following table.

=====================================  ===========  ======
Quantity                               Symbol       Value
=====================================  ===========  ======
Symbols per data field                 N            22
Spreading factor                       Q            16
Codes, at most                         K            16
Users, at most                         U            8
Antennas                               A            8
Channel taps                           W            16
Samples per antenna and data field     N Q + W - 1  367
Combined response length               Q + W - 1    31
System order                           N K          352
=====================================  ===========  ======

The one sizing parameter is ``LANES``, the number of complex multiply-accumulate
lanes, and it is 4. Four is the value whose synthesis comes nearest 36,000 cells,
and the slowest slot meets its cycle limit with it (section 4). The schedules of
the sequencer, the pivot unit and the selector are written for four lanes and
read the results of lanes 0 to 3 only. Five lanes would need new schedules and
are not built: any value other than 4 stops elaboration of ``jd_engine`` with a
message.

1.2 Targets
-----------

The block is built to the targets below. They are held by the sign-off limits and
are never relaxed. Each is derived or explained in the section named.

=========================================  =============================================  =======
Target                                     Value                                          Section
=========================================  =============================================  =======
Corner for setup                           ss, 1.60 V, 100 C, with OCV                    8
Corner for hold                            ss and ff (ff, 1.95 V, -40 C)                  8
Core clock ``clk``                         78.125 MHz (12.8 ns)                           7.1
Register clock ``reg_clk``                 50 MHz (20 ns), asynchronous                   7.1
Scan shift                                 20 MHz (50 ns) on both clocks                  7.3
Setup uncertainty                          0.4 ns on ``clk``, 0.6 ns on ``reg_clk``       7.1
Hold uncertainty                           50 ps                                          7.1
End-of-life derate                         6% late on every cell, on top of 5% OCV        8
Maximum transition                         0.8 ns data, 0.4 ns clock                      8
Clock insertion delay and skew             3.5 ns and 0.6 ns at most                      9.5
Clock nets above the leaf buffers          met4 or met5, double width and spacing         9.5
Outline                                    about 1.4:1, 46% utilization at the floorplan  9.1
Static IR drop                             2% per rail, 5 mW per SRAM                     9.6
Power at the workload, from release 1.4    130 mW at most, sign-off's figure at tt        9.9
Slowest slot                               125,000 ``clk`` cycles                         4
=========================================  =============================================  =======

2 Function
==========

2.1 Processing of one slot
--------------------------

A slot starts when a strobe is accepted (interface, section 5). The channel
estimates of all users must already be written, and the registers give each active
code its 16 chips (each of +1, +j, -1, -j) and its user. One slot is processed in
the following steps.

1. For data field 1, for each antenna in turn, the response generator reads the 16
   taps of each user from the channel-estimate SRAMs and writes the combined
   response b of every active code (31 chips each) into the response SRAM. It uses
   additions, subtractions and I/Q swaps only.
2. The lanes add that antenna's share of the two correlation blocks into the
   correlation SRAM. T0 is the Hermitian 16 x 16 block of one symbol with itself,
   of which the upper triangle is stored. T1 is the 16 x 16 coupling of a symbol
   with its successor (chips 16 to 30 of one against chips 0 to 14 of the next).
3. The lanes run the matched filter over the antenna's 367 samples and add each
   result Y(k, n) into the matched-filter SRAMs, the real part in one and the
   imaginary part in the other.
4. After the eighth antenna the pivot unit and the lanes factor the system
   R = T + SIGMA2 I. Block rows 0 to 4 are computed, and block row 4 stands for
   every later row (converged-row reuse). SIGMA2 is a register, and zero gives
   the zero-forcing solution.
5. Forward and backward substitution give the 352 soft symbols. The intermediate z'
   and then d' are kept in the response SRAM, which is free once the matched filter
   is done.
6. The selector ranks the codes of the system by an SNR estimate computed from their
   22 soft symbols and picks the strongest C. C is a register from 4 to 8 and there
   is no SNR threshold, so every stage removes at least four codes (or all that
   remain) and the slot length is bounded. The picked codes' soft symbols are final
   and are sent. Their QPSK decisions, scaled by each code's amplitude estimate, are
   cancelled from Y of the remaining codes through the correlation blocks.
7. The reduced system of the remaining codes is factored and solved again, and step
   6 is repeated once. After the third solve the remaining codes are sent. A stage
   whose system is empty is skipped.
8. Data field 2 repeats steps 1, 3 and 4 to 7 with the correlation blocks already
   held.

The engine is then idle and lowers ``slot_busy``. A slot with no active code
(CODE_EN = 0) still consumes its samples, sends no symbol, and ends seven cycles
after the cycle of its last sample's transfer (interface, section 5).

2.2 Output order
----------------

For each data field, stage 0 solves the system of all active codes. Stage s (0 or
1) then ranks the codes of its system, sends the C strongest in rank order (all of
them if the system has C or fewer), and cancels them from the rest. Each code's 22
symbols leave in symbol order 0 to 21. Stage 2 solves what is left and sends it in
ascending code order. Every symbol of field 1 leaves before the first of field 2. A
slot with K active codes therefore sends 44 K symbols.

3 Arithmetic
============

The engine and the reference model in ``model/`` compute exactly the values below,
bit for bit. Every value is a two's-complement integer, and a complex operation acts
on I and Q separately unless it is a product. The order of terms inside a sum never
matters, because every sum is exact before it is rounded. The loop order of the RTL
is free as long as every stored value is the one defined here.

3.1 Notation
------------

The following operators are used throughout.

::

   rnd(x, s)   = floor((x + 2^(s-1)) / 2^s)   for s >= 1
   rnd(x, 0)   = x
   sat_w(x)    = x clamped to [-2^(w-1), 2^(w-1) - 1]
   conj(I, Q)  = (I, -Q)
   (a + jb)(c + jd) = (ac - bd) + j(ad + bc), exact
   |x|^2       = I^2 + Q^2

3.2 Formats
-----------

The stored and transferred quantities have the widths below. Complex 16-bit words
are packed as {I[15:0], Q[15:0]} with I in the upper half.

=====================================  =====================================  ============================
Quantity                               Format                                 Held in
=====================================  =====================================  ============================
Chip sample e                          12-bit I and Q                         sample window
Channel estimate h                     16-bit I and Q                         ``u_che0``, ``u_che1``
Combined response b                    16-bit I and Q                         ``u_resp``
Correlation blocks T0, T1              16-bit I and Q                         ``u_corr``
Matched-filter output Y                32-bit per component                   ``u_mf_i``, ``u_mf_q``
Right-hand side y16                    16-bit I and Q                         formed from Y when read
Factor elements O, D                   16-bit I and Q                         ``u_fact0`` to ``u_fact3``
Reciprocal rho = m 2^-e                m 15 bits in [2^14, 2^15), e 15 to 30  diagonal word of D
Solutions z', d'                       16-bit I and Q                         ``u_resp``
Lane accumulator                       40-bit per component                   each lane, four of them
Statistics S1, S2                      21 and 38 bits, unsigned               selector
Amplitude a                            16-bit unsigned                        selector
=====================================  =====================================  ============================

The reciprocal is stored in the diagonal word as {m[15:0], 11'b0, e[4:0]}.

3.3 Response generation
-----------------------

For antenna a and active code k with user u = USER[k], and m = 0 to 30:

::

   s(k, a, m) = sum over q = max(0, m-15) .. min(15, m) of chip(k, q) applied to h(u, a, m-q)
   b(k, a, m) = sat16(rnd(s, 2))

A chip applied to (I, Q) gives (I, Q) for +1, (-Q, I) for +j, (-I, -Q) for -1 and
(Q, -I) for -j.

3.4 Correlation blocks
----------------------

The blocks are built in data field 1 only, for active codes i and j by code index.

::

   t0(i, j) = sum over m = 0..30  of conj(b(i, a, m)) b(j, a, m)         for i <= j
   t1(i, j) = sum over m = 16..30 of conj(b(i, a, m)) b(j, a, m - 16)    for all i, j

   antenna 0:     T = sat16(rnd(t, S_T))
   antennas 1-7:  T = sat16(T + sat16(rnd(t, S_T)))

Elements of inactive codes are not written. Their content is undefined and unused.

3.5 Matched filter
------------------

In each data field, for antenna a, active code k and n = 0 to 21, with e the
antenna's 12-bit samples in chip order:

::

   y(k, n) = sum over m = 0..30 of conj(b(k, a, m)) e(a, 16 n + m)

   antenna 0:     Y = sat32(rnd(y, S_Y))
   antennas 1-7:  Y = sat32(Y + sat32(rnd(y, S_Y)))

3.6 System of a stage
---------------------

The list L holds the codes of the stage's system in ascending code index, and
K', the number of codes in L, is 1 to 16. Position p stands for code L[p]. The right-hand side and the
blocks of R are the following.

::

   y16(n, p) = sat16(rnd(Y(L[p], n), S_Z))

   R_d(p, q) = T0(L[p], L[q])          if L[p] <= L[q]
             = conj(T0(L[q], L[p]))    otherwise
   R_u(p, q) = T1(L[p], L[q])          symbol n, position p against symbol n+1, position q
   R_l(p, q) = conj(T1(L[q], L[p]))    symbol n+1, position p against symbol n, position q

SIGMA2 is added to the real part of the diagonal exactly once, in the pivot of
section 3.9.

3.7 Reciprocal square root
--------------------------

The pivot unit takes a signed 64-bit dacc and returns rho = m 2^-e.

::

   x0 = 1            if dacc < 1 (and FLAGS.PIVOT_CLIP is set)
      = 2^32 - 1     if dacc >= 2^32
      = dacc         otherwise
   z2 = 2 floor(lzc32(x0) / 2)           lzc32 counts the leading zeros of the 32-bit x0
   x  = x0 << z2                          32 bits, so x >= 2^30
   i  = x[31:25]                          32 to 127
   f  = x[24:15]                          10 bits
   A[i] = min(32767, (isqrt(floor(2^37 / i)) + 1) >> 1)     for i = 32..128
   B[i] = A[i] - A[i+1]
   m  = A[i] - ((B[i] f + 512) >> 10)
   e  = 30 - z2 / 2                       15 to 30

3.8 Scaled store
----------------

The factor and both substitutions store through one operator, per component:

::

   scale(acc, m, e) = sat16(rnd(sat16(rnd(acc, 14)) m, e - 14))

3.9 Factorization
-----------------

O_r is the off-diagonal block of block row r (r = 1 to 4) and D_r its diagonal
block, lower triangle. The rows r = 0 to 4 are computed in order. For r >= 1 the
off-diagonal block comes first, for q = 0 to K'-1 and p = 0 to K'-1:

::

   acc     = (R_l(p, q) << 14) - sum over k < q of O_r(p, k) conj(D_{r-1}(q, k))
   O_r(p, q) = scale(acc, rho_{r-1}(q))

The diagonal block follows, column by column. For q = 0 to K'-1 the pivot is

::

   dacc = ((Re R_d(q, q) + SIGMA2) << 14)
          - sum over k < K' of |O_r(q, k)|^2     (r >= 1 only)
          - sum over k < q  of |D_r(q, k)|^2
   rho_r(q) = rsqrt(dacc), stored in D_r(q, q)

and then, for p = q+1 to K'-1,

::

   acc = (R_d(p, q) << 14)
         - sum over k < K' of O_r(p, k) conj(O_r(q, k))     (r >= 1 only)
         - sum over k < q  of D_r(p, k) conj(D_r(q, k))
   D_r(p, q) = scale(acc, rho_r(q))

dacc is exact and only its real part is used. Block rows 5 and later use row 4's
blocks (O_4, D_4, rho_4).

3.10 Substitution
-----------------

Forward substitution runs n = 0 to 21 and p = 0 to K'-1, with r = min(n, 4):

::

   acc     = (y16(n, p) << 14)
             - sum over q of O_r(p, q) z'(n-1, q)       (n >= 1 only)
             - sum over q < p of D_r(p, q) z'(n, q)
   z'(n, p) = scale(acc, rho_r(p))

Backward substitution runs n = 21 down to 0 and p = K'-1 down to 0, with
r = min(n, 4) and r1 = min(n+1, 4):

::

   acc     = (z'(n, p) << 14)
             - sum over q of conj(O_r1(q, p)) d'(n+1, q)    (n <= 20 only)
             - sum over q > p of conj(D_r(q, p)) d'(n, q)
   d'(n, p) = scale(acc, rho_r(p))

The soft symbols are d'(n, p), sent as ``sym_i`` = I, ``sym_q`` = Q and
``sym_code`` = L[p].

3.11 Ranking and decisions
--------------------------

In stages 0 and 1 the selector computes, for each position p, statistics over the
22 symbols of d'(n, p) and a rank key:

::

   S1  = sum over n of (|I| + |Q|)                  21 bits
   S2  = sum over n of (I^2 + Q^2)                  38 bits
   Lg(x) = 256 t + (floor(x 256 / 2^t) - 256)   with t = floor(log2 x), for x > 0
   Lg(0) = 0
   key = 2 Lg(S1) - Lg(S2)                          signed

The larger key ranks first, and of equal keys the lower code index ranks first. The
first min(C, K') positions in rank order are picked. Each picked code gets an
amplitude and a QPSK decision per symbol:

::

   a(p)    = (S1 1489 + 2^15) >> 16                 16-bit unsigned
   v(n, p) = (I >= 0 ? a : -a,  Q >= 0 ? a : -a)    16-bit signed, from d'(n, p)

3.12 Cancellation
-----------------

For each remaining code r of the next list (code i) and n = 0 to 21, with j the
code of each picked position p and T0s(i, j) = T0(i, j) if i <= j, else
conj(T0(j, i)):

::

   c = sum over picked p of [ T0s(i, j) v(n, p)
                              + conj(T1(j, i)) v(n-1, p)     (n >= 1 only)
                              + T1(i, j) v(n+1, p) ]         (n <= 20 only)
   y16' = sat16(y16(n, r) - sat16(rnd(c, 14)))
   Y(i, n) = y16' << S_Z                                     32 bits

The shift back is exact because S_Z is at most 16, so the next stage reads
y16 = y16'.

4 Slot schedule and cycle budget
================================

The limit is 125,000 ``clk`` cycles from the accepted strobe to the last accepted
symbol, for the slowest slot, with samples offered and symbols taken in every cycle.
Three slots then take 4.8 ms, which fits three uplink slots in each 5 ms subframe.
The slowest slot is the fully loaded one (16 codes, 8 users, 8 antennas, C = 4), in
which the systems have 16, 12 and 8 codes. A slot's count depends on its data only
through the order of the picks (section 4.2), so the limit holds for every slot,
one whose lane sums reach the 32-bit rail included (bench run zf, case rail16). The front-end counts grow with the active
codes and code groups, and the back-end counts with the codes of each stage's
system. A larger C lengthens the cancellation of a stage, but the later systems
shrink by more. The cycle model's sweep over C = 4 to 8 and 1 to 16 active codes,
each number spread over as many code groups as it fills, has its maximum at the
fully loaded slot, and in the sweep neither fewer codes nor a larger C lengthens a
slot.

4.1 Budget of the slowest slot
------------------------------

The table below gives the slowest slot by phase, as the plan estimated it, as the
cycle model in ``model/`` (``jd_cycles.py``) counts it, and as measured on the
RTL. The front-end phases were measured on a bench of the front end with the back
end stubbed, and the back-end phases on a bench of the pivot unit and the selector
with the lanes, the lane feed and SRAM models. Neither unit bench is kept in the
repository. The bench runs workload and zf measure a whole fully loaded slot and
print ``FIGURE slot_cycles``, and both figures count against the limit. The slot of
run zf has lane sums at the 32-bit rail (case rail16).

==============================================  =======  ===========  ========
Phase                                           Plan     Cycle model  Measured
==============================================  =======  ===========  ========
Response generation, 16 antennas                8,960    8,080        8,080
Correlation blocks, 8 antennas of field 1       17,600   18,848       18,848
Matched filter, 16 antennas                     44,000   45,856       45,856
Write-back drain at the end of each field       0        48           48
Factorization, 16, 12 and 8 codes               20,800   19,556       19,556
Substitution, 16, 12 and 8 codes                20,000   19,092       19,092
Statistics, ranking, cancellation and symbols   3,600    4,956        4,956
Slot and stage starts                           0        110          108
Sum                                             114,960  116,546      116,544
Bench run workload                                                    116,546
==============================================  =======  ===========  ========

The bench run workload is 6.8% under the limit, and the plan left 8.0%. The plan's
factorization figure is 13,000 cycles for the two full factorizations and 7,800
for the four reduced ones. The slot takes two cycles more than the sum of the
measured phases. One cycle passes from the accepted strobe to the first response
generation and one at each data field's hand-over from the front end to the back
end, and the closing cycle of the last stage does not count, because the last
symbol is accepted in it. The cycle model counts these two cycles with the starts.

The cycle model follows the rules of section 4.2. The table below compares it with
the slot of every bench run whose schedule is fixed, as printed by ``python3
model/jd_cycles.py --check``, which fails when a slot differs. The testbench holds
the slots of the runs workload and c8 and the first slot of run few to the figures
given here. The other bench figures were read from the logs of the sign-off bench
check.

=========  ======================================  =====  ===  =======  ===========
Bench run  Slot                                    Codes  C    Bench    Cycle model
=========  ======================================  =====  ===  =======  ===========
workload   Case workload                           16     4    116,546  116,546
c8         Case c8                                 16     8    103,880  103,880
few        Case few, in code groups 0 to 2         3      4    50,816   50,816
few        Case few, moved to codes 8, 13 and 14   3      4    32,576   32,576
zf         Case zf                                 8      4    80,172   80,172
zf         Case rail16, sums at the 32-bit rail    16     4    116,546  116,546
clip       Case clip                               4      4    70,418   70,418
clip       Case rail                               8      4    80,170   80,170
clip       Case rail_return                        4      4    52,162   52,162
=========  ======================================  =====  ===  =======  ===========

4.2 Measured counts
-------------------

The measured counts follow the rules below, with K the active codes, G the active
code groups (codes 4g to 4g+3 with at least one active), K' the codes of a
stage's system, P = min(C, K') the picks of a stage, and E the picks that stand
before the last remaining code in the order of the stage's system.

==============================================  ===================================  ===================
Item                                            Cycles                               Slowest slot
==============================================  ===================================  ===================
Response generation, an antenna                 31 K + 9                             505
Correlation blocks, an antenna of field 1       130 G (G + 1) / 2 + 66 G^2           2,356
Matched filter, an antenna                      5 (130 G + 1) + 130 ceil(G / 2) + 1  2,866
Write-back drain, end of a field                23 or 24 (see below)                 24
Stage start, list to pivot start                18                                   18
Factorization, a stage                          table below                          5,885, 2,737, 1,156
Substitution pass, forward or backward          table below                          2,119, 1,591, 1,063
Statistics and ranking, stages 0 and 1          22 K' + 8                            360, 272
Symbols of the picks and cancellation           22 P + 20 + 18 P (K' - P) + E        976, 688
Symbols of the last stage                       22 K' + 6                            182
Slot                                            Sum of the above + 2                 116,546
==============================================  ===================================  ===================

A correlation or matched-filter block takes a prologue of 6 cycles and 4 cycles for
each chip step, 31 steps for T0 and the matched filter (130 cycles) and 15 for T1
(66 cycles). The correlation blocks are 4 x 4 outer products. For each chip m, four
cycles read b(i_c, m) on port 0 and b(j_c, m) on port 1, lane l holds
conj(b(i_l, m)) and accumulator c takes b(j_c, m). The matched filter works on 4
symbols (lanes) by 4 codes (accumulators). For each chip m, cycle c broadcasts
b(k_c, m) and lane l holds e(16 n_l + m). Symbols 0 to 19 take five symbol groups
for every code group. Symbols 20 and 21 take two code groups a block, lanes 0 and 1
on one and lanes 2 and 3 on the other, whose responses are read on port 0 of the
response SRAM. The plan's 2,750 cycles an antenna assumed the same pairing without
the prologue. The sample window holds eight banks of 16 samples, and each antenna
starts on a new bank. When G is even, the last block of a field pairs the two
highest code groups. If code 4g + 3 of the highest group g is active, its element
is the last that the block stores, one cycle after the write-back ends, and the
drain takes 24 cycles.

The last stage is stage 2, or an earlier stage whose picks take every code left
and which then has no cancellation. The cancellation issues one op a cycle, three
for each pick in each of the six symbol groups of each remaining code, and spends
a cycle of its own on each pick that it passes in the stage's order of codes. The
skips after the last remaining code are hidden in the tail, so E is at most P.
Where the picks are not known, the cycle model takes E = P, which gives the
longer slot.

The factorization of a stage and one substitution pass take the counts below,
which depend on K' alone. A pass is 132 K' + 7 cycles, six cycles an unknown,
except at 13 to 15 codes. The counts at 3, 4, 8, 12 and 16 codes occur in the
bench runs of section 4.1. All were measured in slots of 1 to 16 codes,
generated for the purpose and run on the top-level testbench with a trace of the
pivot unit's state, by the cycle table generator of the reference model
(``make cycle-tables``).

==  =============  =================
K'  Factorization  Substitution pass
==  =============  =================
1   139            139
2   272            271
3   374            403
4   491            535
5   615            667
6   778            799
7   973            931
8   1,156          1,063
9   1,497          1,195
10  1,854          1,327
11  2,286          1,459
12  2,737          1,591
13  3,612          1,776
14  4,320          1,883
15  5,080          1,995
16  5,885          2,119
==  =============  =================

The back-end counts depend on the data through E alone. The fast path of the
substitution takes an unknown's partial lane sum, read exact to 38 bits, and
subtracts the last term itself. The sum holds at most 31 products of up to 2^31,
so the read loses nothing, and sums that reach the 32-bit rail cost no cycle.
Every slot therefore takes the counts of this section. Substitution at 12 codes and
fewer is bound by its recurrence of six cycles an unknown, not by the lanes, and
the factor's storage form keeps the reciprocal multiply off that recurrence. The
response SRAM holds one antenna with 16 words to spare, so response generation
overlaps only the write-back of the previous antenna's last block.

The plan named two fallbacks for a slot above 118,000 cycles: a double-buffered
sample window, then five lanes. Bench runs of earlier RTL measured up to 119,661
cycles. The RTL as built measures 116,546, and neither fallback is built.

5 Units
=======

5.1 Units and modules
---------------------

The RTL holds the units below, one module per file.

=====================  =====================================================================  ===========================================================================================
Unit                   Modules                                                                Function
=====================  =====================================================================  ===========================================================================================
Top                    ``jd_engine``                                                          Instances, wiring, SRAMs and clock gates
Sample intake          ``jd_sample_in``, ``jd_sample_window``                                 Port registers, skid buffer, tag check, discard, sample window
Channel-estimate port  ``jd_che_port``                                                        Registered writes into the channel-estimate SRAMs
Response generator     ``jd_response_gen``                                                    Tap registers, signed adder tree, scaling and saturation
MAC lane               ``jd_lane`` (x LANES)                                                  Operand registers, two-stage 16 x 16 complex multiplier, four 40-bit accumulators, rounding
Lane feed              ``jd_lane_feed``                                                       Lanes and shared SRAM ports by owner, lane clock enables
Pivot unit             ``jd_pivot``, ``jd_rsqrt``, ``jd_scale``                               Reciprocal square root, scaled store, factorization, substitution
Selector               ``jd_selector``                                                        Stage loop, statistics, ranking, decisions, cancellation
Sequencer              ``jd_sequencer``                                                       Slot schedule, front phases, cycle counter, owner select
Register port          ``jd_reg_port``, ``jd_registers``                                      Handshake on ``reg_clk``, register file on ``clk``
Symbol output          ``jd_symbol_out``                                                      Output register, skid buffer, end of each field
Wrappers               ``jd_sram_512x32``, ``jd_clock_gate``, ``jd_sync``, ``jd_reset_sync``  SRAM macro, clock gate, synchronizer, reset synchronizer
=====================  =====================================================================  ===========================================================================================

5.2 Size
--------

The table below sets the plan's cell estimates, at four lanes before scan, beside
what synthesis gives. The whole block synthesizes to 67,352 cells with 14,651
registers (run place-14). A unit's cell count is that of a synthesis of the unit
alone, at the slow corner with the graded library and the 12.8 ns clock, where one
was made. Those were made before lane 0 gained its raw read (section 10.4) and
before each lane product took its signed multiplicand from a register of its own,
and the other units were not synthesized alone. The register counts are those of
the whole block's netlist of run place-14, by instance.

=====================  ======  ====================  =========
Unit                   Plan    Synthesized alone     Registers
=====================  ======  ====================  =========
Top                    0                             0
Sample intake          2,500   9,686                 3,346
Channel-estimate port  300                           44
Response generator     2,500   4,922                 912
MAC lanes, 4           18,000  23,756                3,868
Lane feed              1,500   1,049                 4
Pivot unit             2,500                         2,244
Selector               2,500                         1,590
Sequencer              2,500   2,827                 700
Register port          2,000                         764
Symbol output          400                           115
Wrappers               1,500                         1,064
Total                  36,200  67,352 (whole block)  14,651
=====================  ======  ====================  =========

Synthesized alone, a lane takes 5,939 cells against the plan's 4,500. The sample
window holds 3,072 flops, each with its own enable multiplexer, because synthesis
infers no clock gates beyond the eight that the RTL instantiates. The block uses
94% of the sign-off ceiling of 72,000 cells, and the outline (section 9.1) was sized
from the synthesized netlist, not from the plan's estimate.

5.3 Engines and their hand-offs
-------------------------------

The lanes and the shared SRAM ports (``u_resp``, ``u_mf_i``, ``u_mf_q``, ``u_corr``)
belong to one engine at a time: the front end (sequencer and response generator),
the pivot unit or the selector. Each raises its own ownership signal while it drives
them, the lane feed multiplexes on those signals, and an assertion checks that at
most one is high. The factor banks belong to the pivot unit alone.

A lane takes a command per cycle with two complex 16-bit operands, optional
conjugation of either, subtraction, clearing and the choice of one of four
accumulators. A read returns an accumulator rounded by a given shift and saturated
to 16 or 32 bits per component, 6 cycles after the read is issued, and holds it
until the next read completes. The pivot unit reads the partial sums of the
substitution exact instead, as 38 bits per component. A read sees every command issued in an earlier
cycle, but not one issued in its own cycle. Lane 0 also gives the pivot unit the
exact real part of the accumulator, 3 cycles after the read (section 10.4). Every
accumulation starts with a clearing command, because the accumulators have no reset
and keep their values while the lane's clock is gated.

The sequencer starts the back end with a pulse when a data field's eight antennas
are done. The selector reports the field's end in the cycle after the field's last
symbol has entered the symbol output, whose queue holds up to three symbols. The
symbol output holds that report back and passes it to the sequencer in the cycle
in which the field's last symbol leaves at the ``sym_*`` port, combinationally from
``sym_ready``. After the second field ``slot_busy`` falls at the edge that ends that
cycle (interface, section 5), and the cycle count runs to that transfer. The
configuration registers feed every engine and are stable while ``slot_busy`` is
high.

6 Memories
==========

6.1 SRAM wrapper
----------------

Every memory is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind ``jd_sram_512x32``.
Port 0 reads and writes, and port 1 reads. The macro has only a typical Liberty view
and gives read data after the falling clock edge, so every pin is driven from a
register beside the macro and every read port is captured in a register beside it.

A request presented in cycle c is registered beside the macro at the edge that ends
cycle c. The macro latches it at the next edge, and the read data is captured at the
edge after that, so ``p0_rdata`` or ``p1_rdata`` holds the word during cycle c+3 and
until the next read on that port completes. A write requested in cycle c is in the
array before a read requested in cycle c+1 samples it. A read and a write of the
same address must never be requested in the same cycle on the two ports.

The macro limits the transition on its address and mask pins to 0.04 ns, the end of
its characterization table, which no register can drive. The wrapper therefore ties
the mask pins to 4'b1111, keeps the address register inverted, and drives each
address pin through its own inverter, a ``sky130_fd_sc_hd__inv_8`` in the RTL. After
global placement the layout moves each inverter beside its pin, swaps it for a
``sky130_fd_sc_hd__bufinv_16``, places its address register 12 um behind it and
gives the register the largest flop of its kind. The drivers of the pins on the
macro's outer edge stand in the edge channel between the macro row and the core edge
(section 9.2). The chip select and write enable are registered. The transitions that
result are given in section 10.2.

From release 1.4 each port of the macro is clocked through a ``jd_clock_gate`` of
its own, enabled by the inverse of the port's chip-select register, so the macro
sees exactly the edges at which the port is selected. The enable is launched beside
the macro a whole cycle ahead of the gate's edge. The macro's read data hold between
reads, so nothing changes at the wrapper's ports. The address, write-enable and
write-data registers of a port load only with a request, through a second gate of
the port enabled by its request input, and the read-data registers of each port load
only after a read, behind gates that synthesis infers for each half word. The chip
select registers load in every cycle. Each wrapper asserts that a port whose chip
select is low is clocked at the next edge.

An assertion in ``jd_engine`` holds every request input of the ten wrappers low at
every edge of the core's reset, so every port is deselected from the edge after the
reset is asserted until it ends. The four-state reset simulation requires every chip
select to be known and high in ``rst_n`` and every clock gate's enable to be known
from the second edge of the reset on (testbench notes, section 6).

6.2 Memory map
--------------

The ten instances hold the contents below. Complex words are {I, Q} with 16 bits
each, except in ``u_mf_i`` and ``u_mf_q``, which hold one 32-bit component each.

=====================  ===========================================  ==================================================  =========
Instance               Contents                                     Word address                                        Words
=====================  ===========================================  ==================================================  =========
``u_che0``             h of users 0 to 3                            {user[1:0], antenna[2:0], tap[3:0]}                 512
``u_che1``             h of users 4 to 7                            {user[1:0], antenna[2:0], tap[3:0]}                 512
``u_resp``             b(k, m) of one antenna                       32 k + m, m = 0 to 30                               496
``u_resp``, solve      z'(n, p), later d'(n, p)                     16 n + p                                            352
``u_mf_i``             Re Y(k, n)                                   22 k + n                                            352
``u_mf_q``             Im Y(k, n)                                   22 k + n                                            352
``u_corr``             T0(i, j), i <= j                             16 i + j - i (i + 1) / 2                            136
``u_corr``             T1(i, j)                                     136 + 16 i + j                                      256
``u_fact0..3``         factor of block rows 0 to 4                  section 6.3                                         416 to 436
=====================  ===========================================  ==================================================  =========

During the solve ``u_resp`` holds z' and then d', because b is no longer needed. The
d' of a stage stays until its symbols have been sent and its cancellation is done.
The back end also keeps the two working sets below in spare words of ``u_resp``,
above the 352 words of z' and d', which they never touch. No other engine uses
these words meanwhile.

=====================  ===========================================  ==================================================  ==========
Instance               Contents                                     Word address                                        Span
=====================  ===========================================  ==================================================  ==========
``u_resp``, stages     signs of the picked codes' symbols           384 + 8 k + h, pick k = 0 to 7, h = 0 to 5          384 to 447
``u_resp``, factor     rho of position q of the block row factored  480 + q, q = 0 to 15                                480 to 495
=====================  ===========================================  ==================================================  ==========

The selector writes the signs of the I and Q parts of each picked code's symbols
while it sends them, and reads them back for the decisions of the cancellation. Word
h of pick k holds symbols 4h-1 to 4h+4, which are all that the cancellation of
symbol group h needs. The words are used from the sending of a stage's picks to the
end of its cancellation, in stages 0 and 1. The pivot unit writes the reciprocal of
each diagonal, in the diagonal word's form, when it is computed, and the next block
row's off-diagonal block reads it. These words are used only while a stage is
factored.

6.3 Factor banks
----------------

Block row r (0 to 4) has the diagonal block D_r = G_{r,r}, lower triangle with the
diagonal, and for r >= 1 the off-diagonal block O_r = G_{r,r-1}, full. Element
(p, q) of either block is held in bank (p + q) mod 4. A row and a column of a block
then each touch all four banks, so four lanes can read four banks both along a row
(forward substitution, factor updates) and along a column (backward substitution,
column scaling). The word within the bank is given by the following rules.

::

   O_r(p, q):  base_O(r) + 4 p + (q >> 2)          base_O(r) = 40 + 104 (r - 1),  r = 1..4
   D_r(p, q):  base_D(r) + off(p) + (q >> 2)       q <= p,  base_D(0) = 0,  base_D(r) = base_O(r) + 64
   off(p)    = (a + 1)(2 a + c)                     for p = 4 a + c

The offsets off(p) run 0, 1, 2, 3, 4, 6, 8, 10, 12, 15, 18, 21, 24, 28, 32, 36 and
end at 40. Each address is unique within its bank, because for a fixed p and bank
only one q of each group of four falls there. The positions are those of the 16 x 16
layout even when the system has fewer codes, and then only p, q < K' are used.

The bases and the words that each bank uses for a 16-code system are given below.
They were counted with the reference model's bank check (``jd_model.py banks``).

=========  ========  ========  ===================================
Block row  base_O    base_D    Words a bank (banks 0, 1, 2, 3)
=========  ========  ========  ===================================
0                    0         36, 32, 36, 32
1          40        104       100, 96, 100, 96
2          144       208       100, 96, 100, 96
3          248       312       100, 96, 100, 96
4          352       416       100, 96, 100, 96
Total                          436, 416, 436, 416 (highest 455)
=========  ========  ========  ===================================

6.4 Accumulation hazards and contents
-------------------------------------

Accumulation into ``u_mf_i``, ``u_mf_q`` and ``u_corr`` is a read-modify-write with
a read-after-write distance of up to three cycles. The sequencer fetches each old
value so that it arrives with its lane result, and writes every element of a block
once. The write-backs of two blocks never overlap (an assertion in the sequencer
checks it), so no address is read within that distance of its write and no bypass is
built. The cancellation updates each remaining code's words of ``u_mf_i`` and
``u_mf_q`` once a stage.

SRAM contents are undefined after power-up and after ``rst_n``. Antenna 0 therefore
writes rather than accumulates, and the channel estimates must be written again
after a core reset. Between slots the channel estimates are kept, because a slot
only reads them.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks below are asynchronous to each other. Every signal that crosses
between them goes through a two-flop synchronizer (``jd_sync``) or is qualified by a
synchronized handshake.

===========  ============  =================  ============  =================  ================
Clock        Port          Functional period  Shift period  Setup uncertainty  Hold uncertainty
===========  ============  =================  ============  =================  ================
``clk``      ``clk``       12.8 ns            50 ns         0.4 ns             0.05 ns
``reg_clk``  ``reg_clk``   20 ns              50 ns         0.6 ns             0.05 ns
===========  ============  =================  ============  =================  ================

``reg_clk`` clocks only the register port's handshake (``jd_reg_port``). The
register file itself runs on ``clk``.

7.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both
are active low, assert asynchronously and release through ``jd_reset_sync``, a pair
of flops that release on the second rising edge of their clock. The core uses
``rst_core_n`` (``rst_n`` on ``clk``) and the register port uses ``rst_reg_n``
(``reg_rst_n`` on ``reg_clk``). The register port also carries a copy of the core
reset, ``core_rst_reg_n`` (``rst_n`` on ``reg_clk``), which keeps a request from
being acknowledged while the core is in reset. It asserts at any time, so one flop
alone samples it, the one that drives ``reg_ack``, and the rest of the handshake
follows that flop one edge later. In test mode each synchronizer passes its reset
port straight through.

The effect of each reset is summarized in the table below. The interface gives the
value of every port during reset and what each port accepts.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 14

   * - Part
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - Both
   * - Slot in progress
     - Abandoned, no further symbol
     - Continues
     - Abandoned
   * - Registers
     - Reset to their reset values
     - Unchanged
     - Reset
   * - SRAM contents
     - Undefined
     - Unchanged
     - Undefined
   * - ``slot_busy``
     - High until the core has left reset
     - Unchanged
     - High
   * - ``smp_ready``, ``sym_valid``
     - Low
     - Unchanged
     - Low
   * - Channel-estimate writes and strobes
     - Dropped without a flag
     - Unchanged
     - Dropped
   * - Register handshake
     - A pending request waits and is performed after the core leaves reset.
       ``reg_ack`` is never cleared by ``rst_n``.
     - Returns to IDLE with ``reg_ack`` low. A request in flight may or may not
       be performed.
     - Both effects

Either reset may be asserted at any time and for any length above its minimum.
Both clocks must run during reset. The minimum lengths below are long enough for
every clock, pipeline and handshake that the reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every ``clk`` flop with a reset clears at once, but the SRAM wrappers'
       request registers have none. The first edge in reset loads a deselected
       request from the engines, the macro takes it at the second, and the read
       capture settles at the third. Four cycles leave one edge of margin.
   * - ``rst_n``
     - 3 ``reg_clk`` cycles
     - The reset drops the core's acknowledge at once. That level must pass the
       two-flop acknowledge synchronizer on ``reg_clk``, with one more edge for a
       first stage that resolves late, before ``core_rst_reg_n`` starts to
       release. In the functional mode this is the longer of the two (60 ns
       against 51.2 ns).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The reset drops ``req_to_core`` at once. The drop must cross the two-flop
       request synchronizer on ``clk``, with one edge of late resolution, and
       the core's acknowledge then falls one edge later. That takes at most
       4 ``clk`` cycles (51.2 ns) against 80 ns, so the acknowledge synchronizer
       samples a low level when it is released.

When both are asserted together, each must meet its own minimum. At power-up both
are asserted together.

The core leaves reset in a fixed number of edges. If ``rst_n`` rises clear of a
``clk`` edge, ``rst_core_n`` releases at the second ``clk`` edge after the rise and
``slot_busy`` falls at the third (both one edge later if the first synchronizer stage
resolves late). ``slot_busy`` comes from a flop that ``rst_core_n`` sets
asynchronously, so it is high while ``rst_n`` is asserted and while the core leaves
reset. This keeps a channel-estimate write or a strobe in the first cycles after a
reset from being lost without a trace, because the master sees ``slot_busy`` high.

7.3 Modes and scan
------------------

The block has the two modes below, selected by static ports. They are the names
used in the constraints and the sign-off limits.

========  =============  ===========  ==========================================
Mode      ``test_mode``  ``scan_en``  Clocks
========  =============  ===========  ==========================================
func      0              0            ``clk`` 12.8 ns, ``reg_clk`` 20 ns
shift     1              1            both 50 ns
========  =============  ===========  ==========================================

Scan is full. Every flop except the stages of the synchronizers (``jd_sync`` and
``jd_reset_sync``) is a scan flop. Chains 0 to 7 hold the ``clk`` flops and chain 8
the ``reg_clk`` flops, so no chain crosses a clock domain. Scan input i and scan
output i belong to chain i. The chains are stitched by location after a first global
placement. ``scan_out`` is tied low in the RTL and is connected to the last flop of
each chain in the layout. ``scan_en`` gets its own buffer tree. In run place-14 the
layout swapped 14,641 flops for scan flops and kept the 10 synchronizer stages
plain. Chains 0 to 7 held 1,820 or 1,821 flops each and chain 8 held 79. From
release 1.2 the chains also hold the 234 spare flops, so chains 0 to 7 hold 1,849 or
1,850 flops each (section 9.7.4).

The units that idle for long phases have their own clock gate: the response
generator, each lane, the pivot unit, the selector and the sample window. A gate is
a ``sky130_fd_sc_hd__sdlclkp_4`` behind ``jd_clock_gate`` with its test enable on
``scan_en``, so every gated clock runs during shift. Each of the eight gates (one
for each of the four lanes) takes the root clock, so no path has two clock gates in
series. The layout copies each gate at the leaves of its unit's registers (section
9.5.1).

Release 1.4 adds register gates, listed below. Every gate takes the root clock,
and a group of registers that stands behind a unit's gate gets no gate of its own
unless it leaves that unit's gate and takes the unit's enable into its own, so no
register passes two gates. Synthesis infers a gate for each group of at least 16
flops behind one enable (one gated leaf's load, section 9.5.4) where its own timing
finds the enable early enough, and ties the gate's test enable low. The scan stage
joins the test enable of every gate to ``scan_en``. Every gate of the final
netlist is written in the RTL or inferred by synthesis, and the equivalence check
takes synthesis' record of the inferred ones.

==========================================  ======  ======  ===============================================
Gates                                       Count   Source  Enable
==========================================  ======  ======  ===============================================
Unit gates                                  8       RTL     the unit's work, as above
SRAM port gates                             20      RTL     the port's chip-select register, inverted
SRAM request gates                          20      RTL     the port's request input
Lane accumulator gates                      16      RTL     the lane's enable, an op and its accumulator
Lane read gates                             4       RTL     the lane's enable and a read leaving the lane
SRAM read-data gates                        32      synth.  the port's read register, for 16 bits each
==========================================  ======  ======  ===============================================

Synthesis found the enables of the lanes' accumulators and of the wrappers'
request registers late on its own estimate, which leaves the buffering of nets of
high fan-out to the layout, so those gates are written in the RTL (run power-3).

8 Long-life grade
=================

The grade tightens the installed kit at build time and never loosens it. A script
in the flow (``flow/grade.tcl``) writes run-time copies of the kit's Liberty files,
for the standard cells at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 and for the
SRAM's typical view, with every ``max_transition`` capped at 0.8 ns. The SRAM copy
keeps the kit's 0.04 ns on the address and mask pins, and sign-off reads it. The
layout flow reads a second copy, in which these pins are held to 0.10 ns (section
10.2). The constraints of every mode apply the rules below.

============================================  ===========================================================
Rule                                          Value
============================================  ===========================================================
Derate on cell delays, late                   1.113 (1.05 for OCV times 1.06 for end of life), every corner
Derate on net delays, late                    1.05
Derate on cell and net delays, early          0.95
Derate on the SRAMs, slow corner              2.25 late, 0.90 early (estimate, below)
Derate on the SRAMs, typical corner           1.166 late, 0.90 early
Derate on the SRAMs, fast corner              1.166 late, 0.60 early (estimate, below)
Maximum transition, data                      0.8 ns
Maximum transition, clock                     0.4 ns
Maximum transition, SRAM address, mask pins   the kit's 0.04 ns, kept (not met, section 10.2)
============================================  ===========================================================

The late derate also applies to the capture clock path of hold checks, which only
adds pessimism.

The SRAM macros have only a typical view, so their derate must carry the step from
the typical to the slow or fast corner as well as OCV and aging. A flat 10% on the
typical view does not represent the slow corner. The step is therefore taken from
the kit's standard cells, which have all three corners. For each representative arc
the grade script computes the delay of one stage in a chain of identical cells at
fanout four, with the input transition iterated until it equals the stage's own
output transition at that corner, as the timer would see it. The ratios it reports
are listed below (run ``tclsh flow/grade.tcl``, report ``build/grade/sram_derate.rpt``).

=====================  =====  =====
Arc                    ss/tt  ff/tt
=====================  =====  =====
dfxtp_1 CLK to Q       1.989  0.636
inv_1 A                1.713  0.677
nand2_1 A              2.021  0.639
nand2_1 B              2.014  0.648
nor2_1 A               1.887  0.645
nor2_1 B               1.890  0.645
=====================  =====  =====

The worst arc sets each bound. The slow-corner late derate is 2.021 x 1.05 x 1.06 =
2.249, set as 2.25, and the fast-corner early derate is 0.636 x 0.95 = 0.604, set as
0.60. The other entries take the 10% that a typical-only view needs at least (0.90
early, and 1.10 x 1.06 = 1.166 late). The late derate also scales the macro's setup
times. The early derate is not applied to its hold times, whose table values are
negative, because a factor below 1 would make them easier.

These derates rest on the assumption that the macro's periphery scales with voltage
and temperature like the kit's logic cells. The bit cells' read current and the
sense timing may scale differently, and no slow or fast view of the macro exists to
check against. The derates and every SRAM timing figure that rests on them are
therefore estimates.

9 Floorplan, clock tree and power
=================================

9.1 Outline
-----------

The outline is a rectangle of 1.4:1, wider than tall, sized so that the synthesized
netlist with scan gives 46% utilization at the floorplan. Utilization is the
standard-cell and macro area over the core area, with the cell area taken from the
synthesized netlist and the cost of the swap to scan flops added. The table below
derives the outline of the frozen netlist (run place-14) from the floorplan report.

=========================================  =================================================  ==================
Quantity                                   Derivation                                         Value
=========================================  =================================================  ==================
Standard cells                             synthesized netlist, 67,352 cells                  0.763 mm2
Scan flops, added area                     14,641 flops swapped                               0.092 mm2
Macros                                     10 x 683.1 um x 416.54 um                          2.845 mm2
Core area                                  (0.763 + 0.092 + 2.845) / 0.46                     8.04 mm2
Core width                                 sqrt(8.04 x 1.4), on the site grid                 3,355.70 um
Core height                                8.04 mm2 / 3,355.70 um, on the row grid            2,396.32 um
Aspect and utilization                     3,355.70 / 2,396.32, at the floorplan              1.400, 46.0%
Die                                        core and about 20 um on every side                 3,395.26 x 2,434.40 um
=========================================  =================================================  ==================

The plan's outline of 3,140 um by 2,245 um was an estimate from about 0.40 mm2 of
cells, which was the plan's 36,000 cells. The synthesized cells with scan take
0.855 mm2, so the core grew to 3,355.70 um by 2,396.32 um at the same aspect and
utilization.

The RTL is frozen as of commit 668eedc, whose netlist the table above derives. The
outline is fixed from then on: the floorplan script takes the core of 3,355.70 um by
2,396.32 um (8.041 mm2) from its settings rather than from the netlist, and the die
is 3,395.26 um by 2,434.40 um (8.265 mm2). A later change of the RTL needs a reason
from a report, a review or a failing test, and is recorded with it.

9.2 Macro placement
-------------------

The ten macros stand in two rows of five, along the north and south edges, with the
logic in the band between them. Data flows from west to east.

==========  ==============================================================
Row         West to east
==========  ==============================================================
North       ``u_corr``, ``u_fact0``, ``u_fact1``, ``u_fact2``, ``u_fact3``
South       ``u_che0``, ``u_che1``, ``u_resp``, ``u_mf_i``, ``u_mf_q``
==========  ==============================================================

Unrotated, five macros need 3,415 um, more than the core is wide, so every macro is
turned by 90 degrees and stands 416.54 um wide and 683.1 um tall. The north row is
placed R90 and the south row MYR90, its mirror image about the row's axis. Either
way the port-0 address and clock edge faces the band and the port-0 data edge faces
east. The port-1 data edge, with ``clk1``, faces west, and the edge with port 1's
select and five of its address pins faces the core edge.

Each macro row stands 62.56 um off the core edge, the least channel width of 60 um
rounded up to whole rows (23 rows). The edge channel between holds 22 full-width
rows with taps, because the macros' 2 um halo cuts the 23rd. The drivers of the
port-1 pins on each macro's outer edge stand there beside their pins (section 6.1),
and the north port registers stand in it below their pins (section 9.3). Up to run
place-8 the macros stood flush with the core edge, and those drivers stood 80 to 119
um from their pins in the channels beside the macro (section 10.2). The edge
channels leave the outline unchanged and come out of the band's height, 125 um in
all (run place-9 against run place-8, on one netlist).

Each port-0 data edge faces a channel of at least 150 um that holds that port's read
and write registers, and the west edge keeps at least 60 um. The width that the row
leaves over is shared equally among the six channels. A strip of 40 um beside each
macro edge that carries data pins is kept for the SRAM registers, and a soft
placement blockage covers the rest of each channel in the macro rows. The table
below gives the sizes of run place-14.

=========================================  =================================================  ==================
Quantity                                   Derivation                                         Value
=========================================  =================================================  ==================
Macros in a row                            5 x 416.54 um                                      2,082.70 um
Left for six channels                      3,355.70 - 2,082.70                                1,273.00 um
Least widths                               60 um west + 5 x 150 um                            810 um
Shared among the channels                  (1,273.00 - 810) / 6                               77.17 um
West channel                               60 + 77.17                                         137.17 um
Channel beside each port-0 data edge       150 + 77.17                                        227.17 um
Edge channel, each macro row               60 um up to whole rows, 23 x 2.72 um               62.56 um
Band height                                2,396.32 - 2 x (683.1 + 62.56)                     905.00 um
Band area                                  905.00 um x 3,355.70 um                            3.04 mm2
=========================================  =================================================  ==================

The macros are placed on the site grid, so the west channel measures 137.08 um and
the others 227.00 to 227.46 um. The band holds 0.855 mm2 of cells before buffers and
taps, about 28% of its area. The floorplan script places macros, pins, taps and
blockages by query from these tables, and the CI floorplan check holds the placed
design to them (section 11).

The units themselves are left to the placer, which keeps the plan's west-to-east
order only in part. The table below gives, for run place-14, the median distance of
each unit's registers from the core's west edge. The logic lies between 0.5 and 2.75
mm, and the rest of the band holds little but buffers and the port registers at the
west and east pins.

=====================  ===============  ==========================================
Unit                   Median           Note
=====================  ===============  ==========================================
Register file          0.64 mm          register port at the north pins, 0.67 mm
Response generator     0.89 mm
Sample intake          0.98 mm          port registers at the west pins
Sequencer              1.56 mm
MAC lanes              1.63 mm
Pivot unit             2.10 mm
Selector               2.37 mm
Symbol output          2.66 mm          output registers at the east pins
=====================  ===============  ==========================================

9.3 Pins
--------

Every port except the clocks, the resets, the test ports, ``slot_strobe`` and
``sym_ready`` has a register of its own at the block boundary. The pins are placed
by edge as below, the west and east pins on met3 and the north and south pins on
met2.

=======  ============================================================  ====  ==========================================
Edge     Ports                                                         Pins  Span
=======  ============================================================  ====  ==========================================
West     ``smp_*`` (29), ``che_*`` (43)                                72    the band's height, less a row at each end
East     ``sym_*``                                                     38    the band's height, less a row at each end
North    ``slot_strobe``, ``slot_busy``, ``reg_*`` (75), ``reg_clk``,  79    channel between ``u_corr`` and ``u_fact0``
         ``reg_rst_n``
South    ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,  22    channel between ``u_che1`` and ``u_resp``
         ``scan_out``
=======  ============================================================  ====  ==========================================

Within its span the layout's pin placer chooses each pin's place. The north and
south pins reach the band through the 227 um channel of their macro row. Left to
itself the pin placer packs the 79 north pins at one end of their channel, too close
together for their registers to stand within 50 um. Every pin is therefore held to
a least pitch of six routing tracks (2.76 um on met2), the largest that still fits
the north pins in their channel, which spreads them over it.

Each port's own register but the ``slot_busy`` flop stands within 50 um of its pin,
measured from the pin to the register's centre. The flow finds that register by
query, as the register whose data input the port drives, or whose output drives the
port, through repeaters only. Before global placement it seats the register on the
free sites nearest the pin and holds it there, so that the placer draws the logic
behind it towards the pin, and releases it to legalization afterwards.
``slot_strobe`` and ``sym_ready`` enter logic before any register, because a strobe
is judged in its own cycle and the slot ends with the last symbol's transfer
(interface, section 5).

The ``slot_busy`` flop is left to the placer. Three ports reach it through logic:
``slot_strobe`` from the north, ``smp_valid`` from the west (a strobe is judged
against a sample discarded in its own cycle) and ``sym_ready`` from the east. Held
at its north pin in run place-10, the flop drew the sequencer's strobe logic north,
and the paths from ``smp_valid`` into the sequencer missed their budget by 0.379 ns
at placement. The same netlist with the flop left to the placer (run place-10b) met
those paths with 0.214 ns. The run record "Edge channels and port registers" gives
the paths.

The port registers of run place-14 are summarized in the table below, from the
placement with ideal clocks and wires estimated at the max RC corner.

==============================================  ============================================
Figure                                          Run place-14
==============================================  ============================================
Port registers held at their pins               184, all within 50 um, farthest 33.8 um
``slot_busy`` flop from its pin                 1,184 um, 3.58 ns of slack through the pin
Worst setup slack through a port pin            0.157 ns (``smp_valid`` into the sequencer)
Worst setup slack through a port register       0.988 ns (the ``slot_busy`` flop)
==============================================  ============================================

The hand-off abstract opens each signal pin's layer from the pin to the die's
edge and by the layer's wide spacing on either side (integration notes), and no
metal of another net may lie in that window. Once the clock trunks are frozen,
the route obstructs each window less its pin on the pin's layer and routes the
port nets with wire in a window again. The routed repair that follows holds data
pins to 0.60 ns, because its own extraction read a long net's transition 23%
below the 0.924 ns of sign-off's (run signoff-9). The obstructions are taken out
before the final database is written.

9.4 Power
---------

Power uses met1 rails, met4 straps running north to south and met5 straps running
east to west. Turned by 90 degrees, each macro's met4 ring sides run east to west,
parallel to the met5 straps, so a met5 strap is laid over each of a macro row's two
ring sides and joined to them by vias. A met5 pair also runs along the middle of
each edge channel, where the met4 straps over the macro columns end. The supply is
fed only at the ends of the met5 straps on the west and east edges, where the chip's
grid meets the block. Tracks on met4 and met5 are reserved for the clock trunks
before the straps are placed. The straps are derived in section 9.6.

9.5 Clock tree
--------------

The ``clk`` tree of release 1.1 is drawn by the flow from the pin down to the leaf
cells, as sections 9.5.1 to 9.5.5 describe. Every net above the leaf cells is a
trunk net. It has one driver, lies on a corridor that the grid keeps free of straps
(section 9.6.4), and is routed on met4 or met5 at double width and double spacing.
Every register and SRAM clock pin is reached from the pin through six inverters and
one leaf cell. ``reg_clk`` has a small tree of its own from its pin at the register
port.

This distribution was first built and routed as a trial (section 9.5.7), and
release 1.1 adopts it with the corrections of the design review (design review,
section 4). The layout of releases 1.0 and 1.0.1 carries the earlier tree of
section 9.5.6, on the grid without the channel corridors.

9.5.1 Structure
~~~~~~~~~~~~~~~

The stages of the tree are listed in the table below, from the pin down. The cells
from the first level to the taps are placed as ``clkinv_16`` and may be sized down
to ``clkinv_8`` or ``clkinv_4`` (section 9.5.2).

=============  ==================================  ==========================================  ===================================
Stage          Cells                               Placed                                      Drives
=============  ==================================  ==========================================  ===================================
Root           one ``clkinv_16``                   in the first core row, its input beside     the climb to the hub
                                                   the ``clk`` pin
Hub            one ``clkinv_16``                   on the band's southern quarter row, 60 um   the six first-level cells
                                                   west of the core's centre
Level 1        six ``clkinv_16``, three a side     together at the hub's x, half way between   up to four second-level cells each
                                                   the quarter row and the band's middle
Level 2        ``clkinv_16``, one per area         at the arm point of its side, on the        the third-level cells of its area
                                                   band's middle 210 um from the hub's x
Level 3        ``clkinv_16``, one per tap group    at its area's point, a corridor crossing    the taps of one group
                                                   or the area's centre
Tap            ``clkinv_16``, one per leaf group   at the centre of its leaf group, or moved   the leaf cells of its group
                                                   toward the arm point
Leaf           gate copy (``sdlclkp_4``) or        in its cluster, or at its SRAM pin          the clock pins of its cluster
               clock buffer (``clkbuf_16``,
               ``clkbuf_4`` at an SRAM pin)
=============  ==================================  ==========================================  ===================================

The ``clk`` pin lies on the south edge, in the channel between ``u_che1`` and
``u_resp``. The root's net climbs that channel on the met4 corridor of the pin's
column to the band's southern quarter row (y = 990.95 um, section 9.6.4), and runs
on met5 along that row to the hub. The hub stands on the quarter row rather than
at the band's middle because the climb to the middle exceeded its load budget in
the trial (section 9.5.7). The first-level cells stand at the hub's x, and each of
them drives the second-level cells of its share at its side's arm point. The three
shares of a side stand a strap pitch (54.4 um) apart north to south, so that the
first-level nets do not run side by side.

The hub's x divides the tree into a west and an east side. Each side has three
first-level cells, and each of them drives at most four second-level cells, so a
side takes at most twelve second-level nets. The flow stops if a side needs more.
The western half of the core needs more second-level nets than the eastern half,
so the hub, and with it the line between the sides, stands 60 um west of the
core's centre (x = 1,697.6 um from the die's lower left corner). Six first-level
inputs load the hub's net with about 0.245 pF of pins, against 0.286 pF for the
trial's seven, which leaves about 0.05 pF of its 0.30 pF budget to the wire.

The three tree levels run on the following corridors:

* met5 along the band's middle and its two quarter heights,
* met4 at the eighths of the core width within the band and over the ``clk`` pin,
* met4 in the middle of every macro channel, through both macro rows and the edge
  channels.

The corridors of the macro channels give the register strips of every channel a
reserved track, and reach the port-1 SRAM clock pins (``clk1``, on met4), which lie
on each macro's west edge about 654 um beyond the band.

Clock pins are grouped by unit as well as by place, so that the paths between the
registers of one unit share the tree below the hub. A unit is the top-level
instance that holds the register or SRAM. The grouping follows the rules below.

* Each unit takes the side of the hub's x where most of its clock pins lie. A
  clock pin within 300 um of the hub's x follows its unit to that side, and a pin
  farther out stays on its own side.
* The registers behind each clock gate form one domain, and the ungated registers
  form one domain for each unit, so an ungated leaf cluster holds the registers of
  one unit. The registers behind a clock gate take the unit of most of that gate's
  clock pins.
* Each quarter of the core (a side and a half of the band) is built on its own up
  to the second level. Its leaf clusters are packed by load into tap groups, the
  taps into areas, and each area gets one second-level cell.
* The second-level cells of both halves of a side are ordered by the bearing of
  their main unit from the arm point. The two cuts between the side's three
  first-level cells fall where the fewest units are split, and the shares are then
  kept as even as that allows.

The band's middle therefore divides only the second-level areas. A unit too large
for one first-level cell spans two or more. The tree stage prints the cells of each
level, the second-level nets and units of each first-level cell, and the
first-level cells above the clock pins of each unit.

Every gated register is clocked through a copy of its unit's clock gate (section
7.3) at its own leaf, and every other register through a clock buffer. Gated and
ungated registers therefore stand the same number of cells below the hub, and no
path passes two gates. Each of the twenty SRAM clock pins (``clk0`` and ``clk1`` of
every macro) has a leaf cell of its own beside the pin. A leaf cluster is sized so
that its leaf cell holds the clock-pin slew to the sign-off's limit of 150 ps at the
typical corner. Section 9.5.4 gives the cluster loads.

9.5.2 Nets and balance
~~~~~~~~~~~~~~~~~~~~~~

Each trunk net has one driver, and its taps lie at equal wire length from it. No
net carries a stem from a common node out to distant taps, because every tap would
then see the wire of the others. The trial trees of that shape broke the clock
transition (run record "Clock tree", section 3). Every level is driven by one cell
per branch, so that no net carries more than its budget.

The branches are balanced by the positions of the taps and by the size of the cells,
never by strings of delay cells. A string of abutted delay cells has no wire on
met4 or met5 between them and fails the trunk report.

The tree is sized twice. At the tree stage, level by level from the first level
down to the leaves, each cell takes the size of its family that brings the latest
clock pin below it nearest to the 97th percentile of its level. The families are
``clkinv_16`` to ``clkinv_4`` for a trunk cell, the clock buffers and single clock
delay buffers for a buffer leaf, and ``sdlclkp_4`` to ``sdlclkp_1`` for a gate
copy. The trunk wire is estimated there at 0.29 fF/um on met5 and 0.20 fF/um on
met4, as routed trunks measured. A trunk cell takes only a size whose load budget
holds its net's load with a margin of 30%, and keeps its transition within
0.35 ns. A leaf cell keeps its transition within 0.22 ns at the
slow corner, because at 0.26 ns gate copies were sized down to ``sdlclkp_2`` and
``sdlclkp_1`` and a lane's clock pins reached 169 ps at the typical corner (run
clock-2).

Once the trunks are routed and repaired (section 9.5.3), the leaf cells are sized
again by the same rule on the extracted trunks, at the slow corner without the
grade's derates, now within 0.20 ns. The layout tool's extraction read a leaf
0.215 ns that sign-off's parasitics read 0.233 ns, and that leaf's two clock pins
reached 152.5 ps at the typical corner (run signoff-14); the leaf cells' typical
transitions are up to 0.66 of their slow ones on the same wire, and 0.150 / (1.08 x
0.66) is 0.21 ns. Only the resized cells move, and their nets are routed again
with the tap nets first, before the trunks are frozen. From release 1.4 the
third-level cells and the taps are sized again in the same way ahead of the leaves
(section 9.5.8); the other trunk cells keep the sizes of the tree stage.

From the pin to the taps the tree has six inversions, and the leaf cells do not
invert, so every clock pin takes the rising edge of ``clk`` as its own. The flow
counts the inversions from the ``clk`` pin to every clock pin once the tree is
drawn, and stops on an odd count, which would clock every register on the falling
edge.

9.5.3 Routing of the trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router gives no met5 guide to a net under the double-width rule,
whatever the rule's width and spacing, and the trunks then fall to met3 (run record
"Clock tree", section 1). The trunk nets are therefore routed globally without the
rule but held to met4 and met5. For the detailed route they take the rule back and
are routed ahead of every other net, while met4 and met5 are still free. The taper
at each pin is then widened to double width where the design rules allow. The
corridors are reserved before the straps are placed (section 9.6.4).

A trunk net whose wire still runs at default width past its pin access after the
widening is taken out and routed again among the finished routing, ahead of the
nets at its pins, and its tapers are widened once more. This trunk repair runs at
most twenty rounds (ten up to release 1.4's run signoff-14, whose second repair
swung between 1 and 17 failing nets and kept one) and ends with a verdict. It
either states after how many rounds no trunk net was left tapered, or stops after
the last, goes back to the round with the fewest and names the nets still tapered,
which then fail the trunk report.

The detailed route stage runs in the order below.

1. The trunk nets are routed first and the other nets after them.
2. The tapers are widened and the trunk repair runs.
3. The leaf cells are sized again on the extracted trunks (section 9.5.2), their
   nets are routed again, the tapers are widened and the trunk repair runs again.
4. The trunks are frozen. The database is saved, the trunk nets are marked
   dont_touch and the cells on them are locked.
5. Timing, hold and transitions are repaired on extracted wires, in rounds that
   route the changed nets again.
6. Fillers are placed, the cells on the trunks are released and the final database
   is written.

From the freeze on, every detailed route sees each trunk net as special wiring of
the same shapes, which the router leaves in place. The net's routed wire is set
aside for the route and put back after it, so extraction and timing see the routed
trunks. This is needed because the router moves routed trunk wire to make way for
other nets, whatever its wire type or dont_touch. The trunk wiring check (section
9.5.5) compares the trunk nets of the final database with those of the database
saved at the freeze.

9.5.4 Budgets
~~~~~~~~~~~~~

The budgets below hold at the slow corner, ss, 1.60 V and 100 C, without the
grade's derates, as the clock report measures them (section 9.5.5).

==================================================  ==================================================================
Item                                                Budget
==================================================  ==================================================================
Load of a trunk net, wire and pins, extracted       0.30 pF behind a ``clkinv_16``, 0.20 pF behind a ``clkbuf_16``
Transition at every trunk pin                       0.35 ns
Wire of the port's net, pin to root                 3.4 fF
Mean load of the trunk nets from the root to a tap  0.23 pF
Clock-pin slew, typical corner                      150 ps, held by the size of the leaf clusters
Insertion delay from the tables                     3.1 ns, leaving 0.4 ns of the 3.5 ns limit to the routing
Skew                                                0.25 ns leaf cells, 0.20 ns tree, 0.15 ns held back, 0.6 ns in all
Load mismatch of sibling trunk nets                 54 fF
==================================================  ==================================================================

The load budgets and the transition of 0.35 ns at every trunk pin are the flow's
sizing targets. The flow groups the sinks and sizes each level by them, and the
trunk report prints every net's load, budget and worst transition and counts the
nets over them. They are not limits, and a net over them does not fail the report.
A trunk net is held only to the limits of section 9.5.5.

Each budget rests on the tables generated below. The load budget keeps every trunk
input within the slew budget, because a ``clkinv_16`` reaches 0.35 ns only beyond
0.30 pF and a ``clkbuf_16`` only beyond 0.20 pF. The tree uses the ``clkbuf_16``
only as a leaf, whose clusters stay below that. The wire that a net can carry is
set by its extracted load, not by its length, because routed trunks have carried
0.28 to 0.33 fF/um with their vias and tapers, against 0.26 fF/um for plain
double-width met5 and 0.12 fF/um for met4.

The climb is the longest trunk net. It holds its budget only at its layers' own
extracted capacitance and would exceed it at the routed trunks' average, so its
extracted load is the first figure of the trunk report to confirm. The tables
below take the climb to a hub at the core's centre, where the plan first placed
it. The climb of release 1.1 ends on the quarter row, about 226 um lower and 60 um
nearer the pin's column, so their climb loads are upper bounds for it.

The driving cell that the constraints set on the ``clk`` port gives the root's
input an edge that reaches the slew budget with 3.4 fF of wire on the port's net.
The root therefore stands in the first core row with its input beside the pin, and
the port's net is a run of about 20 um from the die edge to the core.

With every trunk net at 0.30 pF, the path reaches the clock pins 0.09 ns inside the
insertion limit. The tree of runs cts-4 and route-1 came out 0.66 to 0.93 ns longer
once routed than its estimate, because its trunks carried 60 to 80% more
capacitance than estimated (run record "Clock tree"). Here the loads are extracted
ones, and the routed tree adds to the tables only the wire's resistance, the vias
and the tapers. The trunk nets from the root to any tap must still average at most
0.23 pF, which puts the tables at 3.1 ns and leaves 0.4 ns of the limit to these.

The skew limit is shared among the leaf cells, the tree and the routing. The leaf
cells differ by kind and cluster load, and an SRAM leaf drives a single pin, yet
their spread stays within the leaf share. The tree's share, spread over the five
stages from the hub to the taps, gives the load mismatch allowed between sibling
nets. The rest is held back for the difference between the routed tree and these
estimates.

.. include:: clock_budget.rst

9.5.5 Checks and records
~~~~~~~~~~~~~~~~~~~~~~~~

The figures of section 9.5.4 are estimates from the cell tables. They are measured
on the routed and extracted tree of the final database, and the run record "Clock
tree" holds the measurements, with the stages of the worst path set against the
path table above. The checks below hold the tree to the specification's limits and
report it against its budgets. The trunk report, the wiring check, the clock
report and the failing cases of the wiring and parity checks run in ``make
signoff``. The common clock report runs on its own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it holds
   * - Parity check of the flow
     - Six inversions from the ``clk`` pin to every clock pin, or the flow stops
       (``flow/clock_parity.tcl``). Its failing case takes the hub and the first
       tap out of copies of the tree stage's database, and the check must stop on
       each copy and count and name the clock pins below the cell taken out and
       no others (``make check-parity-fails``).
   * - Tree stage counts
     - The cells of each level (six first-level cells), the second-level nets and
       units of each first-level cell, and the first-level cells above the clock
       pins of each unit, printed by the flow, which stops when a side needs more
       than twelve second-level nets.
   * - Trunk repair verdict
     - The number of rounds after which no trunk net was left tapered past its pin
       access, or the nets still tapered after the last round, printed by the
       flow.
   * - Trunk wiring check
     - Every trunk net's wire rectangles and vias in the final database equal to
       those of the database saved when the trunks were frozen. A net also fails
       when it stands in one database only or has no wire
       (``flow/check_trunk_wiring.tcl``, ``make check-trunk-wiring``). Its failing
       case passes the final database against itself and must fail copies with
       one trunk segment moved by a track and with one trunk wire taken off and
       another net renamed, on those nets alone (``make
       check-trunk-wiring-fails``).
   * - Trunk report
     - Every trunk net of the final database by its layers, width, load and worst
       transition at the slow corner on sign-off's parasitics. A net fails on the
       three terms below. Its load against the budget of its driver and its
       transition against 0.35 ns are counted apart and never fail it
       (``flow/report_trunks.py``, ``make check-trunks``).
   * - Clock report
     - Insertion delay and skew from the ``clk`` pin at the slow corner, SRAM
       clock pins included, the worst transition at a clock pin, a clock
       gate's pin and a trunk pin at the slow corner, and the worst slew at
       the register and SRAM clock pins at the typical corner, against 3.5 ns,
       0.6 ns, 0.4 ns and 150 ps, on the final database. The figures are
       taken on sign-off's parasitics and set beside those of the layout
       tool's own extraction (``flow/report_clock.tcl``, ``make clock-report``).
   * - Common clock report
     - The last cell shared by the launch and capture clock paths of the
       worst 1,000 setup paths at the slow corner and hold paths at the fast
       corner on sign-off's parasitics, by level of the tree, with the unshared
       clock path below it and its cost under OCV and the aging derate
       (``flow/report_common_clock.tcl``, ``make common-clock``). It is a
       record and has no verdict. It shows how far the grouping by unit keeps
       the worst paths below the hub, against release 1.0's tree (run clock-1).
   * - Floorplan check
     - Every corridor of section 9.5.1 free of straps (section 9.6.4).
   * - Sign-off electrical check
     - The clock transition of 0.4 ns at the slow corner and the clock-pin slew of
       150 ps at the typical corner.

The clock report leaves the grade's derates out, because timing applies them to
the launch and the capture clock alike.

A trunk net fails the trunk report on any of the following terms:

* layers: wire on a layer other than met4 or met5 beyond its pin access,
* width: wire on met4 or met5 at other than double width and double spacing beyond
  its pin access, or no trunk rule,
* transition: a worst transition over 0.4 ns at the slow corner, rise or fall, at
  its driver or at any of its load pins.

Pin access is the wire below met4, or at default width on met4 and met5, that
joins a pin to the trunk. It may run at most 10 um at a time and 10 um per pin of
the net in all. A net without loads and transitions fails as well, because it was
not measured.

The loads and transitions are taken on the parasitics that sign-off extracts, which
are the hand-off's parasitics of the max RC corner (integration notes, section 1),
and not on the layout tool's own extraction. The layout tool's extraction read 4.8
to 7.5% more capacitance than sign-off's on the layout of release 1.0 (run record
"Hand-off views of release 1.0", section 2), while the tree of run route-50 stood
47 ps inside the transition limit and 52 ps inside the skew limit. The report
also gives each net's load and worst transition on the extraction with which the
flow repairs the routed design, and the difference per net with its worst and
mean. A net over a limit on sign-off's parasitics is mended at its cause (its load
split, side-by-side met5 runs moved apart or to met4, its taps moved), never by
the other extraction's figure.

9.5.6 Tree of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 1.0 (run route-28, the flow of commit e016e06) carries the
tree that the layout tool built below a hub. A clock buffer at the pin drove the
climb to a hub buffer at the middle of the band, round which stood the eight clock
gates and eight region buffers. Below each of these sixteen branches the tool built
a tree of inverters with leaf clusters of up to 300 um, and the flow put clock
buffers in front of the faster branches until each was within 0.10 ns of the
slowest. The table below gives its figures.

========================================  ==============  ==================
Quantity                                  Limit           route-28
========================================  ==============  ==================
Insertion delay, first to last clock pin  3.5 ns          3.08 to 3.47 ns
Mean insertion delay at the clock pins    --              3.32 ns
Skew, SRAM clock pins included            0.6 ns          0.394 ns
Skew of the 20 SRAM clock pins alone      --              0.348 ns
``reg_clk`` insertion delay and skew      3.5 and 0.6 ns  0.77 and 0.006 ns
Trunk wire on met4 and met5               every trunk     47.6% of 98 mm
========================================  ==============  ==================

The router put the horizontal runs of that tree's trunks on met3, so the trunk
report fails on it (``signoff/pending``). Held to met4 and met5 in global routing
(route-29), 99.1% of the trunk wire moved there, but the longer, wider wires took
the insertion delay to 4.05 ns and the skew to 0.69 ns.

9.5.7 Trial and adoption of the distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distribution was first drawn by the flow of commit 6efc530 on the grid with the
channel corridors, and routed in runs route-30 to route-50 (run record "Clock
tree", section 5). The table below gives its best run against the limits and the
budgets of section 9.5.4.

==========================================  =======================  ============================
Quantity                                    Limit or target          route-50
==========================================  =======================  ============================
Trunk wire on met4 and met5 at the rule     every trunk              99.3%, no net over its pin
                                                                     access
Trunk nets over their load budget           none (target)            6 of 214, up to 0.332 pF
Worst transition at a trunk pin             0.4 ns (0.35 ns target)  0.353 ns
Insertion delay at ss                       3.5 ns (3.1 ns est)      2.532 to 3.081 ns
Skew at ss, SRAM clock pins included        0.6 ns                   0.548 ns
Inversions from ``clk`` to every clock pin  six                      six, checked by the flow
==========================================  =======================  ============================

Two of the plan's placements did not hold once routed. The climb to a hub at the
core's centre measured 0.33 to 0.34 pF, because routed double-width met4 carried 0.16
to 0.19 fF/um against 0.12 fF/um, so the hub stood on the band's southern quarter row
(y = 991 um), where the climb measured 0.24 to 0.29 pF. The root's input met the slew
budget only with the root in the first core row beside the pin (0.044 pF, 0.343 ns).

The budgets fail at the top of the tree. Long met5 trunks that run side by side carried
0.36 to 0.40 fF/um, so the first- and second-level nets reach few cells each. The hub
holds at most six first-level cells within 0.30 pF and each of those at most four
second-level cells, while the far areas and the SRAM pins at the die's edges took 22
to 23 second-level nets. Every stage of the worst path took 0.35 to 0.41 ns, at the
top of its budget. A tree that holds every budget would need stronger cells than the
library's, or two more inversions, which the insertion limit does not leave room for.
The layout of release 1.0.1 therefore kept the tree of section 9.5.6.

The trial's flow differed from the design of release 1.1 in the following ways,
which the design review found (design review, section 4):

* The timing repair on extracted wires ran before the taper widening and the trunk
  repair, and nothing timed the tree again afterwards. Runs route-44 and route-46,
  which differ by the trunk repair, moved the earliest clock pin from 2.518 to
  2.486 ns and the skew from 0.529 to 0.582 ns.
* Every clock domain was cut into regions at the band's middle (y = 1,217.2 um) and
  at x = 1,652.3 um, each fed by first-level cells of its own. The lanes and the
  pivot unit straddle both lines, so paths between their halves shared only the
  root, the climb and the hub.
* The sides were split 45 um west of the hub, so the east side needed a fourth
  first-level cell, and the hub drove seven. Their inputs brought the hub's net to
  0.322 pF in route-50.

Release 1.1 adopts the distribution of route-50, with its hub on the quarter row
and its root in the first core row, and with the corrections of the design review
listed below.

* The trunks are routed and repaired first, the leaf cells are sized again on the
  routed trunks, and the trunks are then frozen and held through every later
  detailed route (sections 9.5.2 and 9.5.3).
* The clock pins are grouped by unit, and the cuts between first-level cells fall
  where the fewest units are split (section 9.5.1).
* The hub drives six first-level cells, split at its own x, which stands 60 um west
  of the core's centre (section 9.5.1).
* The block's mean clock arrival, which the chip balances against, is handed over
  as a change from release 1.0.1 (integration notes, section 3).

The load budgets and the stage transition of 0.35 ns became the flow's sizing
targets, and a trunk net fails the trunk report only on the specification's terms
(section 9.5.5). The clock report and the trunk report take their figures on
sign-off's parasitics of the final database.

The table below gives release 1.1's layout (run signoff-7, commit fb9d351) against
route-50. Its figures are taken on sign-off's parasitics, route-50's on the layout
tool's extraction, which read the insertion delay 0.08 to 0.10 ns lower.

==========================================  =======================  ======================  ==================
Quantity                                    Limit or target          signoff-7               route-50
==========================================  =======================  ======================  ==================
Trunk nets failing the trunk report         none                     none of 221             --
Trunk wire on met4 and met5                 every trunk              99.2%                   99.3%
Trunk nets over their load budget           none (sizing target)     none; hub 0.285 pF      6 of 214, up to
                                                                                             0.332 pF
Worst transition at a trunk pin             0.4 ns (0.35 ns target)  0.341 ns (port net)     0.353 ns
Insertion delay at ss                       3.5 ns                   2.474 to 2.885 ns       2.532 to 3.081 ns
Skew at ss, SRAM clock pins included        0.6 ns                   0.411 ns                0.548 ns
Clock-pin slew at tt                        150 ps                   139 ps                  --
==========================================  =======================  ======================  ==================

No trunk net of release 1.1 is over its sizing budget. The nearest are the tap nets
(up to 0.295 pF) and the hub's net (0.285 pF).

9.5.8 Gates at the leaves (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate of the netlist is treated as the unit gates are. Its registers
form one domain, cut within each region into leaves of even load within the gated
budget of 0.040 pF, and the gate itself stands at the first leaf and a copy of it,
with the same enable, at each further leaf. The tree stage forms no enable. Spare
flops stay on ungated leaves.

An SRAM port's gate stands below a leaf buffer of its own. The gate alone was the
pin's leaf cell at first, and the SRAM pins then arrived up to 0.7 ns before the
registers (run power-2), since a gate has no slower size than ``sdlclkp_1`` while
release 1.2 had brought those pins to the registers with its slowest delay buffer.
The leaf buffer takes any size of the buffer family, delay cells included, and is
sized for the arrival at the SRAM pin. The net from the buffer to the gate is a leaf
net and is routed as one.

A spare cluster joins an ungated leaf whole, the nearest within 60 um of the nearest
such leaf that has room for it, and a leaf under 0.025 pF only if it stays under it.
Where none has room, the cluster goes to the nearest leaf of its unit and region,
and that leaf alone is cut again with the cluster in its nearest part. No leaf holds
spare flops alone and no cluster is split.

The leaves of release 1.4 ask for more second-level nets than the 24 that six
first-level cells take at four each. A side with more than twelve lets a first-level
cell take a fifth where its estimated net stays within the inverter's 0.30 pF. After
the trunks are routed, the third-level cells and then the taps are sized again on the
extracted loads, at the load budgets without the tree stage's margin, before the
leaves are.

9.6 Power grid
--------------

.. include:: power_grid.rst

9.7 Spare cells
---------------

Release 1.2 puts clusters of spare cells into the base layers, so that a later
change of function can be made in the metal layers alone, on the release's routed
database and without new base masks. It changes nothing else. The RTL is that of
release 1.0 (section 9.1), and the outline, macros, pins, power grid and clock
distribution are those of release 1.1. A spare cell serves no function until a
change takes it. Its inputs are tied and its output is left open, and it is placed,
legalized, powered, clocked and scanned like every other cell, so that a change
only rewires it.

9.7.1 Clusters
~~~~~~~~~~~~~~

Clusters stand where a change is likely to need cells: spread over the band between
the macro rows, where the logic lies, in the register strips of the macro channels,
and beside the register block, the sequencer and the selector. The spare stage finds
every place by query in the database after global placement. The band and the
channels are taken from the macros' placed boxes, and each unit's centre from its
placed cells.

The band (3,355.70 um by 905.00 um, section 9.2) holds four rows of clusters, row 0
the southernmost. Their grid is derived in the table below.

===============================================  ===========  ==========================================
Quantity                                         Value        Derivation
===============================================  ===========  ==========================================
Outer rows, inset from the band's edges          95.00 um
Row spacing                                      238.33 um    (905.00 - 2 x 95.00) / 3
Column pitch                                     223.71 um    3,355.70 um / 15 columns
Rows 0 and 2                                     15 clusters  at the middles of the columns, the first
                                                              111.86 um from the core's west edge
Rows 1 and 3                                     16 clusters  at the column boundaries, offset by half a
                                                              column, the outer two on the band's ends
Clusters in the band                             62           2 x 15 + 2 x 16
Largest distance from a band point to a cluster  146.75 um    sqrt(111.86\ :sup:`2` + 95.00\ :sup:`2`)
Limit of that distance                           150 um
===============================================  ===========  ==========================================

The spare report measures the distance from the centroids of the placed clusters.
Run signoff-11 measured 148.0 um, at the band's west edge, where the outer
clusters of rows 1 and 3 were legalized inward from the band's ends.

The largest distance is reached on the band's south and north edges midway between
two clusters of an outer row, and at the band's two south corners. Inside the band
no point lies more than 145.4 um from a cluster. Fourteen columns would leave the
edge points 152.9 um from a cluster, over the limit. With 15 clusters in every row,
offset by half a column from row to row, the band's corners would lie 190 to 200 um
from the nearest cluster, so the offset rows take one cluster more each, with the
outer two on the band's ends.

Sixteen further clusters stand outside the grid, as given in the table below.

=================================  ========  ======================================================
Place                              Clusters  Centre
=================================  ========  ======================================================
Channels of the macro rows         12        one in each of the six channels of each row, in the
                                             register strip, 30 um into the channel from the band's
                                             edge and 20 um from the macro edge: west of the first
                                             macro in the west channel, and east of each macro,
                                             beside its port-0 data edge, in the other five
Register block (``u_registers``)   2         40 um apart east to west about the centre of its
                                             placed cells
Sequencer (``u_sequencer``)        1         the centre of its placed cells
Selector (``u_selector``)          1         the centre of its placed cells
=================================  ========  ======================================================

The block thus holds 78 clusters: 62 in the band, 12 in the channels and 4 beside
the units. The register block has two, because a change that software sees passes
through its read multiplexer and its registers. The cells of a cluster are set in
four rows of about a quarter of the cluster's width, centred on its point, and the
placement stage legalizes them with every other cell.

9.7.2 Contents
~~~~~~~~~~~~~~

A cluster holds the 20 cells below: scan flops of the kinds that the registers use,
with and without reset, the simple gates that small changes need, at drive 1 or 2,
and a tie-low and a tie-high cell. The table gives them by function and drive, with
the suffix that names each cell (section 9.7.3).

=========================================  =============  =====  ================
Function                                   Cell           Count  Name suffixes
=========================================  =============  =====  ================
Scan flop with asynchronous reset          ``sdfrtp_1``   2      dfr0, dfr1
Scan flop                                  ``sdfxtp_1``   1      df0
NAND2                                      ``nand2_1``    2      nand0, nand1
NOR2                                       ``nor2_1``     2      nor0, nor1
AND2                                       ``and2_1``     2      and0, and1
OR2                                        ``or2_1``      2      or0, or1
Inverter                                   ``inv_2``      2      inv0, inv1
XOR2                                       ``xor2_1``     1      xor0
AND-OR, two pairs (A22O)                   ``a22o_1``     1      ao0
AND-OR-invert, a pair and one (A21OI)      ``a21oi_1``    1      aoi0
OR-AND-invert, a pair and one (O21AI)      ``o21ai_1``    1      oai0
Buffer                                     ``buf_2``      1      buf0
Tie-low, output LO                         ``conb_1``     1      tielo
Tie-high, output HI                        ``conb_1``     1      tiehi
=========================================  =============  =====  ================

The gates are chosen from the most common functions of the synthesized netlist,
which the generated tables below rank. NAND2, the inverter, A22O, O21AI, NOR2, A21OI
and XOR2 are among its eight most common gate functions, and AND2, OR2 and the buffer
complete the simple gates. A22O takes the place of a two-input multiplexer, because
the netlist holds few multiplexer cells and many AND-OR cells, and a change to the
register port's read multiplexer needs an AND-OR per bit. Flops and full adders are
common in the netlist as well but are not chosen as gates.

.. include:: spare_kinds.rst

The counts and areas of the spares are derived in the table below. The synthesized
netlist is that of the frozen RTL, 66,918 cells as in release 1.1 (run signoff-8).

================================  ============  ===============================================
Quantity                          Value         Derivation
================================  ============  ===============================================
Clusters                          78            62 in the band, 12 in the channels, 4 at units
Cells                             1,560         78 x 20
Flops                             234           78 x 3: 156 ``sdfrtp_1`` with reset and 78
                                                ``sdfxtp_1``
Gates                             1,170         78 x 15
Tie cells                         156           78 x 2
Share of the synthesized cells    2.33%         1,560 / 66,918
Area of a cluster                 176.42 um2    64.86 um of cells (LEF widths) x 2.72 um row
Area of the spares                13,761 um2    78 x 176.42 um2
Share of synthesized cell area    1.80%         0.0138 mm2 / 0.763 mm2 (section 9.1)
Share of the core                 0.17%         0.0138 mm2 / 8.041 mm2
================================  ============  ===============================================

The outline stays as fixed at the RTL freeze (section 9.1), and the spares take
0.17 points of utilization more than the netlist alone. The placement report gives
the utilization with the spares, and the floorplan check holds it to its range
(section 11). The 234 spare flops are clock sinks and scan flops as well (section
9.7.4).

9.7.3 Ties, holds and names
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster ties its own cells. Its tie-low cell drives the net
``spare_<cluster>_lo``, which takes every gate input and the data input (D) of each
flop. Its tie-high cell drives ``spare_<cluster>_hi``, which takes the reset input
(RESET_B) of the two reset flops, so that they stay out of reset. Gate outputs are
left open. A change that takes a spare moves its inputs from the tie nets to their
new nets and connects its output, in metal alone.

The spare gates, the tie cells and both tie nets are marked dont_touch when they are
created, so that no later step (placement, timing, hold and transition repair, the
clock tree or routing) removes, resizes or buffers them. The spare flops are left
unheld until the clock tree is built, because the tree builder stops on a held clock
sink, and are held from then on.

Every spare cell and net carries the prefix ``spare_`` and no other object does.
The names are given in the table below.

================  ========================================================  ===========================
Object            Name                                                      Example
================  ========================================================  ===========================
Band cluster      ``band_R_CC``, row R from 0 (south) to 3, column CC       ``band_1_15``
                  from 00 (west)
Channel cluster   ``chan_s_K`` or ``chan_n_K`` for the south or north       ``chan_n_3``
                  macro row, channel K from 0 (west channel) to 5
Unit cluster      ``registers_0`` (west), ``registers_1`` (east),           ``sequencer_0``
                  ``sequencer_0``, ``selector_0``
Spare cell        ``spare_<cluster>_<suffix>``, suffix of section 9.7.2     ``spare_registers_0_ao0``
Tie nets          ``spare_<cluster>_lo``, ``spare_<cluster>_hi``            ``spare_band_0_00_lo``
================  ========================================================  ===========================

9.7.4 Clock and scan
~~~~~~~~~~~~~~~~~~~~

Each spare flop's clock pin is connected to ``clk`` and its scan enable to
``scan_en`` when it is created. The clock tree groups clock pins by unit (section
9.5.1), and the spare flops belong to no unit. As a group of their own they would
get leaf cells of their own and arrive about 0.12 ns ahead of the other sinks,
which would take release 1.1's skew of 0.411 ns to about 0.53 ns (design review,
section 5). The spare flops therefore join the ungated leaves of the units, no
leaf is to serve spare flops alone, and the three flops of a cluster are to join
one leaf together. Release 1.2 misses both aims where a unit's leaves are cut
again: six leaves serve spare flops alone and nine clusters stand on two leaves
(run record "Early clock branches of release 1.2", section 4).
They take the nearest ungated leaf that has room for them within the ungated load
budget of 0.100 pF, among the leaves whose nearest clock pin lies within 60 um of the
nearest such pin. Where none has room, they join the sinks of the nearest ungated
leaf's unit and region, whose leaves are then cut again within the same budget.

The ungated leaves are packed close to their budget, which holds the clock-pin slew
at tt, and the spare flops stand about 90 um (median) from the nearest ungated
register. Not every cluster therefore finds room, and the leaves cut again come to
more leaves than before. The tree stage prints the counts, which are compared with
release 1.1's in the run records. The plan's aim that the tree adds no leaf cell for
spare flops is not met, but the added leaves are ordinary ungated leaves of their
units, loaded within the same budget. The tree also cuts the taps of each quarter
into areas from twelve starting points and keeps the cut with the fewest areas,
because each area takes a second-level net and a side of the hub takes at most
twelve (section 9.5). The clock report lists the spare flops' arrivals apart from
the other clock pins and counts them in insertion delay and skew.

The spare flops are created before the chains are stitched, so stitching by location
places them in chains 0 to 7 among the other ``clk`` flops. The chains of release
1.2 are given in the table below, beside those of release 1.1 (run signoff-7).

===================  ===============  =========================================
Chain                Release 1.1      Release 1.2
===================  ===============  =========================================
0 to 7, ``clk``      1,820 or 1,821   1,849 or 1,850, (14,562 + 234) / 8
8, ``reg_clk``       79               79
Scan flops           14,641           14,875
===================  ===============  =========================================

A change that takes a spare flop rewires its data, reset and clock pins but not its
scan pins, so the chains stay as stitched. The scan shift test runs through every
chain with its spare flops (section 11).

9.7.5 Stage order
~~~~~~~~~~~~~~~~~

The spare stage runs after global placement, because the unit clusters stand at the
placed centres of their units, and before scan stitching, so that the spare flops
stand in the chains. The stages from the floorplan to the final database are listed
below with what each does to the spares.

================  ===============================  ===============================================
Stage             Database                         Spare cells
================  ===============================  ===============================================
Floorplan         ``2_1_floorplan``                none
Scan flops        ``2_2_scan``                     none (the synthesized flops become scan flops)
Power grid        ``2_floorplan``                  none
Global placement  ``3_1_global``                   none
Spare cells       ``3_2_spares``                   created on their cluster points, supplies and
                                                   ties connected, gates and ties held
Scan stitching    ``3_3_stitch``                   spare flops stitched into chains 0 to 7
Placement         ``3_place``                      legalized with every other cell on the rows
Clock tree        ``4_cts``                        spare flops joined to ungated leaves, then held
Routing           ``5_1_groute``, ``5_3_trunks``,  tie, clock and scan nets routed with the others
                  ``6_final``
================  ===============================  ===============================================

9.7.6 Spare report
~~~~~~~~~~~~~~~~~~

The spare report (``make check-spares``, in ``make signoff``) holds the final
database to this section. It lists every spare cell by cluster, kind, place and
state, counts them by kind and by place, gives the utilization with and without the
spares, the length of every chain with its spare flops, and the largest distance
from a point of the band (on a 5 um grid) to the nearest cluster centre, taken as
the centroid of its placed cells. A spare's state is given by the committed list of
used spares: ``flow/spares_used``, which is empty for release 1.2, and
``eco/spares_used`` for release 1.3 (section 9.8). The report's rules are given in
the table below, and any rule that fails, or an input that cannot be read, fails the
report. The rules ``base`` and ``change`` apply only to the database of a change in
metal, and take the place of ``eco_fit`` there.

==========  ==========================================================================
Rule        Fails on
==========  ==========================================================================
used_list   a name in the list of used spares that is not a spare cell
clusters    a cluster of the plan missing or one outside it, or a band or channel
            cluster more than 30 um from its point
contents    a cluster without exactly the 20 cells of section 9.7.2
chains      a chain that does not run from its scan input to its scan output
outputs     a free spare whose output drives anything but its tie net or its chain,
            or a used spare whose output is open
inputs      a floating input, or an input of a free spare off its tie net (clock, scan
            enable and scan input of the flops excepted)
ties        a tie net driven by another cell than its cluster's tie cell, or loading
            cells of another cluster
held        a spare gate, tie cell or tie net not held, or, once the tree is built, a
            spare flop not held
radius      a band point farther than 150 um from every cluster centre
eco_fit     the two clusters beside the register block without the free cells of the
            change of section 9.7.7
base        a spare cell whose kind, cluster or place differs from the base's report
change      a used spare outside the two clusters beside the register block
==========  ==========================================================================

The floorplan check (section 11) counts the clusters and their cells against the
plan as well, in its rule ``spares``, and fails on a copy of the placed database
with the cluster ``chan_s_2`` removed. ``make check-spares-fails`` runs the report
on four spoiled copies of the database, each of which must fail on its own rule
alone: the cluster ``selector_0`` removed (clusters), a free NAND2 driving a net
(outputs), an XOR2 input disconnected (inputs), and a band cluster moved 25 um north
(radius). ``make eco-check-spares-fails`` fails rule ``base`` on a base report with
one cell moved by one site, and rule ``change`` on a used list that names a cell of a
band cluster.

9.7.7 Readiness for a change in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change after release 1.2 adds STATUS[5:4] (SLOTS), a two-bit count of
completed slots, to the register block (interface, section 8.5). Before the change
was made, the spare report assigned each part of it the free cell of its kind in
the two clusters beside the register block that stands nearest the part's read-data
flop (``rdata_q``) or the enable that loads CYCLES, and gave its distances from
both. Its rule ``eco_fit`` fails when the two clusters cannot take the change. The
parts, the cells that the readiness table assigned and the cells that release 1.3
took are given in the table below. Three parts took other cells than planned, for
the reasons of section 9.8.2.

=========================  ======================  ==========================================
Part of the change         Assigned (release 1.2)  Taken (release 1.3)
=========================  ======================  ==========================================
Count flop, bit 1          ``sdfrtp_1``            ``spare_registers_0_dfr1``
Count flop, bit 0          ``sdfrtp_1``            ``spare_registers_1_dfr1``
Next-state XOR2, bit 0     ``xor2_1``              ``spare_registers_0_xor0``
Next-state XOR2, bit 1     ``xor2_1``              ``spare_registers_1_xor0``
Carry AND2                 ``and2_1``              ``spare_registers_1_and1``
Read bit 5                 ``a22o_1``              ``spare_registers_0_ao0``
Read bit 4                 ``a22o_1``              ``spare_registers_1_nand0`` (NAND2) and
                                                   ``spare_registers_1_and0`` (AND2)
ID bit 0                   ``or2_1``               ``spare_registers_1_inv0`` (inverter) and
                                                   ``spare_registers_1_or1`` (OR2)
STATUS select, built       none                    ``spare_registers_1_ao0`` (A22O)
=========================  ======================  ==========================================

9.8 Release 1.3: the change in metal
------------------------------------

Release 1.3 makes the change of section 9.7.7 on release 1.2's routed database, in
met1 to met3 and their vias. No cell is added, removed, moved or resized, fill
included, and met4, via4 and met5 stay exactly as in release 1.2. The base layers
of a change in metal are those through li1. A pin of a sky130 HD cell is drawn on
li1 and reached by mcon, the first via of the routing, so any new connection to a
pin that had none adds mcon shapes, and mcon belongs to the changed metal masks.
Release 1.3 holds that term: li1 is identical once merged, and mcon changes with
the new contacts of the connected spare outputs (integration notes, section 11).
While release 1.3 was made, the design of release 1.2 (RTL, testbench, model and
flow scripts) was not edited, so that ``make`` still rebuilt release 1.2, and the
RTL, model and testbench changes stood as patches applied to a copy of the
sources in the build folder. The patched RTL was synthesized by the flow's
synthesis script as the reference netlist of the equivalence check; that netlist
was not laid out. From release 1.4 on, the sources hold the change as their own.
The change stage, its patches and its sign-off configuration, named below, stand
at commit d19cfe9, which rebuilds release 1.3 (integration notes, section 11).

9.8.1 Logic
~~~~~~~~~~~

The change is the logic below, in which E is the load enable of CYCLES (the
slot-done flop of the sequencer), S the STATUS read select (address 0x05), N the
complement of the ID read select (address 0x00), and R5, R4 and R0 the read values
of bits 5, 4 and 0 ahead of their ``rdata_q`` flops, whose own enable loads them in
the cycle of a read.

=================  =======================================================  ==============
Signal             Function                                                 Cells
=================  =======================================================  ==============
SLOTS[0] next      SLOTS[0] XOR E                                           XOR2
SLOTS[1] next      SLOTS[1] XOR (SLOTS[0] AND E)                            AND2, XOR2
SLOTS[1:0]         flops with reset by the register block's reset           2 ``sdfrtp_1``
S'                 page zero AND low address nibble 5, beside the clusters  A22O
``rdata_q[5]`` D   R5 OR (S' AND SLOTS[1])                                  A22O
``rdata_q[4]`` D   NAND4(a, b, c AND NAND2(S', SLOTS[0]), d), where R4 =    NAND2, AND2
                   NAND4(a, b, c, d)
``rdata_q[0]`` D   R0 OR NOT N                                              inverter, OR2
=================  =======================================================  ==============

9.8.2 Nets tapped
~~~~~~~~~~~~~~~~~

The ECO stage (``eco/connect.tcl``) finds every net that it taps by query on release
1.2's final database and lists each candidate's layers before it chooses. A net that
the change touches is routed again on met1 to met3, so no tapped net may carry met4
or met5 wire; of several nets that carry one signal, the one without met4 or met5
wire nearest the spare pin is taken. The nets of release 1.2 are given below.

=================  ===========================================================================
Signal             Net of release 1.2
=================  ===========================================================================
E                  ``net3107``: a buffered copy of the slot-done flop's output, of the same
                   polarity, that loads CYCLES; found by tracing the flop's repeaters
Reset              ``net15216``: one of the buffered reset nets on the register block's flops
S'                 built from the select's two halves, found by their function
                   (``eco/find_selects.py`` evaluates every gate within ten levels of
                   ``hold_addr_q`` for all 256 addresses against random values of its
                   other inputs). The select's own nets (``net5955``, ``_006452_``) stand
                   120 um east of the clusters behind gates of drive 1, which drove that
                   wire at 1.178 ns (eco-2), at 0.920 ns through a spare repeater (eco-3)
                   and at 1.127 ns from the NOR2 (eco-4), all at ss on sign-off's
                   parasitics against the grade's 0.8 ns. Page zero is ``_006447_``, an
                   ``inv_6`` net that passes 38.5 um from the A22O; low nibble 5 is
                   ``_006401_``, the nearest of two ``inv_1`` nets.
N                  ``_006482_``: no net of the ID select's own polarity exists, because
                   synthesis kept only its complement (a NAND2 of the two address halves),
                   so an inverter builds it
R5, R0             the D nets of ``rdata_q[5]`` and ``rdata_q[0]``
R4                 the D net of ``rdata_q[4]`` carries a met4 wire in release 1.2, so it is
                   kept and the OR goes one gate earlier, into input C of its NAND4 driver
                   (``_018052_``), the input without met4 or met5 nearest the cluster
=================  ===========================================================================

9.8.3 Nets routed again
~~~~~~~~~~~~~~~~~~~~~~~

Each net whose pins change loses its wire and is routed again. Their number follows
from the logic of section 9.8.1 and is the bound of the goal ``nets_rerouted`` in the
sign-off configuration of release 1.3.

==========================================================  =====
Nets                                                        Count
==========================================================  =====
Outputs of the nine gates (new nets)                        9
E, reset, page zero, low nibble 5 and N, each gaining
loads                                                       5
R5 and R0, each losing its flop and gaining a gate          2
Input C of the NAND4 of R4                                  1
Outputs of the two count flops (scan chain nets)            2
Tie-low and tie-high nets of ``registers_0`` and
``registers_1``, losing the used inputs (and the A22O's
B2 joining the tie-high net of ``registers_0``)             4
Total                                                       23
==========================================================  =====

9.8.4 Routing
~~~~~~~~~~~~~

The router moves neighbours of the nets that it routes, and fixed wires or held
nets do not stop it. ``eco/route.tcl`` therefore makes every other net special for
the route, copies its wire into special shapes that the router takes as given, and
sets the wire itself aside untouched. The 23 nets are then routed globally and in
detail on met1 to met3, with antenna faults cured by metal alone, and every other
net gets its own wire back. A touched net with wire on met4 or met5 keeps its whole
wire and gains a branch: for the route, its other pins move to a special net of
their own that holds the old wire as special shapes, the router routes the branch
from the old pin nearest the new one, and the stage then writes the old wire and
the branch as one and checks that its met4, via4 and met5 shapes are unchanged.
Page zero (``_006447_``, 22 shapes on met4, via4 and met5) is such a net. The
placement, the routing of every net and the absence
of router violations and antenna faults are checked at the end of the stage. The
stage writes its own database, DEF and netlist in ``build/jd_engine_eco``, and the
GDS is merged as for the base.

9.8.5 Sign-off
~~~~~~~~~~~~~~

Release 1.3 has its own sign-off configuration (``signoff/jd_engine_eco.toml``). It
includes the specification's limits unchanged, runs the patched testbench, compares
the final netlist with the resynthesized patched RTL and with the patched RTL, and
holds the ports, pins, pin order, outline, base layers and clock tree, and the
layers met4, via4 and met5, against release 1.2's final DEF. Its goals are no cell
added, removed, moved or resized, and at most 23 nets rerouted. The base's own
checks that read the layout run again on release 1.3's database (``make eco-*``),
with the trunk wiring held to release 1.2's final database and the spare report to
release 1.2's report, and ``make check-gds-layers`` compares the two GDS files layer
by layer.

9.9 Power at the workload
-------------------------

Power is sign-off's figure at tt with the activity of the workload run, the
specification's 5 mW per SRAM included, and is held to 130 mW at most from release
1.4. Release 1.3 drew 170.2 mW, with every SRAM port and every enable flop clocked
in every cycle. The table gives the parts before and after the two measures of
release 1.4, each from its own run (``flow/power_parts.py``, ``make power-parts``).
The SRAM part rests on the macro's typical-only model, which charges a deselected
edge as much as a selected one, so its gain is an estimate.

=====================================================  ============  ============  ============  ============
Part (mW)                                              release 1.3   port gates    register      release 1.4
                                                       (power-1)     (power-2)     gates
                                                                                   (signoff-14)  (signoff-16)
=====================================================  ============  ============  ============  ============
SRAM, the specification's 5 mW per SRAM                50.000        50.000        50.000        50.000
SRAM, the macro model (estimate)                       43.414        5.839         5.835         5.835
Enable flops (``sedfxtp``)                             14.424        14.432        5.911         5.911
Other flops                                            17.361        17.227        17.635        17.634
Clock tree cells                                       17.992        18.479        17.028        17.145
Clock gates, copies included                           8.743         8.969         8.412         8.434
Other logic                                            18.232        19.070        18.722        18.724
Total                                                  170.164       134.017       123.544       123.683
=====================================================  ============  ============  ============  ============

Release 1.4 (signoff-16) differs from signoff-14 by the leaves sized within
0.20 ns on the routed trunks (section 9.5.2), which cost the clock tree cells
0.12 mW. The SRAM port gates (section 6.1) recover the model's clock energy of the
deselected edges, since the ports hold a request in 12.9% of cycles on average. The
register gates (section 7.3) put 2,437 enable flops behind gates of their groups,
whose enables are set in 18 to 23% of the cycles of the lanes' accumulators and
after each read or request of the SRAM wrappers. The unit gates' enables follow
their units' work and were not changed (run power-3). Release 1.5 (signoff-17)
draws 123.294 mW: 5.827 mW in the SRAM model, 5.895 mW in the enable flops,
17.554 mW in the other flops, 17.178 mW in the clock tree cells, 8.478 mW in the
clock gates and 18.362 mW in the other logic, beside the fixed 50 mW.

10 Timing plan
==============

10.1 Stage budget
-----------------

A register-to-register path within ``clk`` has the budget below at the slow corner.
The setup time and clock-to-output were read from the kit's ss_100C_1v60 tables for
``sky130_fd_sc_hd__dfxtp_1``, and the unshared clock branch is assumed to be about
1 ns below the last common buffer.

============================================================  ==========
Item                                                          ns
============================================================  ==========
Period                                                        12.8
Setup uncertainty                                             -0.4
Capture setup time                                            -0.26
OCV on the unshared clock branch, 1 ns x (1.113 - 0.95)       -0.16
Late-derated delay allowed                                    11.98
Raw delay allowed (divided by 1.113)                          10.76
Launch clock-to-output, raw                                   about 0.65
Raw logic and wire delay left                                 about 10.1
============================================================  ==========

A full adder takes about 1.1 ns at that corner (``sky130_fd_sc_hd__fa_1``, 0.08 ns
input transition, 4.4 fF), about 1.2 ns with its wire. A 16 x 16 multiplier
therefore takes two stages and a 40-bit accumulation one. Paths that cross the band
(about 1.5 mm) get a register stage of their own.

10.2 SRAM paths
---------------

The macro is read in half a cycle. The capture register beside the macro has 6.4 ns
from the falling edge, less the uncertainty and its setup time. The typical view
gives 0.38 to 0.53 ns from the falling edge to the data, and the slow-corner derate
of 2.25 makes that 0.86 to 1.19 ns, so about 4.5 ns remain (an estimate, not yet
measured on a layout). Every address and control pin is driven from a register
beside the macro and has a full cycle.

The kit limits the transition on the address and mask pins to 0.04 ns, the end of
the macro's characterization table. The design does not meet that limit. No sky130
HD cell drives an SRAM pin that fast at the slow corner with the grade: into about
8 fF a ``buf_16`` gives 0.047 ns, and the ``bufinv_16`` beside each address pin gives
0.064 ns or more once its wire is added. The design therefore holds the address pins
to 0.10 ns at the slow corner, and ties the mask pins high.

The sign-off view keeps the kit's 0.04 ns (section 8). The sign-off configuration
lists the 180 address pins and 40 mask pins as pins whose limit no cell meets, so
the sign-off holds them to the constraints' limit of 0.8 ns in its place. The timer's
transition limit takes clocks, ports and the design but no pin, so the constraints
cannot carry the 0.10 ns. The layout flow reads its own copy of the SRAM view, with
these pins at 0.10 ns, so that repair works towards that figure. The project's pin
check (``flow/report_sram_pins.tcl``, ``make check-sram-pins``) holds every routed
address and mask pin to 0.10 ns at the slow corner, with wires extracted at the max
RC corner, and fails if a pin is over, unconnected or unrouted, or if no limited pin
is found.

The table below gives the transitions of the routed layout of run route-11, as the
pin check and the sign-off timing run measured them. Every address pin misses the
kit's limit at the slow and typical corners and meets 0.10 ns.

=======================================  ===================  ===================
Figure                                   Slow corner          Typical corner
=======================================  ===================  ===================
Address pins, pin check                  0.064 to 0.069 ns    not measured
Address pins, sign-off timing run        0.064 to 0.068 ns    0.041 to 0.044 ns
Address pins above 0.04 ns               180 of 180           180 of 180
Address pins above 0.10 ns               0                    0
Mask pins (tied high)                    0.001 ns             below 0.04 ns
=======================================  ===================  ===================

The worst pin is ``u_fact0.u_macro/addr0[2]``. At the fast corner no pin is above
0.04 ns. In run place-14, before routing, the address pins were at 0.064 to 0.070 ns.
Up to run place-8 the macros stood flush with the core edge, the drivers of the
port-1 pins on the outer edges stood 80 to 119 um from their pins, and 34 of those
pins were at 0.100 to 0.109 ns. The run records "SRAM address pins" and "Edge
channels and port registers" give the steps that led here.

10.3 Port budgets
-----------------

Each port has an external delay against its clock, and the rest of the period, less
the uncertainty, is left inside the block. A budget counts from the mean arrival of
its clock at the block's registers, at each corner. The constraints set every port
delay that way (``at_mean_arrival``), and the sign-off times the ports the same way.
The chip's clock tree balances the block's insertion delay against the registers
outside it, so the insertion delay takes nothing from a port's budget. Only the
port register's skew from the mean arrival does, and the port registers must stand
within the sign-off clock check's allowance of that mean (for a block with macros,
3% of the period or 500 ps). The budgets below hold at the slow corner with the
grade's derates. Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every
output drives 10 fF.

=================  =========  ===========  ==============  ===========  ==========================================
Group              Direction  Clock        External delay  Left inside  Ports
=================  =========  ===========  ==============  ===========  ==========================================
Chip samples       in         ``clk``      8.3 ns          4.1 ns       ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_ant``
Sample ready       out        ``clk``      8.3 ns          4.1 ns       ``smp_ready``
Channel estimates  in         ``clk``      5.8 ns          6.6 ns       ``che_we``, ``che_addr``, ``che_data``
Slot               in         ``clk``      5.8 ns          6.6 ns       ``slot_strobe``
Slot               out        ``clk``      5.8 ns          6.6 ns       ``slot_busy``
Symbols            in         ``clk``      5.1 ns          7.3 ns       ``sym_ready``
Symbols            out        ``clk``      5.1 ns          7.3 ns       ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_code``
Register port      in         ``reg_clk``  10 ns           9.4 ns       ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
Register port      out        ``reg_clk``  10 ns           9.4 ns       ``reg_ack``, ``reg_rdata``
Shift mode         both       both         40% of 50 ns    29.6 ns      every port
=================  =========  ===========  ==============  ===========  ==========================================

The chip-sample ports are the tightest, because the slot buffer launches from its
SRAM across the die. The 4.1 ns left for ``smp_ready`` hold the register's skew from
the mean arrival, its clock-to-output (about 0.72 ns derated), the wire to the pin
and the pin's buffer into 10 fF (about 0.4 ns derated). The sample inputs have the
same 4.1 ns to their registers. The paths from ``smp_valid`` and ``slot_strobe``
through the strobe gate into the ``slot_busy`` flop share the budgets of those
ports, as do the paths from ``smp_valid`` into the sequencer's antenna count. The
path from ``sym_ready`` through the end-of-field logic into the same flop has the
7.3 ns of the symbol ports.

10.4 Pivot loop
---------------

The pivot loop starts in the cycle in which a diagonal entry's last
multiply-accumulate is in the accumulate stage of lane 0, and ends in the cycle in
which the next column's first scaled element, the first element below the diagonal,
is written to its factor bank. It includes the SRAM reads of that element's terms.
It is at most nine cycles. The first diagonal of block row 0 has no terms and is not
timed.

Writing the diagonal's last update and reading it back would add four cycles (the
write and the three-cycle read), and the rounded lane read adds three more, so the
loop takes neither. Lane 0 has a raw read of its accumulator's real part, exact and
unrounded, 3 cycles after the read is issued, and an op in the accumulate stage in
the read's cycle is passed through to it. The pivot unit registers that value once
more, forms the 41-bit pivot exactly and starts the reciprocal square root. The read
of the column's first element is issued while the reciprocal square root runs. The
accumulator reads wait in two queues, the diagonal block's ahead of the
off-diagonal block's, because the diagonal jobs carry the loop.

The loop takes eight cycles when no other read is issued in the cycle in which the
diagonal's job is queued, and nine when one is. An assertion in the pivot unit
checks the bound of nine in every bench run and keeps the worst count seen. In the
bench run workload the loop ran 310 times at eight cycles and 14 times at nine. A
copy of the RTL that delayed the raw diagonal by two registers, a loop of ten, was
seen to trip the assertion.

10.5 Crossings and exceptions
-----------------------------

The crossings between ``clk`` and ``reg_clk`` are the request level into ``clk``,
the acknowledge level into ``reg_clk``, the core reset into ``reg_clk``, and the held
address, write enable, write data and read data, which are stable while the
handshake qualifies them. Every crossing path has a maximum delay of one period of
its destination clock, with clock latency ignored, and its hold check removed. The
reset ports are asynchronous inputs with a bounded delay to their synchronizers.
There is no blanket false path, and every exception in the constraints has its
reason written beside it.

10.6 Placed timing
------------------

The placed design is timed in the functional mode at ss_100C_1v60 with the grade's
derates, ideal clocks and wires estimated at the max RC corner. The table below
gives run place-14.

===========  =====  ===========  =================
Clock        Check  Worst slack  Failing endpoints
===========  =====  ===========  =================
``clk``      setup  0.070 ns     0 of 38,160
``clk``      hold   0.175 ns     0 of 38,160
``reg_clk``  setup  6.193 ns     0 of 236
``reg_clk``  hold   0.319 ns     0 of 236
===========  =====  ===========  =================

The worst ``clk`` paths lie in the response generator (``chip_q`` to
``partial_re_q``, 0.070 ns) and in the lanes' multiplier stages (0.102 ns). The
worst path of the pivot unit has 0.399 ns, and the worst path through a port 0.157
ns (section 9.3). The margin of 0.3 ns sought ahead of the clock tree and routing is
not reached. Both multiplier stages of the lanes sit at the margin that synthesis
leaves by its own estimate (0.26 ns), and their placed slack moves by up to 0.5 ns
from one synthesis draw to another. Synthesis of the same RTL with seeds 1 and 2
(runs place-14s1 and place-14s2) gave -0.025 ns and -0.152 ns at placement, both in
the lanes. A setup repair at placement, which the flow does not run, took those two
netlists to +1.01 ns and +1.25 ns with the design area within 0.2%. The run record
"Longest placed paths" gives the paths. The clock tree, routing and the fast corner
have not been run.

11 Verification and sign-off
============================

The reference model in ``model/`` is bit-exact to section 3 and writes the test
vectors in ``tests/cases/``. The self-checking testbench in ``tb/`` is written from
this specification and the interface alone. It compares every soft symbol with the
model's and checks the flags and the cycle register, and its workload run measures
the slowest slot and gives the activity for power. The bench's runs, what each
checks and what is not checked are listed in its README.

The sign-off configuration ``signoff/jd_engine.toml`` includes the locked limits.
There is no partition, so flat timing is the sign-off timing. Beside the sign-off
command, the project's own scripts cover the checks below. The runs of the
floorplan check and of the equivalence check are recorded in ``runs/``.

=============================================  ==========================================================
Check                                          State
=============================================  ==========================================================
Floorplan and scan against the targets         ``flow/check_floorplan.tcl``, in CI, 18 rules passed on
(settings, outline, utilization, macros,       run place-14. A spoiled copy of the placement fails 7 of
edge channels with their rows and taps,
port-0 edges, channels, blockages, halos,      them, among them ``edge_channels`` and ``port_registers``
pin sides, supply pins, port registers,
macro supplies, chains, scan enable,
routing layers)
Rows and taps of the edge channels             seen to fail once on a copy of run place-13 with one
                                               channel row removed and the taps of another deleted,
                                               not repeated in CI
Grade's derates and transition limits as       ``constraints/check_grade.tcl``, in CI, seen to fail on
read by the timer                              a late cell derate of 1.10
Equivalence of the placed netlist to the RTL   in CI, seen to fail on a netlist with one gate changed
Scan shift through every chain                 ``tools/scan_shift.sh`` in ``make signoff``, passes on the
                                               routed netlist of route-8; seen to fail on a broken chain
Four-state reset simulation of the outputs     ``tools/reset_four_state.sh`` in ``make signoff``, both
and of each reset alone                        resets, then ``rst_n`` alone and ``reg_rst_n`` alone;
                                               passes on the synthesized and routed netlists; seen to
                                               fail on a ``slot_busy`` flop without its set and on
                                               copies with either reset reaching the other domain's
                                               synchronizer
Resets reaching data pins of registers that    ``flow/check_reset_crossing.tcl``, in CI and in
they do not clear                              ``make signoff``, on the synthesized netlist, with
                                               ``reg_ack_q`` the one listed sampling point of
                                               ``core_rst_reg_n`` (section 7.2); fails on release
                                               1.4's RTL, where ``core_rst_reg_n`` reaches 35 more
                                               registers of the register port (run reset-crossing-5),
                                               and on copies with the core reset gated into a register
                                               port flop (``make check-reset-crossing-fails``)
Clock insertion delay and skew, SRAM pins,     ``flow/report_clock.tcl`` in ``make signoff``, on
and clock transitions                          sign-off's parasitics since run clock-1, where it fails
                                               on the layout of route-28 (0.422 ns at a trunk pin at
                                               ss), and in run clock-2 on the new tree's (169 ps at
                                               tt); passed on route-28 by the layout tool's extraction
                                               (section 9.5.6), failed on route-1 (4.47 ns) and
                                               route-23 (3.78 ns); seen to fail on a missing SPEF
Common clock point of the worst paths          ``flow/report_common_clock.tcl`` (``make common-clock``),
                                               a record, run on the layout of route-28 and on the new
                                               tree's (runs clock-1 and clock-2); seen to fail on a
                                               copy without the ``clk`` port
SRAM address and mask pin transitions          ``flow/report_sram_pins.tcl`` in ``make signoff``, passes
                                               on the routed layout of route-11 (0.069 ns at worst);
                                               seen to fail on a copy with one address driver cut to
                                               ``inv_1`` (0.174 ns), on a limit of 0.01 ns and on a
                                               view with no pin limit
Clock trunk report by layer, width,            ``flow/report_trunks.py`` in ``make signoff``, on the
extracted load and transition at ss            loads of ``flow/report_trunk_loads.tcl`` on sign-off's
                                               parasitics; fails on route-28 (47.6% of trunk wire on
                                               met4 and met5); on copies of that layout, seen to fail
                                               one passing net each on layers (moved to met3), width
                                               (rule taken off), transition (0.401 ns) and figures
                                               (left out), and to pass one net over its load budget
                                               and one at 0.400 ns (``make check-trunks-fails``)
Read-back of the hand-off views                ``flow/check_handoff.tcl`` in ``make signoff``, compares
                                               the LEF pins, Liberty pins and netlist ports, checks the
                                               access to each pin shape and the reset and scan arcs of
                                               the models, and reads each SPEF and SDC; seen to fail on
                                               a LEF without one pin, with one pin covered and with one
                                               obstruction left out, a cut Liberty file, a model without
                                               recovery arcs, a shift model without ``scan_en`` arcs and
                                               a missing SDC (``make check-handoff-fails``)
Hand-off models against flat timing            ``flow/handoff_compare.tcl`` in ``make signoff``, passes
                                               when no port of a model has more slack than the block
                                               timed flat on the same parasitics; passes on handoff-1,
                                               seen to fail on the models of release 1.0
Cycle tables of the model against a fresh      ``model/gen_cycle_tables.py`` in ``make signoff``, keyed
run on the RTL                                 on the content of its inputs; seen to fail on a changed
                                               RTL file, on a changed key and on a changed count
                                               (``make check-cycle-tables-fails``)
Frozen clock trunk wiring against the final    ``flow/check_trunk_wiring.tcl`` in ``make signoff``, on
layout (wire rectangles and vias per net)      the database saved when the trunks are frozen and the
                                               final one; passes on release 1.0's routed layout against
                                               itself, seen to fail on copies with one segment moved by
                                               a track, one wire taken off and one net renamed (``make
                                               check-trunk-wiring-fails``); not yet run on a flow that
                                               saves the frozen trunks
Spare cells against their plan (clusters,      ``flow/report_spares.tcl`` (``make check-spares``) in
contents, ties, holds, chains, band coverage,  ``make signoff``, on the final database from release 1.2,
readiness for the SLOTS change)                on the terms of section 9.7.6; passes on the placement
                                               with the spares; seen to fail on copies with a cluster
                                               removed, a free NAND2 driving a net, an XOR2 input left
                                               floating and a band cluster moved 25 um (``make
                                               check-spares-fails``)
Spare clusters in the floorplan check          rule ``spares`` of ``flow/check_floorplan.tcl``, in CI;
                                               seen to fail on the spoiled placement, which also lacks
                                               the cluster ``chan_s_2``
Spare flops in the clock report and the scan   the clock report lists the spare flops apart and fails
shift                                          unless they are counted in insertion and skew, seen to
                                               fail on three spoiled figure sets (``make
                                               clock-report-fails``); the scan shift test counts the
                                               spare flops of each chain and fails where the count
                                               cannot be determined, seen to fail on three spoiled
                                               netlists
=============================================  ==========================================================
