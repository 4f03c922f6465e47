..
   ===========================================================================
   README.rst: layout runs of jd_engine
   ===========================================================================

Runs
====

Each run below was made with ``make`` from the sources of its day, with the
tools of ``tools/README.rst``. For the placement runs, timing is the placed
timing of the functional mode at ss_100C_1v60, wires estimated at the max RC
corner, clocks ideal (``reports/3_place_timing.txt``); the total negative
slack is that of ``clk``, since ``reg_clk`` had none. For the routed runs,
WNS and hold are the worst setup and hold slack of either clock that the
router's repair reported on its own extraction at the end, at the slow and
fast corners, and the DRC count is that of the router's checker. The
sign-off runs give the sign-off command's figures, over both modes and all
three corners, and the count of the kit's DRC deck. Overflow is the global placer's final density overflow. The
RTL changed between most placement runs; the cell count names the netlist.

1 Runs table
------------

The table gives the runs in order; the records named in the last column
tell what each decided.

===========  ======  =========  ===============  ========  ========  ========  ===  ==========  ==================
Run          Cells   Stage      WNS clk/reg_clk  TNS clk   Hold      Overflow  DRC  Area (um2)  Record
===========  ======  =========  ===============  ========  ========  ========  ===  ==========  ==================
place-1      59,437  placement  -0.004 / 6.748   -0.007    0.486     --        --   --          place_first.rst
place-2      --      placement  -0.351 / 6.699   -2.186    0.226     --        --   --          place_first.rst
place-3      --      placement  +0.085 / 6.032   0.000     0.505     --        --   --          sram_pins.rst
place-4      --      placement  -0.484 / 6.021   -6.226    0.509     --        --   --          sram_pins.rst
place-5      --      placement  -0.051 / 5.664   -0.247    0.504     --        --   --          sram_pins.rst
place-6      --      placement  -0.044 / 5.665   -0.290    0.504     --        --   --          sram_pins.rst
place-7      67,505  placement  -0.164 / 6.166   -0.498    0.519     0.0991    --   3,871,409   sram_pins.rst
place-8      69,125  placement  -0.129 / 6.171   -0.392    0.535     --        --   3,885,188   rtl_paths.rst
place-9      69,125  placement  -0.053 / 6.242   -0.126    0.175     0.0993    --   3,891,063   edge_channels.rst
place-10     66,354  placement  -0.379 / 6.747   -1.916    0.175     0.1000    --   3,877,926   edge_channels.rst
place-10b    66,354  placement  -0.085 / 6.848   -0.085    0.175     0.0987    --   3,873,379   edge_channels.rst
place-11     66,690  placement  -0.126 / 6.833   -0.383    0.175     0.0985    --   3,883,497   edge_channels.rst
place-12     66,886  placement  -0.204 / 6.851   -0.746    0.175     --        --   --          edge_channels.rst
place-13     66,644  placement  +0.245 / 6.681   0.000     0.175     0.0984    --   3,883,134   edge_channels.rst
place-14     67,352  placement  +0.070 / 6.193   0.000     0.175     0.0989    --   3,883,619   rtl_paths.rst
place-15     --      placement  -0.317 / 5.963   -3.717    0.535     --        --   3,881,273   rtl_paths.rst
route-1      --      routing    +0.267            0.000     +0.079    --        0    --          clock_tree.rst
route-5      --      routing    +0.714            0.000     +0.059    --        0    --          clock_tree.rst
route-8      --      routing    +0.891            0.000     +0.096    --        0    --          clock_tree.rst
route-9      --      routing    +0.818            0.000     +0.039    --        0    --          clock_tree.rst
route-12     --      routing    +0.340            0.000     +0.101    --        0    --          clock_tree.rst
signoff-1    67,342  sign-off   +0.749            0.000     -0.035    --        9    --          signoff.rst
signoff-2    67,342  sign-off   +0.240            0.000     +0.089    --        0    --          signoff.rst
route-23     66,928  routing    +0.822            0.000     +0.105    --        0    --          clock_tree.rst
route-24     66,928  routing    +0.622            0.000     +0.107    --        0    --          clock_tree.rst
route-25     66,928  routing    +0.630            0.000     +0.108    --        0    --          clock_tree.rst
route-26     66,928  routing    +0.235            0.000     +0.084    --        0    --          clock_tree.rst
route-27     66,928  routing    +0.662            0.000     +0.105    --        0    --          clock_tree.rst
route-28     66,928  routing    +0.429            0.000     +0.085    --        0    --          clock_tree.rst
route-29     66,928  routing    +0.355            0.000     +0.103    --        0    --          clock_tree.rst
signoff-3    66,928  sign-off   --                --        --        --        0    --          signoff.rst
signoff-4    66,918  sign-off   +0.523            0.000     +0.097    --        0    --          signoff.rst
release-1.0  66,918  release    +0.523            0.000     +0.097    --        0    --          signoff.rst
route-30     66,928  routing    --                --        --        --        0    --          clock_tree.rst
route-40     66,928  routing    --                --        --        --        0    --          clock_tree.rst
route-48     66,928  routing    --                --        --        --        0    --          clock_tree.rst
route-49     66,928  routing    --                --        --        --        0    --          clock_tree.rst
route-50     66,928  routing    --                --        --        --        0    --          clock_tree.rst
signoff-5    66,918  sign-off   --                --        --        --        0    --          signoff.rst
signoff-6    66,918  sign-off   +0.523            0.000     +0.097    --        0    --          signoff.rst
release-101  66,918  release    +0.523            0.000     +0.097    --        0    --          signoff.rst
clock-1      66,918  reports    --                --        --        --        --   --          clock_report.rst
clock-2      --      reports    --                --        --        --        --   --          clock_report.rst
route-51     66,918  routing    +0.663            0.000     +0.082    --        --   --          clock_tree.rst
route-52     66,918  routing    --                --        --        --        --   --          clock_tree.rst
route-53     66,918  routing    +0.779            0.000     +0.082    --        0    --          clock_tree.rst
route-54     66,918  routing    --                --        --        --        --   --          clock_tree.rst
route-55     66,918  routing    --                --        --        --        --   --          clock_tree.rst
route-56     66,918  routing    --                --        --        --        --   --          clock_tree.rst
route-57     66,918  routing    --                --        --        --        --   --          clock_tree.rst
route-58     66,918  routing    +0.828            0.000     +0.080    --        0    --          clock_tree.rst
signoff-7    66,918  sign-off   +0.760            0.000     +0.073    --        0    --          signoff.rst
clock-3      66,918  reports    --                --        --        --        --   --          clock_report.rst
signoff-8    66,918  sign-off   +0.760            0.000     +0.073    --        0    --          signoff.rst
release-11   66,918  release    +0.760            0.000     +0.073    --        0    --          signoff.rst
rebuild-10   66,918  GDS        --                --        --        --        --   --          spares.rst
rebuild-101  66,918  GDS        --                --        --        --        --   --          spares.rst
rebuild-11   66,918  routing    +0.828            0.000     +0.080    --        --   --          spares.rst
tree-1       66,918  tree       --                --        --        --        --   --          spares.rst
tree-2       66,918  tree       --                --        --        --        --   --          spares.rst
tree-3       66,918  tree       --                --        --        --        --   --          spares.rst
route-59     66,918  routing    +0.871            0.000     +0.081    --        0    --          spares.rst
route-60     66,918  routing    +0.871            0.000     +0.081    --        0    --          spares.rst
route-61     66,918  routing    +0.889            0.000     +0.080    --        0    --          spares.rst
signoff-9    66,918  sign-off   +0.985            0.000     +0.081    --        0    --          signoff.rst
route-62     66,918  routing    +0.871            0.000     +0.081    --        0    --          signoff.rst
route-63     66,918  routing    +0.871            0.000     +0.081    --        0    --          signoff.rst
signoff-10   66,918  sign-off   --                --        --        --        --   --          signoff.rst
signoff-11   66,918  sign-off   +0.985            0.000     +0.081    --        0    --          signoff.rst
release-12   66,918  release    +0.985            0.000     +0.081    --        0    --          signoff.rst
study-1      66,918  study      --                --        --        --        --   --          base_tree_study.rst
study-2      66,918  study      --                --        --        --        --   --          base_tree_study.rst
study-3      66,918  study      --                --        --        --        --   --          base_tree_study.rst
study-4      66,918  study      --                --        --        --        --   --          base_tree_study.rst
study-5      66,918  study      --                --        --        --        --   --          base_tree_study.rst
eco-1        66,918  ECO        --                --        --        --        0    --          eco.rst
eco-2        66,918  ECO        +0.985            0.000     +0.081    --        0    --          eco.rst
eco-3        66,918  ECO        --                --        --        --        --   --          eco.rst
eco-4        66,918  ECO        --                --        --        --        --   --          eco.rst
eco-5        66,918  ECO        --                --        --        --        0    --          eco.rst
signoff-12   66,918  sign-off   +0.985            0.000     +0.081    --        0    --          signoff.rst
release-13   66,918  release    +0.985            0.000     +0.081    --        0    --          signoff.rst
power-1      66,918  study      --                --        --        --        --   --          power_measure.rst
power-2      66,855  sign-off   +0.722            --        +0.063    --        --   --          power_recovery.rst
power-3      68,138  sign-off   +0.642            --        +0.065    --        --   --          power_recovery.rst
signoff-13   68,128  sign-off   +0.797            0.000     +0.053    --        0    --          signoff.rst
signoff-14   68,128  sign-off   +0.476            0.000     +0.070    --        0    --          signoff.rst
route-64     68,128  routing    --                --        --        --        --   --          clock_tree.rst
route-65     68,128  routing    --                --        --        --        --   --          clock_tree.rst
route-66     68,128  routing    +0.752            0.000     +0.081    --        --   --          clock_tree.rst
route-67     68,128  routing    --                --        --        --        --   --          clock_tree.rst
handoff-2    68,128  reports    --                --        --        --        --   --          handoff.rst
handoff-3    68,128  reports    --                --        --        --        --   --          handoff.rst
signoff-15   68,128  sign-off   --                --        --        --        --   --          signoff.rst
signoff-16   68,128  sign-off   +0.751            0.000     +0.064    --        0    --          signoff.rst
release-16   68,128  release    +0.751            0.000     +0.064    --        0    --          signoff.rst
reset-cr-1   68,128  check      --                --        --        --        --   --          reset_crossing.rst
reset-cr-2   --      check      --                --        --        --        --   --          reset_crossing.rst
reset-cr-3   --      check      --                --        --        --        --   --          reset_crossing.rst
bench-1      --      bench      --                --        --        --        --   --          port_faults.rst
bench-2      --      bench      --                --        --        --        --   --          port_faults.rst
place-16     69,238  placement  -0.083 / 6.336   -0.083    0.310     0.0985    --   3,891,517   port_faults.rst
reset-cr-4   69,238  check      --                --        --        --        --   --          reset_crossing.rst
reset-cr-5   68,128  check      --                --        --        --        --   --          reset_crossing.rst
bench-3      --      bench      --                --        --        --        --   --          port_faults.rst
route-68     69,238  routing    +0.480            0.000     +0.081    --        0    --          port_faults.rst
signoff-17   69,228  sign-off   +0.496            0.000     +0.055    --        0    --          signoff.rst
release-17   69,228  release    +0.496            0.000     +0.055    --        0    --          signoff.rst
===========  ======  =========  ===============  ========  ========  ========  ===  ==========  ==================

