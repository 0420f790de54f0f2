# buffer tree of the scan enable
# the enable is held by case analysis in every mode, so repair sees no
# fanout on it and it gets a tree of its own
buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} scan_en_tree
