# ============================================================================
# rc.tcl: wire resistance and capacitance by corner
# ============================================================================

# The platform's fitted values (pF/um and kohm/um) at nominal, scaled by
# the ratios of the kit's extraction rules for wires of minimum width at
# twice their least spacing: max over nom about 1.35 on resistance and 1.06
# on capacitance, min over nom about 0.75 and 0.95.
proc set_corner_rc {resistance_scale capacitance_scale args} {
  foreach {layer capacitance resistance} {
    li1   1.499e-04   7.176e-02
    met1  1.72375e-04 8.929e-04
    met2  1.36233e-04 8.929e-04
    met3  2.14962e-04 1.567e-04
    met4  1.48128e-04 1.567e-04
    met5  1.54087e-04 1.781e-05
  } {
    set_layer_rc -layer $layer {*}$args \
      -capacitance [expr {$capacitance * $capacitance_scale}] \
      -resistance  [expr {$resistance * $resistance_scale}]
  }

  foreach {via resistance} {
    mcon 9.249146e-3
    via  4.5e-3
    via2 3.368786e-3
    via3 0.376635e-3
    via4 0.00580e-3
  } {
    set_layer_rc -via $via {*}$args -resistance [expr {$resistance * $resistance_scale}]
  }

  set_wire_rc -signal -layers {met2 met3} {*}$args
  set_wire_rc -clock  -layers {met3 met4} {*}$args
}
