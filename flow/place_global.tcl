source [file join [file dirname [info script]] load.tcl]
flow_hook global

# ROUTING ESTIMATE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $placement_density

flow_save global
