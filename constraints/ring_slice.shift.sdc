# Ring slice, scan shift mode
source [file join [file dirname [info script]] ring_slice.sram.sdc]
source [file join [file dirname [info script]] partition.shift.sdc]
source [file join [file dirname [info script]] ring_slice.ports.sdc]
