..
   ============================================================================
   design_review.rst: review findings of the plan and their cover
   ============================================================================

=================================================
Pequi-JD joint-detection engine: design review
=================================================

1 Review
========

The plan of the engine was reviewed before any design work, against the
requirements and the plan alone. The review worked concrete cases through the plan
by reading and arithmetic, ran nothing, and kept only faults that it could show
with a failing case. A second review of the plan found five further cases. Every
finding held except SR-4, which does not hold against the specification's
definition of the port budgets. For the others the plan was changed as given, and
the specification and the interface carry the fixes.

Severity is high where a target could not be met, medium where a reachable case
gives a wrong result or a missed timing check, and lesser where a margin or an
estimate was wrong. The layout has reached detailed placement (run place-14), so a
cover at the clock-tree, routing or sign-off stage is planned, and stays open until
its run is recorded in ``runs/``. Bench runs are named by their plusarg, and every
bench run named below passes on the RTL as built.

2 Findings
==========

The findings of the first review (DR) and of the second (SR) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Fully loaded slot with an SNR threshold that cancels one code a stage (or
       C = 1). The systems have 16, 15 and 14 codes, and the slot takes about
       130,000 cycles (138,000 if no code passes) against 125,000.
     - High
     - No SNR threshold. Each stage cancels the C strongest codes, C a register
       from 4 to 8, and an empty stage is skipped. The slowest slot is then 16
       codes at C = 4.
     - Bench run workload, whose ``FIGURE slot_cycles`` is 116,546, 6.8% under
       the limit, with CYCLES checked. Bench runs c8 (103,880 cycles) and few
       (50,816). The cycle model's sweep over C = 4 to 8 and 1 to 16 codes
       (``python3 model/jd_cycles.py``), whose maximum is 116,546 at 16 codes
       and C = 4. The model follows the RTL's schedule and matches every bench
       slot (``--check``, specification, section 4.2). Run zf's slot of case
       rail16, fully loaded with sums at the 32-bit rail, takes 116,546 cycles
       as well (finding RF-3).
   * - DR-2
     - Factor interleaved by row. Backward substitution reads a column, so all
       four lanes hit one two-port bank. The 16-code off-diagonal products take
       2,688 cycles, not 1,344, and one bank needs up to 528 words.
     - Medium
     - Element (p, q) of a block is held in bank (p + q) mod 4 (specification,
       section 6.3). A row and a column each touch four banks, at most 100 words
       a bank a block row.
     - The pivot unit's assertion that no bank is asked for more than two reads
       in a cycle, active in every bench run. The model's bank check (436, 416,
       436 and 416 words, highest word 455).
   * - DR-3
     - One domain reset alone during a register access. With ``rst_n`` alone an
       acknowledge already in the first ``reg_clk`` synchronizer stage passes,
       and ``reg_ack`` rises 19 to 39 ns into the core reset. With ``reg_rst_n``
       alone the held address and data are cleared 1 ns before the core samples
       them, and a register that was never addressed is written.
     - Medium
     - The request and read-data holding registers have no reset and load only
       at the request's rising edge and at the access. A synchronized copy of
       the core reset blocks every acknowledge, and ``reg_rst_n`` lasts at least
       4 ``reg_clk`` cycles. The handling of ``reg_ack`` was amended by SR-3.
     - Bench runs reset_regport (each reset in every ``clk`` cycle of a read, a
       write and the closing handshake, at four clock phases), reset_core,
       reset_reg and reset_both. The sign-off crossing check with the reset
       crossings listed, which passes on the placed design (planned at sign-off
       on the final netlist).
   * - DR-4
     - Two rows of five unrotated macros. The core is about 3,140 um wide, and
       five macros 683.1 um wide with 60 um channels need 3,776 um (3,415 um
       with none). Keeping 1.4:1 at that width drops utilization to 32%.
     - High
     - Every macro is turned by 90 degrees (R90 north, MYR90 south), and each
       port-0 data edge faces a channel of at least 150 um. Each macro row stands
       62.56 um off the core edge, with rows and taps in the edge channel. A met5
       strap lies over each of a macro row's ring sides. As built in run place-14
       the core is 3,355.70 um wide, the channels are 137.17 um at the west edge
       and 227.17 um elsewhere, and the band is 905.00 um tall.
     - The floorplan script on the synthesized netlist and the CI floorplan
       check of orientation, edge channels with their rows and taps, port-0
       edges, channels, pin sides and utilization (46% at the floorplan), whose
       18 rules pass on run place-14 and which was seen to fail on a spoiled floorplan. The
       power-grid step's check of both nets (run place-14) and the floorplan
       check's rule that every macro supply is connected (run place-14). Global
       routing of run route-8 ends without overflow in any channel (79 gcell
       edges above the adjusted capacity, all with free tracks), and the
       detailed route with no violation.
   * - DR-5
     - The 180 SRAM address pins and 40 mask pins carry a 0.04 ns transition
       limit. At the slow corner into about 8 fF a scan flop gives 0.144 ns, a
       ``dfxtp_4`` 0.077 ns and a ``buf_16`` 0.047 ns, so every pin fails and
       repair stops.
     - Medium
     - The mask pins are tied. Each address pin is driven by its own strong
       driver beside the pin (a ``bufinv_16`` in the layout). The drivers of the
       port-1 pins on a macro's outer edge stand in the edge channel between the
       macro row and the core edge. Synthesis and layout read their own copy
       of the SRAM view, which holds the address and mask pins to 0.10 ns so
       that repair can finish. The view that sign-off reads keeps the kit's
       0.04 ns, the pins are listed as a limit that no cell meets, and an own
       check holds their routed transitions to 0.10 ns at the slow corner.
     - The slow-corner transition of every SRAM address pin on each placement.
       In run place-14 all 180 pins are at 0.064 to 0.070 ns, and the
       outer-edge drivers stand 5 to 12 um from their pins. In run place-8,
       with the macros flush with the core edge, 34 outer-edge pins were at
       0.100 to 0.109 ns (run records "SRAM address pins" and "Edge channels
       and port registers"). The figures after routing and extraction, and the
       sign-off electrical check (planned at sign-off).
   * - DR-6
     - Reduced substitutions are bound by their recurrence of about six cycles an
       unknown. At 12 and 8 codes a solve takes about 3,200 and 2,100 cycles, not
       2,900 and 1,500.
     - Lesser
     - The substitution budget was raised to 20,000 cycles, and the factor's
       storage form keeps the reciprocal multiply off the recurrence.
     - Measured substitution of the slowest slot 19,092 cycles, six cycles an
       unknown at 12 and 8 codes (specification, section 4.2). The cycle model
       gives the same. Bench run workload.
   * - DR-7
     - Response generation cannot overlap the lanes. The response SRAM holds one
       antenna's 496 words of 512, and the matched filter reads every word until
       its last symbol group.
     - Lesser
     - Removed from the list of tightenings. Response generation overlaps only
       the write-back of the previous antenna's last block. Neither the
       double-buffered sample window nor five lanes were needed.
     - None beyond the cycle count of bench run workload
   * - DR-8
     - ``rst_n`` alone in mid-slot leaves the slot buffer's remaining samples,
       which would be taken as the next slot's first antenna.
     - Lesser
     - While ``slot_busy`` is low outside reset, ``smp_ready`` is high and
       samples are discarded. The replay starts once ``slot_busy`` is high. SR-2
       completes the fix.
     - Bench run reset_core (reset in mid-slot at the minimum length, the old
       samples drain, and a full slot then matches the model)
   * - DR-9
     - A channel-estimate write or a strobe in the cycles while the reset
       synchronizer releases is dropped without a trace.
     - Lesser
     - ``slot_busy`` is high while ``rst_n`` is asserted and while the core
       leaves reset, from a flop set by the synchronized reset.
     - Bench runs reset_core and reset_both (a strobe and a write in each cycle
       of leaving reset, with STROBE_BUSY and CHE_BUSY from cycle 3)
   * - DR-10
     - The port buffer, a 1.1 mm climb, the H-tree, one gate level and the leaves
       come to 3.2 to 3.6 ns at the slow corner, against a limit of 3.5 ns.
     - Lesser
     - No path has two clock gates in series, and a first clock tree is built
       early to measure the insertion delay.
     - The RTL's eight clock gates each take the root clock, and the flow
       moves them to a hub at the band's middle, where the climb ends and each
       gate starts a tree of its own. The insertion-delay and skew report at the
       slow corner, SRAM clock pins included: 3.97 to 4.47 ns on the first tree
       (run route-1, builder alone), 3.02 to 3.39 ns and 0.375 ns of skew on
       the hub tree (run route-8, record "Clock tree").
   * - DR-11
     - Writing the diagonal's last update and reading it back adds four cycles
       to a pivot loop of six or seven, against nine.
     - Lesser
     - The last update is forwarded to the pivot unit through lane 0's raw,
       unrounded accumulator read, and the read of the column's first element
       overlaps the reciprocal square root (specification, section 10.4). The
       first RTL took the diagonal through the rounded lane read, which made the
       loop ten cycles, and its assertion counted only from the pivot value, so
       it did not see that.
     - The pivot-loop assertion, from the last update's accumulate stage to the
       first element's factor write, at most nine, active in every bench run.
       Worst count nine in every run (eight when no other read is queued with
       the diagonal). In bench run workload the loop ran 310 times at eight
       cycles and 14 times at nine. A copy of the RTL with a loop of ten was
       seen to trip the assertion.
   * - SR-1
     - A register write during a running slot could change the configuration
       between phases, for example CODE_EN between the front end and the solve.
       The plan left the outcome undefined.
     - Medium
     - A configuration write while ``slot_busy`` is high is acknowledged,
       dropped and sets FLAGS.REG_BUSY. A write performed at the edge that
       accepts the strobe is part of the slot.
     - Bench runs regs (writes while busy dropped with REG_BUSY) and busy
   * - SR-2
     - After a core reset, a strobe accepted while the aborted slot's samples
       still flow would start the new slot on them.
     - Medium
     - A strobe is dropped with FLAGS.STROBE_DRAIN if a sample was discarded in
       its cycle or the 16 before. The slot buffer must finish or abandon its
       replay before the next strobe.
     - Bench runs reset_core (drain, then a full slot) and busy (strobes 0 and 16
       cycles after a discard dropped, 17 cycles after accepted)
   * - SR-3
     - ``rst_n`` cleared ``reg_ack`` in mid-handshake, so a master still holding
       ``reg_req`` saw the acknowledge end before it had lowered the request.
     - Medium
     - ``reg_ack`` is cleared only by ``reg_rst_n`` and by ``reg_req`` falling.
       The core reset only blocks the step from REQ to ACK, and a pending request
       is performed after the core leaves reset.
     - Bench runs reset_regport and reset_core (access in the first cycle after
       the reset). The register port's assertions that ``reg_ack`` holds while
       ``reg_req`` is high and that ``reg_rdata`` is stable while ``reg_ack`` is
       high, in every bench run.
   * - SR-4
     - The ``smp_ready`` output budget of 8.3 ns with 0.4 ns of uncertainty
       leaves 4.1 ns from the ``clk`` pin to the output pin. The tree's 3.2 to
       3.6 ns of insertion delay would leave 0.5 to 0.9 ns for about 1.1 ns of
       clock-to-output, wire and pin buffer.
     - Does not hold
     - None. The port budgets count from the mean clock arrival at the block's
       registers (specification, section 10.3), as the constraints and the
       sign-off time them, and the chip's clock tree balances the block's
       insertion delay. The insertion delay therefore takes nothing from the
       budget, only the port registers' skew from the mean does, and no early
       clock tap is built.
     - The CI floorplan check's rule that every port register but the
       ``slot_busy`` flop stands within 50 um of its pin (184 registers,
       farthest 33.8 um, run place-14). The port registers within the sign-off
       skew allowance of the mean clock arrival (planned at the clock-tree
       stage). Sign-off timing of the port budgets (planned at sign-off).
   * - SR-5
     - The plan's SRAM derate of 1.166 on the typical view did not represent the
       slow corner, where the standard cells are about twice as slow as typical.
     - Medium
     - The SRAM derate is derived from the standard cells' ss-to-tt delay ratio
       times OCV and aging (2.25 late at the slow corner, 0.60 early at the fast
       corner) and is marked as an estimate (specification, section 8).
     - The grade script's ratio report (``tclsh flow/grade.tcl``). The grade
       check of the constraints as the timer reads them, in CI, seen to fail on
       a late cell derate of 1.10. The sign-off constraint check, which passes on
       the placed design, and slow-corner timing (planned at sign-off).

3 Review of the revised clock distribution
==========================================

The clock distribution was revised after release 1.0, because the trees that the
layout tool built kept about half of their trunk wire on met3. The revised plan was
reviewed in the same way as the first, by a reviewer who had no part in the
revision and who took the requirements and the whole plan. The review worked the
distribution's budgets, geometry and routing through concrete cases and found the
five faults below. The plan was changed as given, and the specification carries
the fixes (section 9.5), with the budgets derived from the cell tables. The
figures of CR-1 to CR-3 were recomputed from those tables (specification, section
9.5.4). The revised tree was built and routed as a trial, runs route-30 to
route-50 (run record "Clock tree", section 5), and missed its load budget on six
trunk nets, so releases 1.0 and 1.0.1 keep the earlier tree. Release 1.1 adopts
the trial's tree with the corrections of section 4 (specification, section 9.5.7).
The last column gives what each cover showed on the trial.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - The load budget of a trunk net was read from the rise column of
       ``clkinv_16``. Its fall transition at the slow corner is 0.249 ns at
       0.23 pF and 1.085 ns at 1.06 pF, so a net of 0.35 pF falls in about
       0.37 ns before any wire, and 2 mm of met4 adds about 50 ps of Elmore delay
       at its far end. A ``clkbuf_16`` at 0.22 pF rises in 0.35 ns. The input of
       ``clkinv_16`` loads 0.041 pF on a rising edge, not the 0.038 pF of its mean.
     - High
     - At most 0.30 pF behind a ``clkinv_16`` and 0.20 pF behind a
       ``clkbuf_16``, extracted with wire and pins, and 0.35 ns at every trunk
       pin. The wire of a net is set by its extracted load (specification,
       section 9.5.4).
     - The trunk report on the routed tree, with the extracted load and the worst
       transition at the slow corner of every trunk net against 0.30 pF or
       0.20 pF and 0.35 ns. The sign-off electrical check. Run on route-50: six of
       214 trunk nets over their load (up to 0.332 pF), worst transition 0.353 ns.
       Not met; the sign-off electrical check was not run on the trial.
   * - CR-2
     - The climb, about 1.2 mm of met4 and 0.28 mm of met5 into a ``clkinv_16``
       hub, is about 0.26 pF, beyond the budget of a ``clkbuf_16`` root (0.405 ns
       of transition). A ``clkinv_16`` root instead costs about 0.38 ns at the pin,
       where the constraints drive the port with a ``buf_2``. A ``clkbuf_16`` root
       above five inverters and non-inverting leaves clocks every register on the
       falling edge.
     - Medium
     - A ``clkinv_16`` root in the core row above the ``clk`` pin, six inverting
       trunk cells in all, and a parity check in the flow that stops on an odd
       count. The port's net carries at most 3.4 fF of wire (specification,
       sections 9.5.2 and 9.5.4).
     - The flow's parity check, seen to fail once on a tree with one inverter
       removed. The clock report's arrival at the root. The parity check ran on
       every trial (14,671 clock pins, none odd). Its failing case, ``make
       check-parity-fails``, found 14,586 odd pins without the hub, as many as
       stand below it, and one SRAM clock pin without the tap ``clk_tap_0``. On
       route-50 the port stage took 0.250 ns and the root's input edge 0.344 ns,
       with the root in the first row; the climb to a hub at the core's centre
       measured 0.33 to 0.34 pF and met its budget only with the hub lowered.
   * - CR-3
     - At the budgeted loads the stages take 0.45 ns (``clkinv_16`` at 0.35 pF on
       a 0.36 ns input), 0.50 to 0.57 ns (``clkbuf_16``) and 0.54 ns for an
       ``sdlclkp_4`` leaf at its cluster load for 150 ps at the typical corner.
       With every net at 0.35 pF the path comes to 3.63 ns, and routed trees have
       come out up to 0.9 ns above their estimates (runs cts-4 and route-1). Skew
       had no budget.
     - High
     - Trunk nets at most 0.30 pF each and 0.23 pF on average from the root to any
       tap, which puts the tables at 3.1 ns. Eight stages from the port's driving
       cell to the clock pin. Skew shared as 0.25 ns for the leaf cells, 0.20 ns for
       the tree and 0.15 ns held back. Each level is sized on its extracted load
       (specification, section 9.5.4).
     - The clock report at the slow corner on the routed and extracted tree, SRAM
       clock pins included, with the stages of the worst path set against the
       budget in the run record "Clock tree". Run on route-50: 2.532 to 3.081 ns and
       0.548 ns, every inverter stage 0.35 to 0.41 ns. Met in the trial.
   * - CR-4
     - The grid reserved met4 only at the odd eighths of the core width, which fall
       over macro columns outside the band, and on the ``clk`` column. Eight of the
       ten port-1 SRAM clock pins (``clk1``, on met4, 654 um beyond the band) and
       the register strips of channels 0, 1, 3, 4 and 5 had no reserved track
       through the macro rows.
     - Medium
     - A met4 corridor in the middle of every macro channel, through both macro
       rows and the edge channels, laid before the straps. The leaf cells of the
       port-1 clock pins stand at their pins (specification, section 9.5.1).
     - The floorplan check, holding each corridor free of straps. The trunk report
       on the routed tree, with every trunk net to a port-1 SRAM clock pin on met4
       or met5. The floorplan check held every corridor free of straps (run
       grid-corridors) and failed on a spoiled strap. The corridors were reverted
       with the trial, since release 1.0's tree misses its insertion limit on them
       (3.754 ns, signoff-5).
   * - CR-5
     - The global router gives no met5 guide to a net under the double-width rule
       on met5, whatever the rule's width or spacing, so the horizontal trunks fall
       to met3, as in run route-8 (52% of the trunk wire). Routed trunks held to
       met4 and met5 carried 0.28 to 0.33 fF/um, above the 0.26 fF/um assumed.
     - Medium
     - The trunk nets are routed first, globally without the rule but held to met4
       and met5, and take the rule and widened tapers for the detailed route, as in
       runs route-21 and route-22 (148 of 150 nets passing). The wire of a net is
       judged at the routed 0.28 to 0.33 fF/um (specification, sections 9.5.3 and
       9.5.4).
     - The trunk report on the routed tree, with every trunk net on met4 or met5 at
       double width. Run on route-50: 99.3% of the trunk wire on met4
       and met5, no net over its pin access, once the flow routed again every trunk
       net whose tapers remained (up to ten rounds).

