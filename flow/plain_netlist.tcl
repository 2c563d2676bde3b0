# Copy a synthesized netlist without the parameter lists that synthesis leaves
# on black-box instances. OpenSTA's reader refuses them, and no instance in the
# RTL overrides a parameter, so they carry nothing.
lassign $argv source target

set channel [open $source]
set netlist [read $channel]
close $channel

regsub -all {(\n\s+\w+) #\((?:\n\s+\.\w+\([^)]*\),?)*\n\s+\)} $netlist {\1} netlist

set channel [open $target w]
puts -nonewline $channel $netlist
close $channel
