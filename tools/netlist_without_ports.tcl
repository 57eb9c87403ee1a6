#!/usr/bin/env tclsh
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Each output becomes a wire, and leaves the port list.
foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
    error "netlist_without_ports: no output $port in $source"
  }
  if {![regsub ",\\s*$port\\s*(?=\[,)\])" $text {} text]} {
    regsub "\\(\\s*$port\\s*,\\s*" $text "(" text
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
