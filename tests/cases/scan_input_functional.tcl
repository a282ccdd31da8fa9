# scan_in[2]'s net also drives a functional data pin: the D pin of the first
# flop found with one, moved from its own net
foreach inst [$block getInsts] {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$inst findITerm SCD] ne "NULL"} break
}
# a dont_touch mark on the cell would forbid the edit
$inst setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm "scan_in\[2\]"] getNet]
