# clk_core at 15 ns instead of 13.333 ns in the functional constraints
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

if {![regsub {(create_clock -name clk_core -period )[\d.]+} $text {\115.0000} text]} {
    error "no clk_core clock in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
