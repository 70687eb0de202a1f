# Detector slice, functional mode
set sdc_mode func
source [file join [file dirname [info script]] mud_slice.sdc]
