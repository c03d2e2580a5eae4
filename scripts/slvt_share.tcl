# SLVT share of the placed instances: at most 35% (the specification's Vt mix).
# Usage: DATABASE=build/mpie-1062/6_final.odb openroad -exit scripts/slvt_share.tcl
# Fill, decap, tap and endcap cells carry no logic and are left out.
set database $::env(DATABASE)
set limit 35.0
read_db $database

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL: no instances in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %d of %d instances, %.1f%% (limit %.0f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
