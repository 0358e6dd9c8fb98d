# Kerava-SRT sign-off, flat level kerava_srt
include = "signoff/kerava_srt.limits.toml"
design = "design.json"
patience = 3

# The make build folder and the flow variant of the layout
# A run of another folder gives -D build=FOLDER. The release is the ECO's result; -D layout=base takes
# the routed layout that the ECO starts from.
[vars]
build = "build/kerava_srt"
layout = "eco"

[files]
synth = "$build/synth/kerava_srt.v"
def = "$build/results/asap7/kerava_srt/$layout/6_final.def"
gds = "$build/results/asap7/kerava_srt/$layout/6_final.gds"

# Hold margin for the chip's flat timing
# Hold inside a block reads 4 to 6 ps worse in flat timing than in the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The ECO on the routed layout that make finish leaves
[frozen]
start = "$build/results/asap7/kerava_srt/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the ECO only adds delay cells in front of load pins, which splits those nets; the check takes such buffers as a logic change that keeps the function, and fill cells are not counted, so nothing is excepted"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with simulation models of their own
# The kit's views are typical only. scripts/sram_views.py writes the slow and fast views into the build
# folder, scaled from the kit's own cells (doc/specification.rst, SRAM corner views), beside a copy of the
# typical one.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "$build/sram_views/fakeram_256x64_SS.lib", typical = "$build/sram_views/fakeram_256x64_TT.lib", fast = "$build/sram_views/fakeram_256x64_FF.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "$build/sram_views/fakeram7_256x32_SS.lib", typical = "$build/sram_views/fakeram7_256x32_TT.lib", fast = "$build/sram_views/fakeram7_256x32_FF.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "$build/sram_views/fakeram7_128x64_SS.lib", typical = "$build/sram_views/fakeram7_128x64_TT.lib", fast = "$build/sram_views/fakeram7_128x64_FF.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lib = { slow = "$build/sram_views/fakeram7_64x28_SS.lib", typical = "$build/sram_views/fakeram7_64x28_TT.lib", fast = "$build/sram_views/fakeram7_64x28_FF.lib" }
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "$build/sram_views/fakeregfile_128x64_SS.lib", typical = "$build/sram_views/fakeregfile_128x64_TT.lib", fast = "$build/sram_views/fakeregfile_128x64_FF.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings between clk_core and clk_ingress
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.rd_cleared", "u_ingress_fifo.rd_gray", "u_ingress_fifo.rd_stopped", "u_ingress_fifo.wr_cleared", "u_ingress_fifo.wr_gray", "u_ingress_fifo.wr_stopped"]
reason = "FIFO pointers in Gray code and the stop handshake flags, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].beat"]
to = ["u_ingress_fifo.ing_data", "u_ingress_fifo.ing_last"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ingress_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter each domain through a two-flop synchronizer"


# Faults that the bench must catch
[[fault]]
patch = "tests/cases/faults/pending_clear_reset.patch"
fails = "bench:run/test=missing,skipped"
