proc layout_without_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

proc layout_area_price {price} {
  set_opt_config -area_per_period $price
}

proc layout_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc layout_high_effort {} {
  set_effort high
}

proc layout_repair_routed {rules hold_margin {keep_buffers 0} {rounds 3} {setup_margin 5}} {
  if {$keep_buffers} {
    repair_routed_timing -all_gains -more_rounds -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -repair_args {-skip_buffer_removal} \
      -extract_args [list -ext_model_file $rules] -route_args {-droute_end_iter 64}
  } else {
    repair_routed_timing -all_gains -more_rounds -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
      -extract_args [list -ext_model_file $rules] -route_args {-droute_end_iter 64}
  }
}

proc layout_close_reachable {} {
  set_opt_config -close_reachable 1
}

proc layout_wide_late_nets {widths} {
  set_opt_config -wide_late_nets $widths
}

proc layout_hold_to_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc layout_repair_routed_hold_to_margin {rules hold_margin {setup_margin 5}} {
  repair_routed_timing -all_gains -more_rounds -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args {-droute_end_iter 64}
}
