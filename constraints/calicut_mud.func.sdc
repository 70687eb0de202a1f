# Calicut-MUD, functional mode
set sdc_mode func
source [file join [file dirname [info script]] calicut_mud.sdc]
