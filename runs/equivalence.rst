..
   ===========================================================================
   equivalence.rst: placed netlist against the RTL
   ===========================================================================

Equivalence of the placed netlist (equiv-1 to equiv-3)
======================================================

The check proves the netlist of the placed design, scan stitched, against
the RTL, with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs
taken off both sides. Run ``equiv-1`` let an x of the RTL stand for no
value but its own and ended without an answer after ten minutes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference's findings list the cause: x where the RTL reads a table past
its end (``jd_rsqrt``, ``jd_pivot``, ``jd_selector``) and two registers of
the selector that nothing drives. With an x of the RTL free to take any
value, run ``equiv-2`` proved the same netlist equal in 21 s. Run
``equiv-3`` gave the same job a copy of the netlist with one NAND2 turned
into a NOR2, and the check found the difference.

=======  =====================================  ===============  ========
Run      Netlist and setting                    Verdict          Time
=======  =====================================  ===============  ========
equiv-1  placed, x of the RTL kept              inconclusive     570 s
equiv-2  placed, x of the RTL any value         equivalent       21 s
equiv-3  placed with one gate changed           not equivalent   53 s
=======  =====================================  ===============  ========

The x findings explain the undecided proof of ``equiv-1`` only. They were
later also taken as the cause of the rtl check's differences in run
``signoff-2``, which they were not (next section).

Glitches on clocks and resets are not looked for (two clocks), and the
scan mode is not compared: the scan shift simulation covers it.

RTL check after the freeze (rtl-1, rtl-2)
=========================================

This is a change of the RTL after the freeze. Its reason is the sign-off
report of run ``signoff-2``, whose rtl check failed: 367 of 14,664 registers
of ``u_pivot`` and ``u_selector`` had next states that differed from the RTL
(``u_pivot.corr_p0_en_q``, ``u_pivot.dacc_q``, ``u_pivot.pt_data_q``,
``u_selector.up_y_i_q`` and more), and 1,252 others rested on random runs.

Cause
-----

The x of the RTL named above was not the cause. The RTL was read with Yosys
(processes, flattening, memories mapped to registers), and a satisfiability
query that models undefined values, with every register, memory word and
input defined, found no state in which a next state or an output is x. No signal is undriven. The x findings of the
reference stand in arms that no select reaches: case defaults, and a select
of three entries in the selector's decisions whose index never reaches 3.

Every differing register hangs on one of the arrays of one-bit flags below.
Each is written in a process with an asynchronous reset.

==================  ============  ===============  =========
Array               Module        Line, before     Flags
==================  ============  ===============  =========
``el_valid_q``      jd_pivot      824              10
``sl_valid_q``      jd_pivot      1129             4
``rt_valid_q``      jd_pivot      1578             7
``el_valid_q``      jd_selector   869              10
==================  ============  ===============  =========

The reader of the check takes such an unpacked array as one vector in which
bit k holds element N - 1 - k, while the netlist names each flop after its
element. The check therefore paired ``el_valid_q[4]`` of the netlist with
element 5 of the RTL, and likewise for every flag. ``corr_p0_en_q`` shows it
plainly, since its next state is ``fz_active && el_valid_q[4]`` on both sides.
The registers that a flag enables or loads (``dacc_q``, ``t_value_q``,
``pt_data_q``, ``up_y_i_q`` and the rest) differed for the same reason. The
mutant report of ``signoff-2`` shows the same mirror, as it named the flag of
``if (el_valid_q[0])`` in the selector ``el_valid_q[9]``. ``sl_valid_q`` was
not among the differing registers, but it has the same form.

Fix
---

The four arrays are now packed vectors (``logic [EL_SLOTS-1:0] el_valid_q``,
``logic [3:0] sl_valid_q``, ``logic [6:0] rt_valid_q``). Every read and write
indexes them as before, so the function is unchanged. No table read and no
register needed a change. Synthesis gives 66,928 cells, against 67,352 before.
The same change adds an elaboration check on ``LANES`` to ``jd_engine``, which
stops on any value other than 4.

Runs
----

Runs ``rtl-1`` and ``rtl-2`` are ``signoff run`` with ``--only rtl -D
layout=3_place -j 4`` on a copy of the sign-off configuration that names the
netlists of their own build. That build is commit b209209 with the changed
RTL, synthesized and placed with 4 threads. Run ``rtl-1`` read the RTL before
one comment in ``jd_engine`` was reworded, and ``rtl-2`` read the final text.
Both runs checked the same netlist, which synthesis wrote again byte for byte
from the final text. Run ``equiv-4`` is the equivalence check of the
placed netlist against the RTL on the same build, as in ``equiv-2``.

The table compares the runs with the failing one.

=========  =========================  ==========================  =============  ========
Run        Netlist                    Registers                   Random runs    Time
=========  =========================  ==========================  =============  ========
signoff-2  routed, before the change  367 differ, 1,252 on runs   --             1,616 s
rtl-1      placed, flags packed       13,410 of 14,667 proved,    0 differences  776 s
                                      1,257 on runs               in 64
rtl-2      placed, final RTL text     13,410 of 14,667 proved,    0 differences  777 s
                                      1,257 on runs               in 64
equiv-4    placed, final RTL text     equivalent                  --             128 s
=========  =========================  ==========================  =============  ========

The report of ``rtl-2`` reads as follows.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 777 s
   pass registers - 13410 of 14667 registers' next states proved equal to the RTL
   pass random - 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 1257 of 44631 compare points rest on 20000 random cycles

Lock, design, bench, coverage and mutants passed on the changed RTL (``-j
4``). Mutants caught 29 of 30 and 17 of 20, with the same four survivors as
``signoff-2``.

With ``LANES`` at 5 the elaboration stops in Verilator (``--lint-only``, exit
1) and in the slang reader (exit 1) with this message, and synthesis stops
there too. With ``LANES`` at 4 the design check passes.

.. code-block:: text

   rtl/jd_engine.sv:60:5: error: $fatal encountered: jd_engine: LANES = 5, but
   the schedules are written for 4 lanes

Open and unchecked
------------------

The changed RTL has not been routed, and no whole sign-off has run on it.
The check of the routed netlist waits for the next whole run. As in
``signoff-2``, 1,257 compare points rest on random runs and not on proof.
They lie mostly in the product pipelines of the lanes, the scaler, the
reciprocal square root, the sums of the response generator and the
selector's squares, with some address registers of the pivot.

``u_selector.resp_p0_en_q`` is assigned in a process with an asynchronous
reset but has no reset value. It holds its power-up value while the reset is
asserted, and as the write enable of the response SRAM it may write there
during reset. Both readings agree on it, and it is left unchanged here.

Of the mutant survivors 22, 99, 100 and 101, mutant 99 is now caught. It
loads every lane sum read back into the partial-sum slot of the even
unknowns of the substitution, which spoils the next unknown only when an odd
unknown restarts at the 32-bit rail with a full sum inside it. Case
``rail_return``, added to run clip, has 18 such unknowns by the reference
model's sums, and with the mutant symbol 1 of its slot came out wrong.
``signoff run --only bench,coverage,mutants -j 4`` on commit 247dff1 with
the case added caught 29 of 30 mutants and 18 of 20 in control logic, with
coverage unchanged at 99.18% of lines and 98.52% of branches. Mutants 22,
100 and 101 change no output under any input, for the reasons given in the
top-level testbench description (section 8). They stay survivors because the
check's proof does not finish on this design.
