include = "signoff/crx.limits.toml"
name = "crx_eco1"

# the patched copy of the rtl that make writes under build/eco1 (eco/eco1.mk)
design = "build/eco1/design.json"

[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]

# the patched rtl synthesized as the reference, and the layout after the ECO stages
[files]
synth = "build/eco1/synth/crx.v"
def = "build/eco1/final/crx.def"
gds = "build/eco1/gds/crx.gds"

# Release 1.1's routed layout, which make rebuilds from the locked rtl, is the start.
[frozen]
start = "build/final/crx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_26135_", "_26136_", "_26717_", "_26718_", "_27895_", "_27896_", "_27897_",
    "_27898_", "_44881_", "_44882_", "_44883_", "_44884_", "_44885_", "_44886_",
    "_44888_", "_44889_", "_44890_", "_44891_", "_44892_", "_44893_", "_44973_",
    "_44974_", "_44975_", "_44976_", "_44977_", "_44979_", "_44980_", "_44981_",
    "_44982_", "_44983_", "_44984_", "rebuffer5716", "rebuffer5717"
]
reason = "the ECO replaces the input cones of the FIFOs' write pointers and storage enables; these 33 gates and buffers of the old cones read nothing after it and are removed, and no other start cell moves or goes"

# Targets from the fix's design: 51 cells copied from the reference's cones, new registers
# and tie, and at most a buffer for each of the ten nets that drive old trees or the new
# reset. The edits change the pins of 86 nets; with repair's buffers and the neighbours
# that the router rewires where the new wires pass, a first trial rerouted 141.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "nets_rerouted"
max = 150

# the lef copies give each input pin a gate area, so that the router guards their nets
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# hclk crossings: the two host FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_request_fifo.read_ack", "u_host.u_request_fifo.read_gray", "u_host.u_request_fifo.read_request", "u_host.u_request_fifo.write_ack", "u_host.u_request_fifo.write_gray", "u_host.u_request_fifo.write_request", "u_host.u_response_fifo.read_ack", "u_host.u_response_fifo.read_gray", "u_host.u_response_fifo.read_request", "u_host.u_response_fifo.write_ack", "u_host.u_response_fifo.write_gray", "u_host.u_response_fifo.write_request"]
reason = "Gray pointers and the levels of the reset handshake, each taken through a crx_sync of two flops on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_request_fifo.memory", "u_host.u_response_fifo.memory"]
reason = "FIFO words, read on the other side only once the synchronized write pointer shows them written, and held until the read pointer passes them"

[[allow]]
what = "unread_input"
names = ["sample_phase[0]", "sample_phase[1]", "sample_phase[2]"]
reason = "the phase is cut to four bits by rounding, (phase + 8) >> 4, which reads only bits 7 to 3"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so only htrans[1] tells a transfer from IDLE and BUSY"

