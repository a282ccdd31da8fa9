#!/usr/bin/env tclsh
# usage: tclsh flow/sram_views.tcl OUTPUT_DIR MACRO...

lassign $argv out_dir
set macros [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # the kit's 0.04 ns pin limit is below any driver in the library, so repair_design
    # stops on it; the SDC sets the limit instead and sign-off lists the pins
    set lib [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib {} lib]
    if {$count == 0} {
        error "$macro: no 0.04 ns max_transition found in the kit's Liberty"
    }
    spill $out_dir/${macro}_TT_1p8V_25C.lib $lib

    # the kit's LEF carries no antenna data, so the router would not protect these inputs
    set lef [slurp $kit/lef/$macro.lef]
    regsub {VERSION 5\.4 ;\n[^\n]*NAMESCASESENSITIVE ON ;} $lef {VERSION 5.7 ;} lef
    set count [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
    if {$count == 0} {
        error "$macro: no input pins found in the kit's LEF"
    }
    spill $out_dir/$macro.lef $lef
    puts "$macro: $count input pins"
}
