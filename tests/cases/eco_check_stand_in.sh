#!/bin/bash
# Stand-in for flow/eco_check.tcl in `make eco-check-verdict-case`: prints what
# the check prints for a verdict of $1 in mode $2, with the check's exit code.
case $1 in
    pass) echo "eco check $2: setup +0.100 ns, 0 endpoints; hold +0.100 ns, 0 endpoints"
          echo "eco check $2: PASS"; exit 0 ;;
    fail) echo "eco check $2: setup -0.100 ns, 1 endpoints; hold +0.100 ns, 0 endpoints"
          echo "eco check $2: FAIL, setup 1, hold 0, slew 0, capacitance 0"; exit 1 ;;
    crash) echo "eco check $2: setup -0.100 ns, 1 endpoints; hold +0.100 ns, 0 endpoints"
           echo "Segmentation fault"; exit 139 ;;
    contradiction) echo "eco check $2: FAIL, setup 1, hold 0, slew 0, capacitance 0"; exit 0 ;;
    *) echo "unknown behaviour $1"; exit 2 ;;
esac
