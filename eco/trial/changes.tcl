# TRIAL CHANGE
# Bit 0 of the read answer is inverted where the SPI slave loads it into its
# shift register. The answer register has that one functional load, so one
# spare inverter goes in front of it.
set loads [functional_loads {u_host_bridge.answer_q\[0\]*}]
if {[llength $loads] != 1} {
  fail "the answer register's bit 0 has [llength $loads] functional loads, not one"
}
invert_at_load [lindex $loads 0]
