[files]
synth = "build/synth/crx.v"
def = "build/final/crx.def"
gds = "build/gds/crx.gds"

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

# Runs beside the design's bench, which has its twelve, and which coverage and mutants count:
# every unit's first result after a reset held from time zero (tests/powerup repeats it from
# ten start states), clean long S=2 packets with word 0 across the first pass's range, a
# STATUS read that reset_n meets, the reservation rule with five longest packets at once, and
# access addresses without a whole preamble or after its hold time, which give no hit.
# make extra-runs runs them alone.
[[extra_bench]]
top = "crx_tb"
files = ["tb/crx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=powerup", "+test=s2_long", "+test=status_reset", "+test=reservations", "+test=preamble"]
