# the flow times scan and test paths together with the functional ones, so the
# test pins are left free here and the case analysis stays in sign-off
set ::test_pins_free 1
source $::env(FUNC_SDC)
