# Layer parasitics for the estimates on global routes, per micron at the typical corner

# Resistance is the bare metal's, from the kit's sheet resistance at the default width, and the vias
# keep the kit's values from parasitics.tcl. Capacitance is the platform's correlation figure taken at
# typical. The global routes of run 20 then read within 1% of sign-off's capacitance and 15% over its
# resistance, where the placement estimate's layer values read 11% under and 45% over (run 22).
set layer_values {
  Metal1 8.44e-4 1.0e-10
  Metal2 5.15e-4 1.69e-4
  Metal3 5.15e-4 1.83e-4
  Metal4 5.15e-4 1.66e-4
  Metal5 5.15e-4 8.57e-5
}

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
}
