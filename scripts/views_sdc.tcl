# A hand-off SDC read alone, with the hand-off netlist and the kit's slow views

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set design hydroid_rxtl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $views/$design.v
link_design $design

read_sdc $views/${design}_$mode.sdc
puts "SDC READ $mode: [llength [all_clocks]] clocks"
