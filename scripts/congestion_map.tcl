# Global-route congestion map of a level's global-route database
# Routes the database again with the stage's layer settings, in a session
# that saves nothing, and dumps the router's usage heat map (percent of each
# tile's routing resources, blocked resources counted as used).
source flow/lib/flow.tcl
set block_views final
read_physical
read_db $::env(FLOW_BUILD)/grt.odb
source flow/$::env(FLOW_LEVEL)/clock.tcl
if {[info exists clock_trunk_layers]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
} else {
  set_routing_layers -signal [join $signal_layers -]
}
# The global-route stage's defaults, unless the level sets its own
if {![info exists grt_layer_adjustments]} { set grt_layer_adjustments {Metal2 0.5 Metal3 0.1 Metal4 0.0 Metal5 0.0} }
foreach {layer fraction} $grt_layer_adjustments { set_global_routing_layer_adjustment $layer $fraction }
global_route -congestion_iterations 50
gui::dump_heatmap Routing $::env(FLOW_HEATMAP)
log_step "wrote [file tail $::env(FLOW_HEATMAP)]"
