# pin sides
set_io_pin_constraint -pin_names {s_axis_tvalid s_axis_tdata[*] s_axis_tlast} -region left:*
set_io_pin_constraint -pin_names {m_axis_tvalid m_axis_tdata[*] m_axis_tlast} -region right:*

# north pins over the map's middle strip, clear of the memories
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set north_x0 [expr {[[[find_memory map key 1] getBBox] xMax] / double($dbu) + $halo}]
set north_x1 [expr {[[[find_memory map key 2] getBBox] xMin] / double($dbu) - $halo}]
set_io_pin_constraint -pin_names {clk scan_clk rst_n scan_mode scan_en scan_in[*] scan_out[*]} \
  -region top:$north_x0-$north_x1