4 Review of the adopted distribution
====================================

Release 1.1 adopts the distribution of the trial's best run, route-50. The
adoption was reviewed in the same way, by a reviewer who had no part in the
revision and who took the requirements, the whole plan and the trial's records.
The review worked the adoption through the flow's order, the grouping of the
tree, the hand-off and the hub's load, and found the four faults below. It also
checked the spread of the port registers (sign-off allows 0.5 ns with macros, so
a skew of 0.548 ns does not break it), the drop of the corridor grid and the
limits of the SRAM clock pins, and found no fault there. The plan was changed as
given, and the specification carries the fixes (section 9.5). The last column
gives what each cover showed on the layout of release 1.1 (runs signoff-7 and
signoff-8, one layout).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - AR-1
     - In the trial's flow the timing repair on extracted wires (0.02 ns setup
       and 0.08 ns hold margin) ran before the taper widening and up to ten
       rounds of trunk rerouting, and nothing timed the tree again afterwards.
       Runs route-44 and route-46, which differ by the trunk repair, moved the
       earliest clock pin from 2.518 to 2.486 ns and the skew from 0.529 to
       0.582 ns. The same 53 ps on route-50 gives 0.601 ns, over 0.6 ns, and a
       register repaired to 0.02 ns of setup ends at -0.012 ns. The router moves
       routed clock trunks whatever their wire type or dont_touch, so any later
       route can undo the trunks as well.
     - High
     - The trunks are routed and repaired first, the leaf cells are sized again
       on the routed trunks, and the trunks are then frozen. Every later
       detailed route, the timing repair's included, sees each trunk net as
       special wiring of the same shapes, and the cells on the trunks are locked.
       The clock report, the trunk report and sign-off timing run on the final
       database (specification, sections 9.5.2 and 9.5.3).
     - The trunk wiring check, every trunk net's wire rectangles and vias equal
       between the database saved at the freeze and the final database, and its
       failing case, which must fail copies with one trunk segment moved by a
       track and with one trunk wire taken off and another net renamed on those
       nets alone. The clock report on sign-off's parasitics and sign-off timing
       with OCV and the aging derate, both on the final database. Run on
       signoff-7: all 221 trunk nets equal (23,084 shapes), the failing case
       failed as it must, 2.474 to 2.885 ns with a skew of 0.411 ns at ss, setup
       +0.760 ns and hold +0.073 ns. The trunk repair converged after one round
       once the bunches' cells stood six rows apart (clock tree record, section
       6).
   * - AR-2
     - The trial's flow cut every clock domain into regions at the band's middle
       (y = 1,217.2 um) and at x = 1,652.3 um, each side fed by first-level cells
       of its own, and the lanes and the pivot unit straddle both lines. A stage
       whose registers sit on opposite sides shares only the root, the climb and
       the hub, which leaves 1.5 to 2.0 ns of clock path unshared. At the slow
       corner that costs (1.113 - 0.95) x 1.5 to 2.0 ns, or 0.24 to 0.33 ns of
       setup, against the 0.16 ns that the stage budget allows, and about
       0.12 ns more hold padding at the fast corner.
     - Medium
     - Clock pins are grouped by unit as well as by place. Each unit takes the
       side of the hub where most of its clock pins lie, and its pins within
       300 um of the hub's x follow it. Ungated registers are clustered by unit.
       The cuts between a side's first-level cells fall where the fewest units
       are split, and the band's middle divides only second-level areas
       (specification, section 9.5.1).
     - The common clock report, with the last cell shared by the launch and
       capture clock paths of the worst 1,000 setup paths at the slow corner and
       hold paths at the fast corner on sign-off's parasitics, set against
       release 1.0's tree (run clock-1). The flow's list of the first-level cells
       above each unit's clock pins. Sign-off setup timing with OCV and the aging
       derate. Run clock-3 on signoff-7's layout: not met as hoped. 504 of the
       worst 1,000 setup paths meet only at the hub against 132 on release 1.0's
       tree, at a mean cost of 0.228 ns against 0.150 ns, though the worst setup
       slack between registers rose from 0.875 to 1.171 ns and sign-off setup
       passed at +0.760 ns. Whether those paths run inside one unit was not
       counted. Hold paths at ff meeting at the hub fell from 850 to 691. The
       flow's list shows lane 2 below one first-level cell, lane 3 and the
       sample window below two, lanes 0 and 1 below three and the pivot unit
       below four (1,602 and 522 of its 2,244 pins below two of them), because
       the cuts follow the unit that holds most pins of each second-level net,
       and the areas below those nets are cut by place.
   * - AR-3
     - The constraints count port delays from the block's mean clock arrival, so
       a lower insertion delay gives the inputs nothing inside the block,
       contrary to the revised plan. It moves the arrival that the chip balances
       against (3.321, 1.863 and 1.260 ns at ss, tt and ff in release 1.0.1)
       0.3 to 0.5 ns earlier at ss and about 0.11 to 0.19 ns at ff, where the 39
       ``clk`` outputs would change before a chip capture balanced to release
       1.0.1.
     - Medium
     - The new mean arrivals and the models of every corner are handed over as a
       change from release 1.0.1 and stated in the integration notes (section
       3). The plan's text was corrected.
     - The hand-off views built on the new tree and the hand-off comparison of
       their models against flat timing, with the arrival table of the
       integration notes (section 3) set beside release 1.0.1's. Sign-off's port
       timing at every corner. Run on signoff-8: the models hold every port on
       the pessimistic side at every corner once their margin is 5 ps (at 2 ps,
       signoff-7 found the hold of ``scan_in[2]`` 1.0 ps optimistic at ff). The
       mean arrival of ``clk`` moved from 3.321, 1.863 and 1.260 ns to 2.769,
       1.570 and 1.085 ns at ss, tt and ff, and the integration notes hand it
       over as a change.
   * - AR-4
     - The hub drove seven first-level inputs, 7 x 0.0408 = 0.286 pF of pins and
       0.322 pF in all (run route-50), so its overload does not come from
       side-by-side met5 runs. Six cells of four take 24 second-level nets,
       enough for the 22 or 23 needed, but the sides were split 45 um west of the
       hub (x = 1,652.3 against 1,697.6 um), so the east side took 13 or more and
       needed a fourth cell.
     - Lesser
     - Six first-level cells, three a side, split at the hub's own x, each
       driving at most four second-level cells, so a side takes at most twelve
       second-level nets and the flow stops on more. The hub stands 60 um west of
       the core's centre, because the western half needs more second-level nets
       (specification, section 9.5.1).
     - The flow's printed level counts, six first-level cells and the
       second-level nets of each. The trunk report's load of the hub's net on
       sign-off's parasitics against its 0.30 pF budget. Run on signoff-7: six
       first-level cells of four second-level nets each (12 a side), the hub's
       net at 0.285 pF, and no trunk net over its budget.

