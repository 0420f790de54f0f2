# buffer tree of the scan enable
# the enable is held by case analysis in every mode, so repair sees no
# fanout on it and it gets a tree of its own. A level may ask for stronger
# buffers, leaves first.
if {![info exists scan_enable_buffers]} {
  set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
}
buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 8 $scan_enable_buffers scan_en_tree
