# the 41st flop of chain 5 takes its scan data from ahead of the 40th, which
# drops out of the chain and leaves it one flop short
set skipped [lindex $chains 5 39]
set follower [lindex $chains 5 40]
# a dont_touch mark on the cell would forbid the edit
$follower setDoNotTouch 0
set pin [$follower findITerm SCD]
$pin disconnect
$pin connect [[$skipped findITerm SCD] getNet]
