# Calicut-MUD, scan shift mode
set sdc_mode scan_shift
source [file join [file dirname [info script]] calicut_mud.sdc]
