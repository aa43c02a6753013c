#!/usr/bin/env tclsh
# Job file of eqcheck, written in the folder where the check runs
# Words: kind (rtl or netlist), job file, golden files, candidate files, then hint folders.
lassign $argv kind job golden candidate
set hints [lrange $argv 4 end]

# eqcheck refuses inputs that lie in its own folder or behind a link, so we stop here first.
proc check_input {path} {
  if {[file pathtype $path] ne "relative" || [llength [file split $path]] < 2 || ".." in [file split $path]} {
    error "$path must lie in a folder below [pwd]"
  }
  set walk ""
  foreach part [file split $path] {
    set walk [file join $walk $part]
    if {[file type $walk] eq "link"} {
      error "$walk is a link"
    }
  }
}

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] ", "]\]"
}

foreach path [concat $golden $candidate $hints] {
  check_input $path
}

set lines {}
lappend lines "input_paths:"
lappend lines "  - [quoted $golden]"
lappend lines "  - [quoted $candidate]"
lappend lines "verilog_design1_top: '$::env(EQUIV_TOP)'"
lappend lines "verilog_design2_top: '$::env(EQUIV_TOP)'"
lappend lines "liberty_files: [quoted $::env(EQUIV_LIBRARIES)]"

# What is claimed
switch -- $kind {
  rtl {
    # Synthesis may merge, encode or drop registers, so they are matched by behaviour.
    lappend lines "mode: replace"
    lappend lines "golden_x: free"
    lappend lines "coarse_cells: true"
  }
  netlist {
    # The layout keeps every register under its synthesized name, so they are paired one to one.
    lappend lines "mode: strict"
  }
  default {
    error "kind $kind is neither rtl nor netlist"
  }
}
lappend lines "clock: [quoted $::env(EQUIV_CLOCKS)]"

# Several asynchronous clocks leave no common time for glitch checks. Crossings are timed by the
# constraints and simulated, not proved here.
lappend lines "control_rule: off"

set constants [lmap setting $::env(EQUIV_CONSTANTS) { string map {= ": "} $setting }]
lappend lines "constants: {[join $constants ", "]}"

# Search and budgets
if {[llength $hints]} {
  lappend lines "hints: [quoted $hints]"
}
lappend lines "threads: $::env(EQUIV_THREADS)"
lappend lines "budget_wall_s: $::env(EQUIV_BUDGET)"
lappend lines "budget_rss_gb: $::env(EQUIV_MEMORY)"
set base [file rootname $job]
lappend lines "report_json: '$base.json'"
lappend lines "log_file: '$base.log'"

set file [open $job w]
puts $file [join $lines "\n"]
close $file
