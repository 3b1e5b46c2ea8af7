# Cell centres of a placed database, a line each: instance name, x and y in um.
read_db $::env(UNIT_MAP_ODB)
set listing [open $::env(UNIT_MAP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  puts $listing [format "%s %.2f %.2f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $listing
