include = ["signoff/overlap_refit.limits.toml", "signoff/power_sources.toml"]
design = "build/rev3/source/design.json"

[files]
synth = "build/rev3/synth/overlap_refit.v"
def = "build/rev3/final/overlap_refit.def"
gds = "build/rev3/final/overlap_refit.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# seven-layer stack: the derived technology LEF first, then the kit's cells
[platform]
lef = ["build/kit/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# the kit's extraction rules name M8 and M9, so every corner takes the derived ones
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer that asserts and releases the internal reset at an edge, the core reset by one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "the APB request, first half of the four-phase handshake into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "the core acknowledge, second half of the handshake back to APB"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
reason = "address and write data are held from before the request until after the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error are held from before the acknowledge until the next request"

# ports with no budget in a mode are timed there from the clock edge (the SDC
# gives 10 ps), with no exception: scan ports in functional mode, functional
# ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.005]
output_ns = [0.0, 0.005]

[[timing.port]]
name = "fa_*"
modes = ["shift"]
input_ns = [0.0, 0.005]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.005]

[[timing.port]]
name = "mu_*"
modes = ["shift"]
output_ns = [0.0, 0.005]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 0.005]
output_ns = [0.0, 0.005]

# the reset pins are asynchronous and bounded by a maximum delay; they are
# timed 10 ps from the edge of their own clock only so that the synchronizers'
# first stages have an arrival
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.005]

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.005]

[[allow]]
what = "unread_input"
names = ["fa_data[70]", "fa_data[71]", "fb_data[70]", "fb_data[71]"]
reason = "tag bits 7:6 of every finder word are ignored by the interface specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# metal-only change from the block's routed layout
[frozen]
start = "build/flow/final/overlap_refit.def"
keep = ["base_layers", "placement", "pins", "outline"]

[power]
workload = "test=workload"
mode = "func"
corner = "TT"

# an asynchronously asserted reset reaches the logic two edges early, which
# the reset runs of the bench see at the ports; the patch lands in rtl/, so the
# copy that the bench reads is made again
[[fault]]
patch = "tests/faults/async_reset_assertion.patch"
build = "make --no-print-directory rev3-source"
fails = "bench"

# hand-off views of the revision, rebuilt from its layout
[[rebuilt]]
committed = "views/rev3/overlap_refit.lef"
built = "build/rev3/views/overlap_refit.lef"

[[rebuilt]]
committed = "views/rev3/overlap_refit_ss.lib"
built = "build/rev3/views/overlap_refit_ss.lib"

[[rebuilt]]
committed = "views/rev3/overlap_refit_ff.lib"
built = "build/rev3/views/overlap_refit_ff.lib"

[[rebuilt]]
committed = "views/rev3/overlap_refit.func.sdc"
built = "build/rev3/views/overlap_refit.func.sdc"

[[rebuilt]]
committed = "views/rev3/overlap_refit.shift.sdc"
built = "build/rev3/views/overlap_refit.shift.sdc"

# workload power at least 10% below the 37.70 mW of the block in release 1.4,
# with 2 mW an SRAM still counted
[[goal]]
figure = "power_mw"
max = 33.9
