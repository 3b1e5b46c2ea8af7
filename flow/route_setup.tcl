# GLOBAL ROUTING RESOURCES
# Set here rather than at the floorplan, because the placer also reads them and would spread the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4

# CLOCK NET RULES
# The tree builder gives its root nets double width and spacing, which the channels between the pool banks cannot
# spare: global routing spent its extra iterations taking the rule off one net at a time.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "route_setup: non-default rule taken off $rules clock nets"

# NET NAMES
# Verilator cannot build a netlist in which a net and an instance share a name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "route_setup: $renamed nets renamed apart from instances"

source $::env(PROJECT_DIR)/flow/padding.tcl
