# branch latencies at the slow corner, after set_propagated_clock and parasitics
proc m_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    return [expr {$latest eq "" ? -1 : $latest * 1e9}]
}
proc m_walk {net branch} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} continue
        if {[string match *sdlclkp* $master]} {
            m_walk [[$inst findITerm GCLK] getNet] [regsub {\.u_gate$} [$inst getName] {}]
        } elseif {[string match *clkbuf* $master] || [string match *clkdly* $master] || [string match *buf_* $master] || [string match *dlygate* $master]} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { m_walk [$out getNet] $branch }
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
            dict lappend ::m_sinks "$branch $kind" "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
proc m_report {} {
    sta::worst_slack_cmd max
    set ::m_sinks [dict create]
    foreach clk {clk_core clk_vid clk_cfg} {
        m_walk [[[ord::get_db_block] findBTerm $clk] getNet] $clk
    }
    set all {}
    dict for {key pins} $::m_sinks {
        set values [lmap p $pins {m_arrival $p}]
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "LAT %-22s %5d  min %.3f mean %.3f max %.3f" $key [llength $values] [lindex $values 0] $mean [lindex $values end]]
        if {![string match clk_vid* $key] && ![string match clk_cfg* $key]} { lappend all {*}$values }
    }
    set all [lsort -real $all]
    puts [format "LAT clk_core all %d min %.3f max %.3f spread %.3f" [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end]-[lindex $all 0]}]]
}
