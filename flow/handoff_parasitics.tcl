# NAMES
# Clock tree buffers and nets carry an escaped / in their names, which the sign-off extraction writes plain.
# Rename them to the extraction's names, or their parasitics would not be found.
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" /} $name]
  }
}

# PARASITICS
# Read one corner's sign-off extraction and stop on any loaded net that it leaves out.
proc read_extraction {corner spef} {
  # The extraction writes | as its divider, and the flat names keep their / as plain characters.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  # Parasitics read under a -name of their own stay apart from the corner and time nothing, so they are read under
  # the corner alone and take its name.
  read_spef -corner $corner $spef
  sta::set_path_divider /

  # Every net with a load must carry its parasitics, or the model would time estimated wires. Drivers that the
  # report lists without a load (clock tree dummy loads, spare tie outputs, unused SRAM read ports) need none.
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set listed {}
  set expected {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      lappend expected $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {$line ne ""} {
      error "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {[llength $expected] != 2 || [llength $listed] != [tcl::mathop::+ {*}$expected]} {
    error "the parasitic annotation report names [llength $listed] drivers and counts $expected"
  }
  set block [ord::get_db_block]
  set missing 0
  foreach name $listed {
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm [regsub -all {\\(.)} $name {\1}]]
    }
    if {$term eq "NULL"} {
      error "the parasitic annotation report names $name, which is no pin or port of the block"
    }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      puts "no parasitics: $name"
      incr missing
    }
  }
  puts "parasitics $corner: [llength $listed] drivers unannotated, $missing of them with loads"
  if {$missing} {
    error "$spef leaves $missing loaded nets of [file tail $::env(HANDOFF_ODB)] without parasitics"
  }
}