[[timing.macro_pin]]
name = ["u_bank0/u_macro/addr0[0]", "u_bank0/u_macro/addr0[1]", "u_bank0/u_macro/addr0[2]", "u_bank0/u_macro/addr0[3]", "u_bank0/u_macro/addr0[4]", "u_bank0/u_macro/addr0[5]", "u_bank0/u_macro/addr0[6]", "u_bank0/u_macro/addr0[7]", "u_bank0/u_macro/addr0[8]", "u_bank0/u_macro/wmask0[0]", "u_bank0/u_macro/wmask0[1]", "u_bank0/u_macro/wmask0[2]", "u_bank0/u_macro/wmask0[3]", "u_bank0/u_macro/addr1[0]", "u_bank0/u_macro/addr1[1]", "u_bank0/u_macro/addr1[2]", "u_bank0/u_macro/addr1[3]", "u_bank0/u_macro/addr1[4]", "u_bank0/u_macro/addr1[5]", "u_bank0/u_macro/addr1[6]", "u_bank0/u_macro/addr1[7]", "u_bank0/u_macro/addr1[8]", "u_bank1/u_macro/addr0[0]", "u_bank1/u_macro/addr0[1]", "u_bank1/u_macro/addr0[2]", "u_bank1/u_macro/addr0[3]", "u_bank1/u_macro/addr0[4]", "u_bank1/u_macro/addr0[5]", "u_bank1/u_macro/addr0[6]", "u_bank1/u_macro/addr0[7]", "u_bank1/u_macro/addr0[8]", "u_bank1/u_macro/wmask0[0]", "u_bank1/u_macro/wmask0[1]", "u_bank1/u_macro/wmask0[2]", "u_bank1/u_macro/wmask0[3]", "u_bank1/u_macro/addr1[0]", "u_bank1/u_macro/addr1[1]", "u_bank1/u_macro/addr1[2]", "u_bank1/u_macro/addr1[3]", "u_bank1/u_macro/addr1[4]", "u_bank1/u_macro/addr1[5]", "u_bank1/u_macro/addr1[6]", "u_bank1/u_macro/addr1[7]", "u_bank1/u_macro/addr1[8]", "u_bank2/u_macro/addr0[0]", "u_bank2/u_macro/addr0[1]", "u_bank2/u_macro/addr0[2]", "u_bank2/u_macro/addr0[3]", "u_bank2/u_macro/addr0[4]", "u_bank2/u_macro/addr0[5]", "u_bank2/u_macro/addr0[6]", "u_bank2/u_macro/addr0[7]", "u_bank2/u_macro/addr0[8]", "u_bank2/u_macro/wmask0[0]", "u_bank2/u_macro/wmask0[1]", "u_bank2/u_macro/wmask0[2]", "u_bank2/u_macro/wmask0[3]", "u_bank2/u_macro/addr1[0]", "u_bank2/u_macro/addr1[1]", "u_bank2/u_macro/addr1[2]", "u_bank2/u_macro/addr1[3]", "u_bank2/u_macro/addr1[4]", "u_bank2/u_macro/addr1[5]", "u_bank2/u_macro/addr1[6]", "u_bank2/u_macro/addr1[7]", "u_bank2/u_macro/addr1[8]", "u_bank3/u_macro/addr0[0]", "u_bank3/u_macro/addr0[1]", "u_bank3/u_macro/addr0[2]", "u_bank3/u_macro/addr0[3]", "u_bank3/u_macro/addr0[4]", "u_bank3/u_macro/addr0[5]", "u_bank3/u_macro/addr0[6]", "u_bank3/u_macro/addr0[7]", "u_bank3/u_macro/addr0[8]", "u_bank3/u_macro/wmask0[0]", "u_bank3/u_macro/wmask0[1]", "u_bank3/u_macro/wmask0[2]", "u_bank3/u_macro/wmask0[3]", "u_bank3/u_macro/addr1[0]", "u_bank3/u_macro/addr1[1]", "u_bank3/u_macro/addr1[2]", "u_bank3/u_macro/addr1[3]", "u_bank3/u_macro/addr1[4]", "u_bank3/u_macro/addr1[5]", "u_bank3/u_macro/addr1[6]", "u_bank3/u_macro/addr1[7]", "u_bank3/u_macro/addr1[8]", "u_bank4/u_macro/addr0[0]", "u_bank4/u_macro/addr0[1]", "u_bank4/u_macro/addr0[2]", "u_bank4/u_macro/addr0[3]", "u_bank4/u_macro/addr0[4]", "u_bank4/u_macro/addr0[5]", "u_bank4/u_macro/addr0[6]", "u_bank4/u_macro/addr0[7]", "u_bank4/u_macro/addr0[8]", "u_bank4/u_macro/wmask0[0]", "u_bank4/u_macro/wmask0[1]", "u_bank4/u_macro/wmask0[2]", "u_bank4/u_macro/wmask0[3]", "u_bank4/u_macro/addr1[0]", "u_bank4/u_macro/addr1[1]", "u_bank4/u_macro/addr1[2]", "u_bank4/u_macro/addr1[3]", "u_bank4/u_macro/addr1[4]", "u_bank4/u_macro/addr1[5]", "u_bank4/u_macro/addr1[6]", "u_bank4/u_macro/addr1[7]", "u_bank4/u_macro/addr1[8]", "u_bank5/u_macro/addr0[0]", "u_bank5/u_macro/addr0[1]", "u_bank5/u_macro/addr0[2]", "u_bank5/u_macro/addr0[3]", "u_bank5/u_macro/addr0[4]", "u_bank5/u_macro/addr0[5]", "u_bank5/u_macro/addr0[6]", "u_bank5/u_macro/addr0[7]", "u_bank5/u_macro/addr0[8]", "u_bank5/u_macro/wmask0[0]", "u_bank5/u_macro/wmask0[1]", "u_bank5/u_macro/wmask0[2]", "u_bank5/u_macro/wmask0[3]", "u_bank5/u_macro/addr1[0]", "u_bank5/u_macro/addr1[1]", "u_bank5/u_macro/addr1[2]", "u_bank5/u_macro/addr1[3]", "u_bank5/u_macro/addr1[4]", "u_bank5/u_macro/addr1[5]", "u_bank5/u_macro/addr1[6]", "u_bank5/u_macro/addr1[7]", "u_bank5/u_macro/addr1[8]", "u_bank6/u_macro/addr0[0]", "u_bank6/u_macro/addr0[1]", "u_bank6/u_macro/addr0[2]", "u_bank6/u_macro/addr0[3]", "u_bank6/u_macro/addr0[4]", "u_bank6/u_macro/addr0[5]", "u_bank6/u_macro/addr0[6]", "u_bank6/u_macro/addr0[7]", "u_bank6/u_macro/addr0[8]", "u_bank6/u_macro/wmask0[0]", "u_bank6/u_macro/wmask0[1]", "u_bank6/u_macro/wmask0[2]", "u_bank6/u_macro/wmask0[3]", "u_bank6/u_macro/addr1[0]", "u_bank6/u_macro/addr1[1]", "u_bank6/u_macro/addr1[2]", "u_bank6/u_macro/addr1[3]", "u_bank6/u_macro/addr1[4]", "u_bank6/u_macro/addr1[5]", "u_bank6/u_macro/addr1[6]", "u_bank6/u_macro/addr1[7]", "u_bank6/u_macro/addr1[8]", "u_bank7/u_macro/addr0[0]", "u_bank7/u_macro/addr0[1]", "u_bank7/u_macro/addr0[2]", "u_bank7/u_macro/addr0[3]", "u_bank7/u_macro/addr0[4]", "u_bank7/u_macro/addr0[5]", "u_bank7/u_macro/addr0[6]", "u_bank7/u_macro/addr0[7]", "u_bank7/u_macro/addr0[8]", "u_bank7/u_macro/wmask0[0]", "u_bank7/u_macro/wmask0[1]", "u_bank7/u_macro/wmask0[2]", "u_bank7/u_macro/wmask0[3]", "u_bank7/u_macro/addr1[0]", "u_bank7/u_macro/addr1[1]", "u_bank7/u_macro/addr1[2]", "u_bank7/u_macro/addr1[3]", "u_bank7/u_macro/addr1[4]", "u_bank7/u_macro/addr1[5]", "u_bank7/u_macro/addr1[6]", "u_bank7/u_macro/addr1[7]", "u_bank7/u_macro/addr1[8]", "u_bank8/u_macro/addr0[0]", "u_bank8/u_macro/addr0[1]", "u_bank8/u_macro/addr0[2]", "u_bank8/u_macro/addr0[3]", "u_bank8/u_macro/addr0[4]", "u_bank8/u_macro/addr0[5]", "u_bank8/u_macro/addr0[6]", "u_bank8/u_macro/addr0[7]", "u_bank8/u_macro/addr0[8]", "u_bank8/u_macro/wmask0[0]", "u_bank8/u_macro/wmask0[1]", "u_bank8/u_macro/wmask0[2]", "u_bank8/u_macro/wmask0[3]", "u_bank8/u_macro/addr1[0]", "u_bank8/u_macro/addr1[1]", "u_bank8/u_macro/addr1[2]", "u_bank8/u_macro/addr1[3]", "u_bank8/u_macro/addr1[4]", "u_bank8/u_macro/addr1[5]", "u_bank8/u_macro/addr1[6]", "u_bank8/u_macro/addr1[7]", "u_bank8/u_macro/addr1[8]", "u_store/u_context_manager/u_context/u_macro/addr0[0]", "u_store/u_context_manager/u_context/u_macro/addr0[1]", "u_store/u_context_manager/u_context/u_macro/addr0[2]", "u_store/u_context_manager/u_context/u_macro/addr0[3]", "u_store/u_context_manager/u_context/u_macro/addr0[4]", "u_store/u_context_manager/u_context/u_macro/addr0[5]", "u_store/u_context_manager/u_context/u_macro/addr0[6]", "u_store/u_context_manager/u_context/u_macro/addr0[7]", "u_store/u_context_manager/u_context/u_macro/wmask0[0]", "u_store/u_context_manager/u_context/u_macro/wmask0[1]", "u_store/u_context_manager/u_context/u_macro/wmask0[2]", "u_store/u_context_manager/u_context/u_macro/wmask0[3]", "u_store/u_context_manager/u_context/u_macro/addr1[0]", "u_store/u_context_manager/u_context/u_macro/addr1[1]", "u_store/u_context_manager/u_context/u_macro/addr1[2]", "u_store/u_context_manager/u_context/u_macro/addr1[3]", "u_store/u_context_manager/u_context/u_macro/addr1[4]", "u_store/u_context_manager/u_context/u_macro/addr1[5]", "u_store/u_context_manager/u_context/u_macro/addr1[6]", "u_store/u_context_manager/u_context/u_macro/addr1[7]"]
reason = "the sram views limit address and mask slew to 0.04 ns, the edge of their tables, which no cell drives; held to the SDC's limit here, and to 0.15 ns by the flow's copies of the views (scripts/macro_slew.tcl reports each pin)"

# a run beside the design's bench, which coverage and mutants count: every unit's first
# result after a reset held from time zero (tests/powerup repeats it from ten start states)
[[extra_bench]]
top = "crx_tb"
files = ["tb/crx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=powerup"]
