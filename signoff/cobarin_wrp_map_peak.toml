include = ["signoff/cobarin_wrp.limits.toml", "signoff/cobarin_wrp.sources.toml"]
# the patched copy of the design that make writes from eco/map_peak.patch
design = "build/eco/map_peak/design.json"

# the database to judge; 6_final is the ECO's, and 5_5_patched the netlist
# patch before placement, for equivalence alone
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/sky130hd/cobarin_wrp/map_peak/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cobarin_wrp/map_peak/$stage.odb"
gds = "build/flow/results/sky130hd/cobarin_wrp/map_peak/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/cobarin_wrp/base/5_4_eco.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
reason = "MAP_PEAK is added after netlist freeze on release 1.0's repaired routed database, whose placement, pins and outline it keeps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the run-time LEFs carry ANTENNAGATEAREA on every input, which the kit's omit;
# the models are the project's own, quiet, with the kit's read timing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[allow]]
what = "constant_output"
names = ["fm_req_addr[0]", "fm_req_addr[1]", "fm_req_addr[2]", "fm_req_addr[3]", "fm_req_addr[4]", "fm_req_addr[5]", "fm_req_addr[6]", "fm_req_addr[7]"]
reason = "a request names a whole tile of 16 words of 128 bits, so the byte address is a multiple of 256 (interface, frame-memory port)"

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit's Liberty limits these inputs to 0.04 ns, below the output slew of any cell in the library, and its tables end there; they are held to the SDC's limit"

# Scan shift runs at 20 MHz from the tester, which needs no more than a fifth
# of the 50 ns period on either side of the block, so every port in shift keeps
# 10 ns for the tester and its board.
[[timing.port]]
name = ["fm_*", "map_*", "out_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional operation the scan inputs reach only scan-data pins that scan_en
# deselects, and the scan outputs are read by nobody, so they keep the shift budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_map_in.write_gray"]
stages = 2
reason = "map FIFO write pointer, Gray coded; the second stage also feeds the early lookup enable and a third register"

[[crossing]]
scheme = "synchroniser"
from = ["u_map_read.read_gray", "u_out.write_gray", "u_out.read_gray"]
stages = 3
reason = "FIFO pointers, Gray coded, with a third stage so that the foreign-reset clear arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_map_in.overflow_flag"]
stages = 3
reason = "overflow toggle, one change per event"

[[crossing]]
scheme = "synchroniser"
from = ["u_gate_ctrl.xfer_req", "u_regs.xfer_frozen", "u_regs.stat_req", "u_gate_ctrl.stat_ack"]
reason = "four-phase request and acknowledge levels of the settings transfer and the status read"

[[crossing]]
scheme = "qualified"
from = ["u_map_in.storage*"]
reason = "map FIFO words, written before the write pointer moves and read only once it has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_out.storage*"]
reason = "output FIFO words, written before the write pointer moves and read only once it has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_*"]
reason = "settings held frozen by the register side while the core copies them on settings_load"

[[crossing]]
scheme = "qualified"
from = ["u_gate_ctrl.stat_data"]
reason = "status and counters captured before the acknowledge rises and held until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stat_clear"]
reason = "clear bits held with the status request"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_vid_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin around its synchronizer to the flops, and the tester holds the pins inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_vid_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin reaches its own domain's reset synchronizer and, to clear the crossing ends, a two-flop synchronizer in every other domain"

# the change's size, from its specification (MAP_PEAK, ECO size)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 5000

# faults planted in the patched copy's RTL, each of which the bench must catch
[[fault]]
name = "peak_clear_every_read"
build = "sh tests/faults/peak_clear_every_read.sh"
fails = "bench"

[[fault]]
name = "peak_never_updates"
build = "sh tests/faults/peak_never_updates.sh"
fails = "bench"

[[fault]]
name = "old_revision"
build = "sh tests/faults/old_revision.sh"
fails = "bench"

[[fault]]
name = "peak_no_restart"
build = "sh tests/faults/peak_no_restart.sh"
fails = "bench"

[[fault]]
name = "peak_reads_level"
build = "sh tests/faults/peak_reads_level.sh"
fails = "bench"

[[fault]]
name = "peak_ungated"
build = "sh tests/faults/peak_ungated.sh"
fails = "bench"

[[fault]]
name = "peak_write_pointer_only"
build = "sh tests/faults/peak_write_pointer_only.sh"
fails = "bench"

[[fault]]
name = "status_data_reset"
build = "sh tests/faults/status_data_reset.sh"
fails = "bench"

[[fault]]
name = "status_clear_reset"
build = "sh tests/faults/status_clear_reset.sh"
fails = "bench"
