set top sqm_engine

# LAYERS
set signal_layers Metal2-Metal5
set pin_layer Metal4

# FLOORPLAN
set core_margin 4.0          ;# port edge to rows, room for the pins
set halo_pin_edge 10.0       ;# SRAM pin edge to rows
set halo_back_edge 5.0       ;# other SRAM edges to rows
set drain_channel 120.0      ;# accumulator to snapshot, pin edges facing
set back_gap 10.0            ;# snapshot to state, back to back
set pin_spacing 2.0

# PLACEMENT
set place_density 0.68

# SCAN
set scan_enable_source scan_en
set scan_split_axis x
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_never_last {}

# VIEWS
set write_views 1
