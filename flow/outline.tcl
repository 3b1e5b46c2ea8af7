# OUTLINE
# Utilization counts standard cells and macros over the core, with flops at the size of their scan twins and without
# the buffers that the floorplan step removes.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]]} continue
  set scan_master [$db findMaster [regsub {^sky130_fd_sc_hd__(e?)df} [$master getName] {sky130_fd_sc_hd__s\1df}]]
  if {[regexp {^sky130_fd_sc_hd__e?df} [$master getName]] && $scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline was fixed at RTL freeze: 45% starting utilization at 1.6:1 gave this core, 22 sites and 4 rows inside
# the die for the pins and the strap ends. Congestion and timing are solved inside it.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {4464 * $site_width}]
set core_height [expr {1208 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2 (scan size), macros %.0f um2, core %.1f x %.1f um (%.3f mm2), die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]
puts [format "Outline: utilization %.1f%% with macros, height to width %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_height / $core_width}]]
