read_liberty $::env(VIEW_LIB)
read_verilog [file join [file dirname [info script]] block.v]
link_design tiny_block
read_spef $::env(VIEW_SPEF)

# A view with VIEW_CUT set has no arc from a to y.
if {[info exists ::env(VIEW_CUT)]} {
  set_disable_timing [get_cells u_inv2]
}
write_timing_model -library_name tiny_block_view $::env(VIEW_OUT)
