# Routed timing repair

# Repair setup, hold and the limits on extracted wires, then route and extract the changes
# again. The layout tool's own command does all of this in one call, with hold repair
# limited to the ends that fail.
proc repair_routed {rules hold_margin bottom_layer top_layer drc_report} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -hold_margin $hold_margin -hold_args {-hold_missed_only -allow_setup_violations} \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $drc_report]
}
