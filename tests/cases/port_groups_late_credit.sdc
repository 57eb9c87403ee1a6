# The clock pin of one credit word register taken 100 ps late, far outside
# the port registers' spread.
set late_pin [get_pins {u_credit_decoder.word[6]$_DFF_P_/CLK}]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction==output"] \
  -to $late_pin 100
