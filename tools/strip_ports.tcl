# Netlist copy without some output ports

lassign $argv source target
set ports [lrange $argv 2 end]
set handle [open $source]
set text [read $handle]
close $handle

# Turn each port into an inner wire and drop it from the module header
foreach port $ports {
    set count [regsub -all "\n(\\s*)output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $text "\n\\1wire \\2$port;" text]
    if {$count != 1} {
        puts stderr "strip_ports: output $port is declared $count times in $source"
        exit 1
    }
    regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $text "\\1" text
    regsub -all ",\\s*$port\\s*\\)" $text ")" text
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "strip_ports: $target written without [join $ports {, }]"
