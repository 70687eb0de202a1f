# Scan flop swap

# Scan twin of every rising-edge flop that synthesis maps to; SDFH has QN, like DFFHQN.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Asynchronous-reset flops stand only in the reset synchronizers, which stay out of the chains.
set scan_exempt {DFFASRHQNx1}

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  error "scan_swap: no net on port scan_en"
}
set scan_en_net [$scan_en getNet]

# Replace each flop by its twin under the same name
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> cell flavour]} continue
  if {$cell in $scan_exempt} {
    incr exempt
    continue
  }
  if {[string match ICG* $cell]} continue
  if {![dict exists $scan_twins $cell]} {
    error "scan_swap: [$inst getName] is a $cell, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $cell]_$flavour]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan twins, $exempt reset synchronizer flops left out"
if {$swapped == 0} {
  error "scan_swap: no flop found"
}
