# every flop behind the lookup gate moved onto the ungated clock
set gate [$block findInst u_cg_lookup.u_gate]
set gated_net [[$gate findITerm GCLK] getNet]
set core_net [[$block findBTerm clk_core] getNet]
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $core_net
    }
}
