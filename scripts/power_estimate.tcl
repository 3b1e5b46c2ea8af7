# LIBRARIES AND DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty build/flow/macros/$sram.lib
}
read_db $::env(POWER_ODB)
read_sdc constraints/longclaw_gtc_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source flow/wire_rc.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
# read_saif takes no '/' in a name, but the flat instance names keep the old hierarchy, and CTS names its buffers
# after nets with the '/' escaped in the database. Each instance name is looked up as the database spells it and
# goes into the quoted field, which read_saif takes as the name. Top-level nets with '/' would stop the reader, and
# they are dropped because they are wires, not pins.
set db_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  dict set db_names [string map {\\ {}} $name] $name
}
set saif [file rootname $::env(POWER_SAIF)]_sta.saif
set source [open $::env(POWER_SAIF)]
set target [open $saif w]
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*)\(INSTANCE (\S+)$} $line -> indent name]} {
    if {[dict exists $db_names $name]} {
      set name [dict get $db_names $name]
    }
    puts $target "${indent}(INSTANCE \"[string map {\\ \\\\} $name]\" i"
  } elseif {![regexp {^\s*\(\S*/\S* \(T0 } $line]} {
    puts $target $line
  }
}
close $source
close $target
read_saif -scope power_estimate_top/bench/dut $saif
sta::with_output_to_variable annotation { report_activity_annotation -report_unannotated }
regexp {saif\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set clock_unannotated 0
set listed [lrange [split $annotation "\n"] [lsearch [split $annotation "\n"] "Unannotated pins:"]+1 end]
foreach line $listed {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [sta::is_clock $pin]} {
    incr clock_unannotated
  }
}

report_power -digits 4

# CLASSES
set flops {}
foreach cell [all_registers -cells] {
  dict set flops [get_full_name $cell] 1
}

# A cell belongs to the clock network when every output is a clock pin, as report_power counts it.
proc clock_cell {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {$outputs eq ""} {
    return 0
  }
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# SPLIT
set scene [sta::cmd_scene]
set classes {clock flops sram other}
set class_power [dict create clock 0 flops 0 sram 0 other 0]
set class_count [dict create clock 0 flops 0 sram 0 other 0]
set unit_power [dict create]
set total 0
set srams 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {__fill_|__tapvpwrvgnd_} $master]} {
    continue
  }
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage power
  if {[string match sky130_sram_* $master]} {
    set class sram
    incr srams
  } elseif {[clock_cell $cell]} {
    set class clock
  } elseif {[dict exists $flops $name]} {
    set class flops
  } else {
    set class other
  }

  # CTS names a gated branch's buffers after the gated net, so its unit is found inside the name.
  set unit top
  regexp {(?:^|_)(u_[a-z_]+?)(?:/|$)} $name -> unit
  dict incr class_count $class
  dict set class_power $class [expr {[dict get $class_power $class] + $power}]
  if {![dict exists $unit_power $unit]} {
    dict set unit_power $unit [dict create clock 0 flops 0 sram 0 other 0]
  }
  dict set unit_power $unit $class [expr {[dict get $unit_power $unit $class] + $power}]
  set total [expr {$total + $power}]
}

# REPORT
set macro_mw [expr {6.0 * $srams}]
set total_mw [expr {$total * 1e3 + $macro_mw}]
puts ""
puts "ESTIMATE"
puts [format "total         %8.2f mW (report_power %.2f mW + %.0f mW for %d SRAM macros at 6 mW)" \
  $total_mw [expr {$total * 1e3}] $macro_mw $srams]
puts "parasitics    $parasitics"
puts [format "annotated     %d of %d pins (%.2f%%), %d clock pins unannotated" $annotated \
  [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}] $clock_unannotated]
puts ""
puts [format "%-28s %8s %10s %7s" class cells mW %]
foreach class $classes label {"clock network" flops "SRAM macros (Liberty)" other} {
  set mw [expr {[dict get $class_power $class] * 1e3}]
  puts [format "%-28s %8d %10.2f %7.1f" $label [dict get $class_count $class] $mw [expr {100 * $mw / $total_mw}]]
}
puts [format "%-28s %8d %10.2f %7.1f" "SRAM macros (limits)" $srams $macro_mw [expr {100 * $macro_mw / $total_mw}]]
puts ""
puts [format "%-16s %8s %8s %8s %8s %8s" unit clock flops sram other total]
set rows {}
dict for {unit powers} $unit_power {
  set sum 0
  foreach class $classes {
    set sum [expr {$sum + [dict get $powers $class]}]
  }
  lappend rows [list $unit $sum]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row unit sum
  set line [format "%-16s" $unit]
  foreach class $classes {
    append line [format " %8.2f" [expr {[dict get $unit_power $unit $class] * 1e3}]]
  }
  puts "$line [format %8.2f [expr {$sum * 1e3}]]"
}
set line [format "%-16s" total]
foreach class $classes {
  append line [format " %8.2f" [expr {[dict get $class_power $class] * 1e3}]]
}
puts "$line [format %8.2f [expr {$total * 1e3}]]"
puts "(units without the limits' 6 mW for each SRAM macro)"

if {$annotated < 0.95 * ($annotated + $unannotated)} {
  puts "power_estimate: activity annotation too low"
  exit 1
}
