# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it. At 30 ps the bound could not be met and the slice clock pins came out
# 44 ps apart; at 60 ps they were within 14 ps of each other.
set clock_tree_options {-max_skew 60 -latency_as_skew}

# With -latency_as_skew the builder makes a register clock pin's latency that
# much later than the balance point, then removes it, so the pins are timed
# as propagated again. The top's registers take the lag that the flow asks
# for, and the slices take none.
set lagged {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {[get_property [get_property $pin instance] ref_name] ne "amo_slice"} {
    lappend lagged $pin
  }
}
set_clock_latency -clock clk $register_lag $lagged
puts "clock hook: $register_lag ps of latency on [llength $lagged] register clock pins"