A dash stands for a figure that the run did not keep, or for a DRC count of
a run that was not routed. Hold is the worst hold slack of either clock.
Runs ``place-5`` and ``place-6`` share one netlist. Runs ``place-9`` and
``place-10b`` ran the flow's scripts one by one, in the Makefile's
environment, on the netlists of ``place-8`` and ``place-10``, because make
would have synthesized the RTL of the day again. Runs ``place-10`` to
``place-13`` placed intermediate copies of the pivot and lane RTL that were
never committed; their figures belong to no commit. Run ``place-14`` is the
RTL of commit 668eedc on the edge-channel floorplan (4 threads); the main
build of the same commit at 8 threads gave the same figures, cell for cell.
Run ``place-15`` placed the same RTL on the floorplan of ``place-8``. Runs
``clock-1`` and ``clock-2`` ran the clock reports on the layouts of release
1.0 and of the new tree and made no layout of their own.

Runs ``route-30`` to ``route-50`` were the fourth tree design, each with its
own tree and routing, and ``clock_tree.rst`` (section 5) gives all of them;
the table keeps five. Run ``release-101`` is release 1.0.1. Runs
``route-16`` to ``route-22`` were trials of trees drawn by the flow,
and their figures are in ``clock_tree.rst``. Runs ``route-23`` to
``route-29`` placed the RTL with packed flags (commit 247dff1) once and
differ from the clock tree on. The figures of ``signoff-3`` other than its
verdict were not kept. The cell counts of ``route-23`` to ``signoff-3`` are
synthesis's own, and that of ``signoff-4`` is the sign-off's count of the
same netlist.

