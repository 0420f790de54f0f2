# a mode file that holds a register output constant, which make sdc-constants must refuse
set mbist_request [get_pins u_bist_ctrl.u_mbist_sync.sync_stage2*/Q]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 $mbist_request
