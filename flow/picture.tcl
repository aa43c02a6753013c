# Picture of a placed or routed layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros, fences and pins; the grid and the tracks would hide the cells.
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(PICTURE)
