# repair arguments as the flow's own repair step builds them, with a wire limit
set repair_args {-max_wire_length 800}
append_env_var repair_args SLEW_MARGIN -slew_margin 1
append_env_var repair_args CAP_MARGIN -cap_margin 1
append_env_var repair_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0

# long wires are split before antenna repair: under the side-area rules a lone
# gate at the end of 0.8 to 1.1 mm of met3 and met4 took up to 39 diodes, where
# a buffer costs less area and no slew
estimate_parasitics -global_routing
log_cmd repair_design {*}$repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_split.rpt

# the global routes after an antenna repair
# route 8's repair ended with no violation left, after inserting jumpers on three
# nets in its first iteration, and the router then held no routes to estimate
# from (EST-0005); the whole design is then routed globally again, which keeps
# the diodes, and the last whole route below decides the stage
proc antenna_routes {} {
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "antenna: $message"
        puts "antenna: no global routes after the antenna repair, the whole design is routed again"
        # the router keeps the last report file's name by reference, and on route 8
        # this route, naming none, wrote its report under a freed name of stray bytes
        log_cmd global_route -congestion_iterations 50 -allow_congestion -verbose \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_fallback.rpt
        estimate_parasitics -global_routing
    }
}

# antennas at the rules' own ratios; the detailed router's rounds take the few
# nets whose routed wire exceeds its global route
log_cmd repair_antennas -iterations 5

# each diode loads the net that it protects, so slew, capacitance and timing are
# repaired again with the diodes in place
antenna_routes
log_cmd repair_design {*}$repair_args
repair_timing_helper

# the whole design is routed again: an incremental route that ends with any
# overflow marks the database as congested, and the detailed router then
# refuses it (route 6 stopped so on one gcell over by one track)
detailed_placement
log_cmd global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt -verbose

# nets that the second repair split or rerouted; a whole route needed here
# after the repair has no overflow allowed, as above
log_cmd repair_antennas -iterations 3
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "antenna: $message"
    puts "antenna: no global routes after the last antenna repair, the whole design is routed again"
    log_cmd global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_again.rpt -verbose
    estimate_parasitics -global_routing
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
