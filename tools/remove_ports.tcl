#!/usr/bin/env tclsh
# Copy of a flat netlist in which some outputs of the top become inner wires
# Words: netlist in, netlist out, top, then the ports.
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Top module
if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text found]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set start [lindex $found 1]
set header_end [string first ");" $text $start]
set end [string first "endmodule" $text $header_end]
set module [string range $text $start [expr {$end - 1}]]

# Port list
set header_end [string first ");" $module]
set names [lmap name [split [string range $module 1 [expr {$header_end - 1}]] ","] { string trim $name }]
foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "remove_ports: $top has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set module "([join $names ",\n    "][string range $module $header_end end]"

# Declarations
# A netlist may declare the port's net again as a wire. Then the output line simply goes.
foreach port $ports {
  set output "\\moutput\\s+(?:wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
  if {[regexp "\\mwire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $module]} {
    set count [regsub $output $module "" module]
  } else {
    set count [regsub $output $module "wire \\1$port;" module]
  }
  if {$count != 1} {
    puts stderr "remove_ports: no output declaration of $port in $top"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$module[string range $text $end end]"
close $file
