# After global placement

# Stitch the scan chains by the flops' places
source $::env(PROJECT)/flow/scan_stitch.tcl

# Release the placement regions, which have done their work: the detailed placer stalls on them
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Connect the supplies of the buffers that placement added
global_connect

# Check constraints, macros and supplies
set ::check_endpoints 1
source $::env(PROJECT)/flow/flow_checks.tcl
