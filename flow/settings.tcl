# ============================================================================
# settings.tcl: floorplan, grid, scan and placement settings
# ============================================================================

# Sizes in microns. The floorplan and power grid documents derive them.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Fixed at the RTL freeze: 46.0% of the core for the frozen netlist's
# cells, scan flops and macros, at 1.4:1
set core_width             3355.70
set core_height            2396.32
set core_utilization       0.46
set core_aspect            1.4
set core_margin            20.0

# Macro rows, west to east
set north_row              {u_corr u_fact0 u_fact1 u_fact2 u_fact3}
set south_row              {u_che0 u_che1 u_resp u_mf_i u_mf_q}
set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8

set channel_least          60.0
set channel_data           150.0
set register_strip         40.0
set macro_halo             2.0

# Cell that drives each SRAM address pin, and how much further from the pin
# its address register stands
set address_driver         sky130_fd_sc_hd__bufinv_16
set register_step          12.0

# Pins by edge. The north and south pins enter the band through the channel
# that is named by the index of the macro east of it in the row.
set west_ports             {smp_* che_*}
set east_ports             {sym_*}
set north_ports            {slot_* reg_*}
set south_ports            {clk rst_n test_mode scan_en scan_in* scan_out*}
set north_pin_channel      1
set south_pin_channel      2
set pin_layer_vertical     met2
set pin_layer_horizontal   met3

set tap_cell               sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14.0

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Each port's own register stands within port_reach of its pin. Clocks and
# resets feed trees and synchronizers, not a port register, and the scan
# chains start and end where the stitch by location puts them.
set port_reach             50.0
set port_exempt            {clk reg_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}

# Inputs that enter logic before any register, as the specification allows
# (the strobe is judged in its own cycle, and the slot ends with the last
# symbol's transfer). The flow reports their farthest register.
set port_unregistered      {slot_strobe sym_ready}

# Registers left to the placer. The slot_busy flop is fed through logic from
# smp_valid (west), slot_strobe (north) and sym_ready (east). Held at its
# north pin it drew the strobe logic away from the sample pins, and the
# paths from smp_valid missed their budget.
set port_unheld            {slot_busy}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.48
set strap4_width           1.6
set strap4_pitch           54.0
set strap5_width           7.0
set strap5_pitch           54.4
set ring_strap_width       20.0

# Power behind the grid's sizes: the specification's figure for each SRAM,
# and the share of clock cycles in which a signal net of the logic toggles
set sram_power_mw          5.0
set switching_activity     0.2

# Half widths of the lanes kept free of straps: clock trunks, and the macro
# edges whose met4 pins are reached from the channels
set trunk_clearance        8.0
set strap_edge_clearance   10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains            8
set register_chain         8
set scan_row_step          50.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.60

# Cells kept a site apart from their neighbours at each legalization,
# because beside some cells they break the implant rule npc.2
set npc_padded_cells       {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set routing_layers         met1-met5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Nets above the leaf cells run on met4 and met5 under a rule of double
# width and double spacing.
set trunk_layers           met4-met5
set trunk_spacing          *2
set climb_spacing          *2


# Root, hub, three levels and the taps are inverters, six in all.
set tree_cell              sky130_fd_sc_hd__clkinv_16
set bunch_offset           6.0

# Leaves: a copy of its clock gate for each gated cluster, a clock buffer
# for an ungated one and for each SRAM clock pin. A cluster's load is held
# so that its leaf keeps the clock pins within 150 ps at the typical corner
# (pF, and pF/um for the wire at the lower layers).
set gate_cell              sky130_fd_sc_hd__sdlclkp_4
set leaf_cell              sky130_fd_sc_hd__clkbuf_16
set sram_leaf_cell         sky130_fd_sc_hd__clkbuf_4
set reg_clock_root_cell    sky130_fd_sc_hd__clkbuf_16
set sink_pin_cap           0.002
set leaf_load_gated        0.040
set leaf_load_ungated      0.100
set leaf_wire_capacitance  1.9e-04

# Budgets of the tree's nets at the tree stage, pF: the specification's
# 0.30 pF behind a clkinv_16, less a margin for the routed estimate
set tree_pin_cap           0.041
set leaf_pin_cap           0.005
set tap_budget             0.25
set third_budget           0.25
set second_budget          0.24
set first_budget           0.25

# Taps whose way from the arm point carries more trunk load than this (pF)
# are moved toward it.
set tap_pull_reach         0.26

# Load of the way from the arm point that the second- and third-level nets
# can carry between them (pF). A tap group that no pull brings within it is
# halved.
set tap_reach              0.38

# Trunk wire at the tree stage: double-width met5 east to west and met4
# north to south, as routed trunks measured (kOhm/um and pF/um)
set trunk_h_resistance     1.2e-05
set trunk_h_capacitance    2.9e-04
set trunk_v_resistance     1.1e-04
set trunk_v_capacitance    2.0e-04

# Sizes that balance taps and leaves, and their slew bounds (ns)
set size_families          {
  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
  {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
   sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
   sky130_fd_sc_hd__clkdlybuf4s25_2}
  {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}

# Load budgets of the trunk's inverters (pF): the specification's 0.30 pF
# behind a clkinv_16, and for the smaller ones the load at which their
# slow-corner fall transition reaches 0.32 ns at a 0.35 ns input. The
# tree-stage estimate is held a margin under them.
set trunk_budgets          {
  sky130_fd_sc_hd__clkinv_16 0.300
  sky130_fd_sc_hd__clkinv_8  0.166
  sky130_fd_sc_hd__clkinv_4  0.085
}
set trunk_load_margin      1.30
set trunk_cell_padding     4
set leaf_cell_padding      2

# Cells of a bunch stand six rows apart. At four rows the trunk nets that
# leave a bunch crowded each other, 26 to 29 of them came out of the first
# route tapered past their pin access, and the repair did not converge.
set bunch_rows             6
set arm_spread             54.4
set arm_reach              210.0
set first_cells_per_side   3
set first_fanout           4

# The hub stands west of the core's centre (um), because the far sample
# window and register units need more second-level nets than the east half
# and each side takes twelve at most. Clock pins within unit_reach (um) of
# the hub's x follow their unit to its side.
set hub_west_shift         60.0
set unit_reach             300.0
set trunk_slew             0.35

# Leaves sized down to 0.26 ns at ss on the tree's estimate drove 490
# register clock pins to 169 ps at tt once routed, over the 150 ps bound.
set leaf_slew              0.22

# On the routed trunks the leaves are sized to a tighter bound. In run
# signoff-14 a leaf at 0.215 ns at ss on the layout's extraction read 0.233
# ns on sign-off's parasitics (8% more) and 152.5 ps at tt, over the 150 ps
# bound; the leaf cells' tt transitions are up to 0.66 of their ss ones on
# the same wire. 0.150 / (1.08 x 0.66) = 0.21 ns, less a margin.
set leaf_slew_routed       0.20
set aim_quantile           0.97

# Margins that the repairs after the tree aim at
set tree_setup_margin      0.10
set tree_hold_margin       0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routing_adjustments    {met1 0.45 met2 0.35 met3 0.10 met4 0.10 met5 0.10}
set route_setup_margin     0.05
set route_hold_margin      0.10

# Rounds of routing again the trunk nets that keep tapers past their pin
# access after the widening. In run signoff-14 the rounds after the tree's
# balance swung between 1 and 17 failing nets and the best of ten left one;
# a round takes about half a minute.
set trunk_eco_rounds       20
set antenna_diode          sky130_fd_sc_hd__diode_2
set filler_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
