# fm_req_valid 10 um east along the north edge
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first "  PIN fm_req_valid\n" $text]
set end [string first "  END fm_req_valid\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no pin fm_req_valid in $source"
}
set pin [string range $text $start $end]
set moved [regsub -all {RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $pin {RECT [expr {\1 + 10}] \2 [expr {\3 + 10}] \4 ;} pin]
if {!$moved} {
    error "fm_req_valid has no rectangle"
}
set text [string replace $text $start $end [subst -nobackslashes -novariables $pin]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
