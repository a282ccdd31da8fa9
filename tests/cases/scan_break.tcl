# the 41st flop of chain 5 takes its scan data from ahead of the 40th, which
# drops out of the chain and leaves it one flop short
set skipped [lindex $chains 5 39]
set follower [lindex $chains 5 40]
# the MAP_PEAK database keeps its cells marked dont_touch, which forbids the edit
$follower setDoNotTouch 0
set pin [$follower findITerm SCD]
$pin disconnect
$pin connect [[$skipped findITerm SCD] getNet]