Runs ``reset-cr-1`` to ``reset-cr-5`` are the runs ``reset-crossing-1`` to
``reset-crossing-5`` of the reset crossing check, on synthesized netlists;
``reset-cr-2`` and ``reset-cr-3`` checked a copy of the RTL that was not built.
Runs ``bench-1`` to ``bench-3`` are the sign-off's bench check alone on the sources
of the day. Run ``route-68`` is the main build of the RTL of commit fd6a039.

Runs ``route-64``, ``route-65`` and ``route-67`` were stopped in the
detailed route once their trunk repair was seen not to converge; ``route-66``
is the main build of commit 562f778, whose figures are the router's own at
the end of its repair. Run ``signoff-15`` was stopped in the DRC check and kept
no figures (``signoff.rst``, section 19). Runs ``handoff-2`` and ``handoff-3`` wrote the hand-off
models again on ``signoff-14``'s layout and built none of their own.

Runs ``study-1`` to ``study-5`` read release 1.2's database for the cause of
its skew and port register spread and built no layout. Runs ``eco-1`` to
``eco-5`` built release 1.3's change in metal on release 1.2's layout and ran
parts of its sign-off; their cell count is that of release 1.2's synthesis,
on which the change was made, and ``eco-2`` gives sign-off's figures on its
layout.

The grid runs ``grid-1`` to ``grid-5`` and ``grid-corridors``, the equivalence runs ``equiv-1`` to
``equiv-4`` and the register checks ``rtl-1`` and ``rtl-2`` are recorded in ``grid.rst`` and
``equivalence.rst``, the choice of four lanes in ``synthesis.rst``, the
flow's stops on spoiled inputs in ``flow_checks.rst``, and the hand-off views
of run ``handoff-1`` on the release layout in ``handoff.rst``.

2 Picture
---------

``jd_engine_place.png`` shows the placement of the latest run, as
``make picture`` draws it from ``build/jd_engine/3_place.def`` (supply
straps, taps and channel blockages left out).
``jd_engine_route.png`` shows the routed layout of run ``signoff-16``
(commit a56b6a9, release 1.4; the main build of commit 562f778 wrote the same
DEF), from ``build/jd_engine/6_final.def``, with the signal wires and without
the supply straps. The ``_small`` copies are the README's.
