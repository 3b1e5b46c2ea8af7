# ESTIMATED AGAINST EXTRACTED TIMING
# Without CORRELATION_SPEF the paths of an earlier run with it (CORRELATION_PATHS) are timed on the estimates only,
# so that a database from before routing can be compared on the same endpoints.
package require json

set out $::env(CORRELATION_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# LIBRARIES AND DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $::env(SRAM_VIEWS)/$sram.lib
}
read_db $::env(CORRELATION_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/longclaw_gtc_func.sdc

set spef [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : ""}]
set paths_file [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : "$out/paths.tcl"}]
set endpoint_count [expr {[info exists ::env(CORRELATION_ENDPOINTS)] ? $::env(CORRELATION_ENDPOINTS) : 100}]

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Gaussian elimination on the normal equations {a$i,$j} and {b$i}.
proc solve {normal right size} {
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j < $size} {incr j} { set a($i,$j) [dict get $normal a$i,$j] }
    set b($i) [dict get $right b$i]
  }
  for {set k 0} {$k < $size} {incr k} {
    if {$a($k,$k) == 0} { error "singular fit: no length in column $k" }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $size} {incr j} { set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}] }
      set b($i) [expr {$b($i) - $factor * $b($k)}]
    }
  }
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $a($i,$j) * $x($j)}] }
    set x($i) [expr {$sum / $a($i,$i)}]
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} { lappend solution $x($i) }
  return $solution
}

proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}

# Net classes: clock nets by their odb signal type.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
if {![dict size $clock_nets]} { error "no net of type CLOCK in $::env(CORRELATION_DB)" }

proc net_class {name} {
  expr {[dict exists $::clock_nets $name] ? "clock" : "signal"}
}

