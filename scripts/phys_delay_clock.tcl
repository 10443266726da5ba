# A chain of buffers ahead of one partition's clock pin, a bad input for the clock tree check

set partition_pin [get_pins $::env(PHYS_DELAYED_PARTITION)/clk]
set net [get_nets -of_objects $partition_pin]
disconnect_pin $net $partition_pin
for {set stage 0} {$stage < 12} {incr stage} {
    make_instance clock_delay_$stage BUFx2_ASAP7_75t_R
    connect_pin $net clock_delay_$stage/A
    set net [make_net clock_delay_net_$stage]
    connect_pin $net clock_delay_$stage/Y
}
connect_pin $net $partition_pin
puts "phys_delay_clock: 12 buffers ahead of [get_full_name $partition_pin]"