5 Review of spare cells and the ECO
===================================

Release 1.2 puts spare cells into the base layers and changes nothing else, and
release 1.3 is to make the first change of function as a metal-only ECO on release
1.2's routed database. The plan of both was reviewed in the same way, by a reviewer
who had no part in it and who took the requirements, the whole plan and release
1.1's records. The review worked the spare clusters, their place in the flow's order
and in the tree, and the first ECO's change through concrete cases, and found the
five faults below. It also checked the utilization with the spares, the crossings
of the new logic (one clock), that the slot-done pulse does not fire after a reset, that
the new read bits and bit 0 of ID are single gates on existing nets, that the change
fits the two clusters beside the register block, and that the ECO's frozen layers
and the trunk hold cover what the ECO must keep, and found no fault there. The plan
was changed as given, and the specification carries the fixes of release 1.2
(section 9.7). The covers of SE-1, SE-2, SE-3 and SE-5 ran in release 1.2's
sign-off run (signoff-11, on the layout of signoff-10), and those of SE-4 and
the release table of SE-5 in release 1.3's (signoff-12). The layout of release
1.3 showed that two of the review's findings of no fault did not hold there: the
ID select exists only as its complement, so it takes an inverter, and the STATUS
select's nets stand behind gates of drive 1 too far from the clusters to meet the
grade's transition, so it is built again from its two halves (specification,
section 9.8.2).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - SE-1
     - The plan laid its clusters on a band 640 um high, but the band is 905.00 um
       by 3,355.70 um (specification, section 9.2). A square grid of 150 um then
       leaves points 106 um from a cluster, not 100, and takes 181 to 221 clusters
       with the channels: 543 to 663 spare flops and 3,620 to 4,420 cells, 5.4 to
       6.6% of the synthesized cells, against the 2% and 240 flops that the plan
       counted for the tree and the utilization.
     - Medium
     - Four rows across the band, the outer ones 95 um inside its edges and
       238.33 um apart, on 15 columns of 223.71 um. Rows 0 and 2 hold 15 clusters
       at the columns' middles, and rows 1 and 3, offset by half a column, hold 16
       with the outer two on the band's ends, so every band point lies within
       146.75 um of a cluster against a limit of 150 um. The review's first fix,
       15 clusters in every row, left the band's corners 190 to 200 um from a
       cluster. With one cluster in each of the twelve macro-row channels, two
       beside the register block and one each beside the sequencer and the
       selector, the block holds 78 clusters of 20 cells: 1,560 cells (2.33% of
       the synthesized cells) and 234 flops. The pitch, the radius and the counts
       are stated together (specification, sections 9.7.1 and 9.7.2).
     - The spare report's counts by kind and its largest distance from a band
       point to a cluster, measured from the placed cells of the final database,
       against 150 um. The floorplan check, extended to the clusters and seen to
       fail once on a database with a cluster removed. The utilization in the
       placement report. Run signoff-11: 78 clusters, 1,560 cells, 234 flops,
       all free; the farthest band point 148.0 um from a cluster; the
       floorplan check's spare rule passes and fails the spoiled placement
       without ``chan_s_2``; utilization 47.42% of cell and macro area with the
       spares, 47.25% without (placement of route-59).
   * - SE-2
     - The tree groups clock pins by the top-level instance that holds them, so
       spare flops at the top form a unit of their own with a ``clkbuf_16`` leaf
       of its own, about 0.12 ns ahead of the other sinks. Release 1.1's skew of
       0.411 ns grows to about 0.53 ns, and to about 0.67 ns on a tree like the
       trial's 0.548 ns, over the 0.6 ns limit.
     - Medium
     - The spare flops join the ungated leaves of the units, and no leaf is
       to serve spare flops alone. A cluster's three flops take the nearest
       ungated leaf with room within its load budget, or else join the sinks
       of the nearest unit's region, whose leaves are cut again within the
       budget. The clock report lists the spare flops' arrivals apart and
       counts them in insertion delay and skew (specification, section 9.7.4).
       The plan's aim of no added leaf is not met: the ungated leaves are
       packed close to their budget, and 28 of the 78 clusters found none
       with room, so the cut added 15 leaves. Nor is the aim that no leaf
       serves spare flops alone: the recut left six such leaves (27 flops)
       and nine clusters on two leaves (runs study-1 to study-5).
     - The clock report at ss and sign-off's clock figures on release 1.2's
       routed tree, against release 1.1's 2.474 to 2.885 ns and 0.411 ns. The tree
       stage's count of leaf cells against release 1.1's. Run signoff-11:
       2.365 to 2.886 ns and 0.521 ns at ss, the spare flops 2.366 to 2.784 ns,
       clock-pin slew 137 ps at tt; 1,545 leaves against release 1.1's 1,531.
       The skew passes but grew by 0.110 ns (``runs/spares.rst``). Its cause,
       read on release 1.2's database, and the fix planned for the next base
       are in ``runs/base_tree_study.rst``.
   * - SE-3
     - Scan flops are swapped in at the floorplan and the chains are stitched
       right after global placement, so spares created after global placement in
       a later stage stand outside every chain, with their scan enable and scan
       input floating or tied. That breaks the plan's own rule that an ECO using a
       spare flop changes no chain.
     - Medium
     - The spare stage runs between global placement and scan stitching. Each
       spare flop's clock pin goes to ``clk`` and its scan enable to ``scan_en``,
       and its scan input is left to stitching. Only the flops' data and reset
       inputs and the gate inputs are tied (specification, sections 9.7.3 to
       9.7.5).
     - The stitch report's chain lengths with the spare flops counted, 1,849 or
       1,850 flops on chains 0 to 7 against release 1.1's 1,820 or 1,821, and 79
       on chain 8. Sign-off's scan checks in the shift mode, and the gate-level
       scan shift test through every chain with its spare flops. Run
       signoff-11: chains 0 to 7 of 1,849 or 1,850 flops holding 12 to 72
       spare flops each, chain 8 of 79; the sign-off's scan and shift-mode
       checks and the scan shift test pass.
   * - SE-4
     - A sticky SLOT_DONE flag in FLAGS was to let software count slots. A slot
       with CODE_EN = 0 lasts about 5,900 cycles and a subframe holds three slots.
       Software reads FLAGS, finds SLOT_DONE set and writes 1 to clear it about
       16 ``clk`` cycles later. A slot that completes between the read and the
       clearing write is lost, and two completions between reads show as one, so
       the change would not close the gap that it was made for.
     - High
     - STATUS[5:4] becomes SLOTS, a read-only count of completed slots modulo
       four. It counts up in the cycle in which a completed slot loads CYCLES, is
       never cleared by a write, and is reset by ``rst_n`` alone. Software counts
       slots by the difference between two reads, exactly as long as it reads
       STATUS at least once in every three completed slots. ID becomes
       0x4A440101 in release 1.3.
     - The patched bench's tests of SLOTS after reset, after each slot, over
       back-to-back slots and a slot with CODE_EN = 0, across the wrap from 3 to
       0, under ``rst_n`` alone and ``reg_rst_n`` alone, and a read in the cycle
       in which the count changes. Closed in release 1.3: the patched bench's
       run ``regs`` asserts each of these values, ID 0x4A440101 and writes to
       STATUS, FLAGS and every address leaving the count, and six hand-made
       faulty copies of the RTL each fail one of its checks (``tb/README.rst``
       of the patched copy). Run signoff-12 gives the bench, gate simulation,
       coverage and mutants of the patched RTL on release 1.3's layout, and
       the four-state reset simulation of its routed netlist reads SLOTS as 0
       after each reset.
   * - SE-5
     - Release 1.2 adds 1,560 cells to the base layers and keeps ID 0x4A440100,
       so nothing that the plan set out tells a chip integrator or software which
       base a part carries.
     - Lesser
     - ID names the function that software sees, with the register map in its
       second byte and the metal revision in its low byte, and releases 1.1 and
       1.2 have the same function. The integration notes carry a table of
       releases with each one's ID, the commit that rebuilds it and its GDS
       checksum, and say that the two are told apart by that table and the
       views' checksums, not by a register (integration notes, section 11).
     - ``make handoff`` on release 1.2, with its commit and GDS checksum in the
       table of releases, and the hand-off comparison of its models against flat
       timing, with its mean clock arrivals beside release 1.1's. Run signoff-11: ``make handoff``, ``check-handoff`` (52 of 52) and
       ``handoff-compare`` (every model 4 to 14 ps on the pessimistic side)
       pass; the table of releases gives the GDS checksums of rebuilds of
       releases 1.0 to 1.1 and of signoff-10's layout. Run signoff-12 adds
       release 1.3 (ID 0x4A440101) to the table, with the commit that
       rebuilds it, its GDS checksum and the mask layers that differ from
       release 1.2.