# PATH COMPONENTS
# One worst path as launch latency, data cell and wire delay, capture latency, pessimism removal and setup time.
# A point on another instance than the one before it ends a wire.
proc path_components {report} {
  set checks [dict get [json::json2dict $report] checks]
  if {[llength $checks] != 1} { error "expected one path, got [llength $checks]" }
  set check [lindex $checks 0]
  set launch 0.0
  set last_instance ""
  set last_arrival 0.0
  if {[dict exists $check source_clock_path]} {
    set points [dict get $check source_clock_path]
    set launch [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
    set last_instance [dict get [lindex $points end] instance]
    set last_arrival [dict get [lindex $points end] arrival]
  }
  set cell 0.0
  set wire 0.0
  set pins {}
  foreach point [dict get $check source_path] {
    set arrival [dict get $point arrival]
    set instance [dict get $point instance]
    lappend pins [dict get $point pin]
    if {$last_instance eq ""} {
      # A port: its input delay counts as launch.
      set launch $arrival
    } elseif {$instance eq $last_instance} {
      set cell [expr {$cell + $arrival - $last_arrival}]
    } else {
      set wire [expr {$wire + $arrival - $last_arrival}]
    }
    set last_instance $instance
    set last_arrival $arrival
  }
  set capture 0.0
  if {[dict exists $check target_clock_path]} {
    set points [dict get $check target_clock_path]
    set capture [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
  }
  set ns {}
  foreach value [list [dict get $check slack] $launch $capture $cell $wire [dict get $check crpr] [dict get $check margin]] {
    lappend ns [expr {$value * 1e9}]
  }
  return [list $ns $pins]
}

proc worst_slack {} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  return [string trim [sta::redirect_string_end]]
}

proc report_path {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -format json -digits 6 {*}$args
  return [sta::redirect_string_end]
}

proc through_args {pins} {
  set through {}
  foreach name [lrange $pins 1 end-1] { lappend through -through [sta::find_pin $name] }
  return [list -from [sta::find_pin [lindex $pins 0]] {*}$through -to [sta::find_pin [lindex $pins end]]]
}

# Every listed path again, on the parasitics now loaded: {endpoint components}
proc time_paths {paths} {
  set found {}
  foreach {endpoint pins} $paths {
    set missing 0
    foreach name $pins { if {[sta::find_pin $name] eq "NULL"} { incr missing } }
    if {$missing} { error "$missing pins of the path to $endpoint are not in this database" }
    lassign [path_components [report_path {*}[through_args $pins]]] components
    dict set found $endpoint $components
  }
  return $found
}

proc summary {label table} {
  set columns {slack launch capture cell wire crpr setup}
  set line [format "%-24s" $label]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set values {}
    dict for {endpoint components} $table { lappend values [lindex $components $i] }
    set worst [expr {$i in {1 3 4 6} ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    append line [format " %8.3f %8.3f" [mean $values] $worst]
  }
  return $line
}

set header [format "%-24s %17s %17s %17s %17s %17s %17s %17s" parasitics "slack mean/worst" launch capture "data cells" \
  "data wires" "crpr" "setup time"]
set results {}

if {$spef ne ""} {
  # EXTRACTION
  read_spef $spef

  # ROUTED LENGTH BY LAYER
  report_wire_length -net * -detailed_route -verbose -file $out/wire_length.csv
  set stream [open $out/wire_length.csv]
  set columns [split [string trim [gets $stream]]]
  set layers [lrange $columns 5 end]
  set routed {}
  set layer_length {}
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] != [llength $columns]} { error "unparsed line in $out/wire_length.csv: $line" }
    set name [lindex $fields 1]
    set class [net_class $name]
    set by_layer [lrange $fields 5 end]
    dict set routed $name [list $class [lindex $fields 2] [lindex $fields 4] $by_layer]
    foreach layer $layers length $by_layer {
      if {![dict exists $layer_length $class $layer]} { dict set layer_length $class $layer 0.0 }
      dict set layer_length $class $layer [expr {[dict get $layer_length $class $layer] + $length}]
    }
  }
  close $stream
  if {![dict size $routed]} { error "no routed net in $::env(CORRELATION_DB)" }
  set report [open $out/correlation.txt w]
  puts $report "ROUTED LENGTH BY LAYER (um, share)"
  foreach class {signal clock} {
    set total [tcl::mathop::+ {*}[dict values [dict get $layer_length $class]]]
    set line [format "%-7s %11.0f" $class $total]
    dict for {layer length} [dict get $layer_length $class] { append line [format "  %s %10.0f %5.1f%%" $layer $length [expr {100.0 * $length / $total}]] }
    puts $report $line
  }

  # EXTRACTED RC BY NET
  set scene [sta::cmd_scene]
  set extracted {}
  dict for {name fields} $routed {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { set net [sta::find_net [escaped $name]] }
    if {$net eq "NULL"} { error "net $name of the routed database is not in the timing network" }
    dict set extracted $name [list [$net wire_capacitance $scene max] [rsz::sum_parasitic_network_resist $net]]
  }
  puts $report "\nextraction: [worst_slack]"

  # Worst setup endpoints, register and port checks alike; recovery and the reset ports' max delay are left out.
  # Path ends are freed by the next search, so the endpoints are taken first and reported after.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {4 * $endpoint_count}] \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_output_delay] || ([$path_end is_check] && [$path_end check_role] eq "setup")} {
      lappend endpoints [get_full_name [$path_end pin]]
    }
  }
  set paths {}
  foreach endpoint [lrange $endpoints 0 [expr {$endpoint_count - 1}]] {
    lassign [path_components [report_path -to [sta::find_pin $endpoint]]] components pins
    dict set results extracted $endpoint $components
    lappend paths $endpoint $pins
  }
  if {[llength $paths] < 2 * $endpoint_count} { error "only [expr {[llength $paths] / 2}] setup endpoints found" }
  set stream [open $paths_file w]
  puts $stream [list set paths $paths]
  close $stream

  # Steiner length of each net, from an estimate at 1e-4 pF/um.
  set_wire_rc -signal -resistance 1e-4 -capacitance 1e-4
  set_wire_rc -clock -resistance 1e-4 -capacitance 1e-4
  estimate_parasitics -placement
  set steiner {}
  dict for {name fields} $routed {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { set net [sta::find_net [escaped $name]] }
    dict set steiner $name [expr {[$net wire_capacitance $scene max] * 1e12 / 1e-4}]
  }

  # WIRE RC FROM THE EXTRACTION
  # Per um of routed and of Steiner length, as totals over each class and as a least-squares fit by layer.
  puts $report "\nEXTRACTED WIRE RC (kohm/um, pF/um)"
  foreach class {signal clock} {
    set sum_c 0.0
    set sum_r 0.0
    set sum_routed 0.0
    set sum_steiner 0.0
    set count 0
    set normal_c {}
    set normal_r {}
    for {set i 0} {$i < 5} {incr i} {
      for {set j 0} {$j < 5} {incr j} { dict set normal_c a$i,$j 0.0 }
      dict set normal_c b$i 0.0
      dict set normal_r b$i 0.0
    }
    dict for {name fields} $routed {
      lassign $fields net_class length vias by_layer
      if {$net_class ne $class || $length <= 0} continue
      lassign [dict get $extracted $name] capacitance resistance
      set capacitance [expr {$capacitance * 1e12}]
      set resistance [expr {$resistance * 1e-3}]
      set sum_c [expr {$sum_c + $capacitance}]
      set sum_r [expr {$sum_r + $resistance}]
      set sum_routed [expr {$sum_routed + $length}]
      set sum_steiner [expr {$sum_steiner + [dict get $steiner $name]}]
      incr count
      set x [concat [lrange $by_layer 1 4] $vias]
      for {set i 0} {$i < 5} {incr i} {
        for {set j 0} {$j < 5} {incr j} {
          dict set normal_c a$i,$j [expr {[dict get $normal_c a$i,$j] + [lindex $x $i] * [lindex $x $j]}]
        }
        dict set normal_c b$i [expr {[dict get $normal_c b$i] + [lindex $x $i] * $capacitance}]
        dict set normal_r b$i [expr {[dict get $normal_r b$i] + [lindex $x $i] * $resistance}]
      }
    }
    puts $report [format "%-7s %6d nets  routed %10.0f um  Steiner %10.0f um  detour %.3f" $class $count $sum_routed $sum_steiner \
      [expr {$sum_routed / $sum_steiner}]]
    puts $report [format "        per routed um   R %.4e  C %.4e" [expr {$sum_r / $sum_routed}] [expr {$sum_c / $sum_routed}]]
    puts $report [format "        per Steiner um  R %.4e  C %.4e" [expr {$sum_r / $sum_steiner}] [expr {$sum_c / $sum_steiner}]]
    foreach quantity {c r} {
      set solution [solve $normal_c [set normal_$quantity] 5]
      set line [format "        by layer %s  " [string toupper $quantity]]
      foreach layer {met1 met2 met3 met4 via} value $solution { append line [format " %s %.4e" $layer $value] }
      puts $report $line
    }
  }
} else {
  source $paths_file
  set report [open $out/correlation.txt w]
  set scene [sta::cmd_scene]
}

# ESTIMATES
foreach rc_file $::env(CORRELATION_RC) {
  source $rc_file
  estimate_parasitics -placement
  puts $report "[file tail $rc_file]: [worst_slack]"
  dict set results [file tail $rc_file] [time_paths $paths]
}

puts $report "\nWORST $endpoint_count SETUP ENDPOINTS (ns)"
puts $report $header
dict for {label table} $results { puts $report [summary $label $table] }
puts $report "\nBY ENDPOINT (ns): slack launch capture cell wire crpr setup, for each parasitics in the order above"
foreach {endpoint pins} $paths {
  set line $endpoint
  dict for {label table} $results {
    append line " |"
    foreach value [dict get $table $endpoint] { append line [format " %.3f" $value] }
  }
  puts $report $line
}
close $report
puts [read [open $out/correlation.txt]]
