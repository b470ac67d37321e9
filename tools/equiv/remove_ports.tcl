lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# header and body of the top module
if {![regexp -indices "(^|\n)module\\s+$top\\s*\\(" $text header]} {
  puts stderr "module $top not found in $source"
  exit 1
}
set list_start [expr {[lindex $header 1] + 1}]
set list_end [string first ");" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
set header_names [string range $text $list_start [expr {$list_end - 1}]]
set body [string range $text $list_end [expr {$body_end - 1}]]

# Both netlist writers list plain names in the header and declare each port on a line of its
# own. Any other form is refused rather than edited by guess.
if {[regexp {\m(input|output|inout)\M} $header_names]} {
  puts stderr "$source: ports are declared in the header of $top"
  exit 1
}
set kept {}
foreach name [split $header_names ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
if {[llength [split $header_names ,]] - [llength $kept] != [llength $ports]} {
  puts stderr "$source: $top lacks one of the ports $ports"
  exit 1
}

# each removed output stays behind as a wire
foreach port $ports {
  set pattern "^(\\s*)output((?:\\s+wire)?\\s*(?:\\\[\[0-9:\]+\\\])?\\s*)$port\\s*;"
  if {[regsub -all -line $pattern $body "\\1wire\\2$port;" body] != 1} {
    puts stderr "$source: no single output declaration of $port in $top"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$list_start - 1}]]
puts -nonewline $file [join $kept ",\n    "]
puts -nonewline $file $body
puts -nonewline $file [string range $text $body_end end]
close $file