6 Review of power recovery
==========================

Release 1.4 is a new base that recovers power at the workload with release 1.3's
function unchanged. Its plan was reviewed by a reviewer who had no part in it and
who took the requirements and the whole plan. The review worked the SRAM port
gates, the register gates at the leaves, the power budget, the list of open items
and the reset fix of the selector's write enable through concrete cases, and found
the five faults below. It also recomputed the six-engine figure (1.02 W), the gain of
the port gates at the model's ceiling (37.8 mW), the area of the flop change
(85,560 um2) and the setup of a gate enable taken from a register beside the macro,
and found them consistent. The plan was changed as given. The layout then showed
one more fault, PR-6, and measured PR-5's failing case not to arise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PR-1
     - The port gates were to be made by the tree stage at each SRAM clock pin, while
       the RTL still drove ``clk0`` and ``clk1`` from ``clk``. The equivalence check
       of the final netlist would find every SRAM clock input different, with no hint
       to explain it, and the same held for a gate whose enable the tree would form.
       The enable was also stated as the chip-select register, which is active low.
     - High
     - Each port's gate is a ``jd_clock_gate`` in ``jd_sram_512x32``, enabled by the
       inverse of the chip-select register. Every gate of the final netlist is in the
       RTL or inferred by synthesis, and the tree only copies gates with their own
       enables (specification, sections 6.1 and 7.3).
     - Sign-off's equivalence and register checks on release 1.4's final netlist, the
       held top-level bench and the scan shift: run signoff-16 (equivalence, RTL check and the bench's 16 runs pass, 116,546 cycles for the loaded slot, and the scan shift passes all nine chains). The
       wrapper's assertion that a selected port is clocked failed on a copy whose gate
       took the chip select itself (testbench notes, section 1).
   * - PR-2
     - Release 1.2's skew was 0.521 ns at ss with about ten registers a leaf. A gate
       for a group of four flops, or the two-flop rest of a 32-bit group cut into
       leaves, would be a leaf as light as the spare-flop leaves that came 0.12 ns
       early, about 0.64 ns of skew on the earliest branch.
     - Medium
     - The smallest gated group is one gated leaf's load (16 flops at 0.040 pF), a
       larger group is cut into leaves of even load, and a light gate leaf is
       balanced by size (specification, section 9.5.8).
     - The clock report at ss on sign-off's parasitics and sign-off's clock figures:
       run power-3, 2.442 to 2.972 ns and 0.530 ns; run signoff-14 (2.485 to 2.974 ns and 0.489 ns in the clock report, 0.433 ns sign-off's figure; the clock-pin slew at tt failed at the two pins of one ungated leaf); run signoff-16, with the leaves sized within 0.20 ns on the routed trunks (2.486 to 2.947 ns and 0.461 ns, 0.433 ns sign-off's figure, clock-pin slew 136 ps at tt).
   * - PR-3
     - The goal needs 40.2 mW. The port gates give 37.8 mW at most, leaving 132.4 mW,
       and the plan gave no figure for the register gates. The plan's table added to
       170.0 mW, not 170.2 mW.
     - Medium
     - The table is taken from the per-instance report (170.14 against 170.16 mW), and
       each measure's gain is measured: the port gates alone, then with the register
       gates.
     - Runs power-1 (170.164 mW, parts add to the report), power-2 (134.017 mW after
       the port gates, an estimate on the typical-only SRAM model) and power-3
       (123.245 mW with the register gates); runs signoff-14 (123.544 mW) and signoff-16 (123.683 mW), within the goal.
   * - PR-4
     - The plan moved the list of open items to the testbench folder, so that a
       release at 131 mW could not list its miss in ``signoff/pending``.
     - Lesser
     - Open items stay in ``signoff/pending``. The held bench's locked row lets that
       list hold any item.
     - ``signoff lock`` (LOCK PASS) and the CI run of the first landing of release
       1.4.
   * - PR-5
     - ``resp_p0_en_q`` powers up at 1 and holds it in ``rst_n``, so the selector
       would write ``u_resp`` in reset, and no bench run could see it.
     - Lesser
     - The register takes its reset. An assertion in ``jd_engine`` holds every SRAM
       request low at every edge of the core's reset, and the four-state reset
       simulation requires every chip select and gate enable known.
     - The assertion failed on a copy of the RTL with the channel-estimate port's
       write enable unreset (four-state run reset_core), and the reset simulation on
       a copy of the synthesized netlist whose ``u_che0`` port-0 request register
       held its value in reset. Neither fails on the unfixed selector: the lane feed passes the
       selector's requests only while the selector owns the memories, and its
       ownership is 0 in reset, so the unknown value never reaches a chip select
       (four-state runs reset_core and reset_both, and the netlist reset simulation of
       the unfixed RTL's synthesized netlist, testbench notes, sections 1 and 6). The
       reset stays, since the register is read as soon as the selector owns the
       memories.
   * - PR-6
     - Found on the layout. With the port's gate as the SRAM pin's leaf cell, the
       SRAM pins arrived up to 0.7 ns before the registers (``u_fact1`` port 1 at
       2.354 ns against about 3.0 ns), because a gate has no size slower than
       ``sdlclkp_1`` and release 1.2 had needed its slowest delay buffer at every
       SRAM pin.
     - Medium
     - A leaf buffer of the buffer family stands above each port's gate and is sized
       for the arrival at the SRAM pin (specification, section 9.5.8).
     - Run power-2 (flow's figure 2.358 to 3.125 ns), run power-3 (clock report,
       SRAM pins 2.795 to 2.972 ns) and run signoff-16 (SRAM pins 2.793 to 2.947 ns at ss).

7 Faults of release 1.4's RTL
=============================

The three faults below were found in release 1.4's RTL by cases worked at its ports
and in its crossing structure, after its sign-off. They were not found by a review
of the plan, and the fixes were not put through a separate review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RF-1
     - With ``sym_ready`` high and samples offered in every second or fourth cycle at
       a fixed phase, ``smp_ready`` toggled against the offers once 5,871 samples had
       arrived, because the room for the last sample counted a high ``smp_ready`` as a
       transfer. The 5,872nd sample was never taken and the slot never ended.
     - High
     - The room is counted with and without a transfer at the pin, and ``smp_valid``
       selects between the two (interface, section 3).
     - Run stalls: six slots at fixed rhythms, for case few and with CODE_EN = 0, each
       failed on release 1.4's RTL with its last sample refused (testbench notes,
       section 5) and passes on the RTL as built.
   * - RF-2
     - The core reset on ``reg_clk`` entered the register port's finish term, which
       steered the state, the acknowledge, the request and the read-data load, none
       of which ``rst_n`` resets. A fall of ``rst_n`` at the finishing edge could
       resolve them apart, and most split outcomes left the port without an
       acknowledge until ``reg_rst_n``.
     - High
     - The acknowledge register alone samples the core reset, and the rest of the
       handshake follows it one edge later (specification, section 7.2). The interface
       lets no acknowledge rise while ``rst_n`` is asserted, and bench run
       reset_regport failed at the port monitor on a copy whose finish took the
       acknowledge synchronizer alone. A synchronized copy of the reset lags by the
       same two edges, so it was not tried.
     - The reset crossing check: 35 registers on release 1.4's netlist, one listed
       sampling point on the netlist as built (runs reset-crossing-4 and -5).
   * - RF-3
     - A fully loaded slot with one user 40 dB down and SIGMA2 = 0 took 142,651 cycles
       against the limit of 125,000: 1,379 unknowns read their partial lane sum at the
       32-bit rail and were computed again at about 19 cycles each. The limit had been
       shown only for slots without such restarts.
     - High
     - The pivot unit reads the partial sums of the substitution exact to 38 bits and
       no unknown restarts (specification, section 4.2).
     - Run zf, slot of case rail16: 142,651 cycles on release 1.4's RTL, 116,546 on
       the RTL as built, equal to the cycle model. Sign-off's goal
       ``bench_max_slot_cycles``.
