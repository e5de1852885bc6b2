# Pin placement by edge
# Regions follow the placed macros, so that no pin lands in front of a macro's back.

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set clearance 2.0

# West edge: parameter stream and its clock and reset, between the triangle store and the vertex banks
set bank_bottom [edge_of [find_macro fakeram_256x64 "u_vertex_store*u_bank_0*"] yMin]
set triangle_top [edge_of $triangle_ram yMax]
set_io_pin_constraint -region left:[expr {$triangle_top + $clearance}]-[expr {$bank_bottom - $clearance}] \
    -pin_names [port_names {param_valid param_ready param_data[*] fabric_clk fabric_rst_n}]

# South edge, west half: scan, between the triangle store and the coefficient macros
set triangle_right [edge_of $triangle_ram xMax]
set plane_left [edge_of $west_plane_ram xMin]
set_io_pin_constraint -region bottom:[expr {$triangle_right + $clearance}]-[expr {$plane_left - $clearance}] \
    -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]

# South edge at the notch line: core clock and reset, where the tree's root is central to both arms
set_io_pin_constraint -region bottom:$notch_x-[expr {$notch_x + 2 * $clearance}] \
    -pin_names [port_names {clk rst_n}]

# South edge, east half: coverage from the rasterizer
set_io_pin_constraint -region bottom:[expr {$notch_x + 3 * $clearance}]-[expr {$width - $clearance}] \
    -pin_names [port_names {cov_valid cov_ready cov_data[*]}]

# East edge below the notch: fragment output
set_io_pin_constraint -region right:$clearance-[expr {$notch_y - $clearance}] \
    -pin_names [port_names {frag_valid frag_ready frag_data[*] frag_last}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $clearance
