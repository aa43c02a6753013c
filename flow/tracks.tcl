# Routing tracks on the cells' own grid
# The kit's cells sit on 0.48 um sites in rows of 3.78 um (nine times 0.42), so every signal layer gets
# vertical tracks every 0.48 um and horizontal ones every 0.42 um, in place of the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
