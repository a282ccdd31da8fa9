Mutants
=======

The first run of the mutants check on a passing bench (signoff function group, RTL at commit 74114d6) caught 24 of 30 mutants in the draw over all modules, below the bar of 26, and 19 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 414 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)

Three bench cases were added from the specification, without any change to the RTL: a field of the widest map line (2,047 samples) whose odd rows differ at the line's end, a response beat with nothing outstanding at 24 offsets around the end of a field with the status read after each, and clk_core resets at six points of a field (mid-line, around the pad slots after a line and in the last output row) with a new source picture after each. The check then passed (commit 6e00f02)::

    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
                       control: 95 % (at least 70), 19 of 20 caught

The widest line catches the mutant that holds the map reader's column-valid flag at 1, which overwrites the older row's last column at each line start. The beats at the end of a field catch the cache gate held open, under which a beat taken at the region's last edge is not recorded. These survivors remain, each with the reason that no test reaches it:

- The port-0 clock of cache bank 0 inverted commits each fill write half a cycle later, and a slot is read only once it is ready, so no read sees the difference.
- ``slot_row_output`` of the map reader without reset is read only with ``slot_valid``, which is reset, and reloaded at every issue that sets it.
- The empty flag of cache slot 29 without reset only keeps ``lookup_busy`` high after a clk_core reset, and it is recomputed at the first lookup clock edge, long before a pixel reaches the compare stage.
- ``s6_difference_x[2]`` of the map filter stuck at 0 on a clear travels only with an invalid slot and is reloaded before any valid slot uses it.
- In control logic, the filter's first-stage column taken from the slot register on a clear reaches only a disabled line-buffer read.

The bench's eleven runs took 9.2 to 9.6 s of simulation together (``rtl_simulation_s``). The check's printed time, 39.9 to 44 s, is mostly the Verilator build and follows the machine's load.
