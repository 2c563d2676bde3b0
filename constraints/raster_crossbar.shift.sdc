# Raster crossbar, scan shift mode
source [file join [file dirname [info script]] partition.shift.sdc]
source [file join [file dirname [info script]] raster_crossbar.ports.sdc]
