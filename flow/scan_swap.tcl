set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# dbInst swapMaster refuses masters with more pins, so each DFFHQN is replaced by a new SDFH of the
# same name on the same nets. Synchronizer stages (sync_2ff and reset_sync name their flops stage1 and
# stage2) stay plain and out of the chains; the asynchronous-reset flops have no DFFHQN master anyway.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH twin_name]} continue
  set name [$inst getName]
  if {[regexp {(^|[./])stage[12][\\\[\]0-9]*(\$|$)} $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "scan: no master $twin_name for $name" }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept plain"
if {$swapped == 0} { error "scan: no flop was swapped" }
