set signal_layers Metal2-Metal5
set pin_layer Metal4
set halo_pin_edge 10.0
set halo_back_edge 5.0
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
