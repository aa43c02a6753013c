# Synthesis of the top with gatesyn, run by tools.mk
# Words: top, netlist out, report folder, SDC, then the sources.
lassign $argv top netlist reports sdc
set sources [lrange $argv 4 end]
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner, SRAM views last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -dont_use $::env(DONT_USE_CELLS) \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -keep_tap_names
set_port_buffer sg13g2_buf_1

# Sources
read_rtl -top $top -ignore_assertions {*}$sources
set_flatten_separator .

# Registers keep their RTL names and count, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers

# Register arrays are flops by design; the write queue alone holds 4,352 bits.
set_memory_limit 16384

# Clock gates are only those of the RTL wrapper
set_clock_gating -off

read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
synthesize -effort medium -stages $reports/stages

write_verilog $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
