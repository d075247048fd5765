set signal_layers Metal2-TopMetal2
set pin_layer Metal4
set target_utilization 0.52
set keepout_side 250.0
set buffer_halo 10.0
set seal_space 70.0
set bond_space 70.0
set scan_chains {
  {u_pad_scan_in0.u_cell/p2c u_engine0/scan_in[0]}
  {u_pad_scan_in1.u_cell/p2c u_engine0/scan_in[1]}
  {u_pad_scan_in2.u_cell/p2c u_engine1/scan_in[0]}
  {u_pad_scan_in3.u_cell/p2c u_engine1/scan_in[1]}
}
