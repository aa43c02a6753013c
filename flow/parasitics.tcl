# Wire and via parasitics for the flow's estimates, and the via resistance that extraction reads

# Via resistance per cut, as in the kit's technology LEF and at sign-off
# Extraction takes each via's resistance from the database's cut layers. set_layer_rc -via writes
# them too, but in the session's resistance unit, which is ohms until a Liberty file sets kilohms, so
# the cut layers are set again in ohms. The platform's own settings give a tenth of these values, and
# an extraction after them read about a quarter of sign-off's resistance on the clock nets (run 22).
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Placement estimates, per micron at the typical corner
# Wires between cells, clock leaves among them, take the wire values, fitted to sign-off's extraction
# of run 20's routed layout. The upper nets of the trees take the layer values, which are the IHP
# platform's correlation figures with their capacitance moved from the slow corner to typical. A fit
# of those to run 20 as well, 30% higher, read a tree built with it 22% later at the clock tree
# step than its routed extraction (run 22).
set layer_values {
  Metal1 8.55e-3 1.0e-10
  Metal2 2.54e-3 1.51e-4
  Metal3 1.54e-3 1.63e-4
  Metal4 6.31e-4 1.49e-4
  Metal5 6.84e-4 7.66e-5
}
set wire_resistance 1.70e-3
set wire_capacitance 1.66e-4

# Corners as at sign-off: 12% more capacitance at slow and 12% less at fast, the same resistance
# A corner of any other name takes the typical values. The timer gives scenes as objects or as names.
foreach scene [get_scenes] {
  if {[catch {get_name $scene} corner]} {
    set corner $scene
  }
  set scale 1.0
  if {[dict exists {slow 1.12 fast 0.88} $corner]} {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
  }
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
  set_wire_rc -corner $corner -clock -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
}
