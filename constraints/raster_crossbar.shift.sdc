# Raster crossbar, scan shift mode
source [file join [file dirname [info script]] partition.shift.sdc]
