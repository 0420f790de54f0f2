# commands of the layout tool that OpenROAD does not have; the stage scripts
# call these procedures where they are defined

proc routed_repair {setup_margin hold_margin rules design_margins} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args $design_margins
}

proc wiring_check {} {
  check_wiring
}
