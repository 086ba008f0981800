include = "signoff/qm_top.limits.toml"
design = "designs/qm_top.json"
patience = 3

[files]
synth = "build/qm_top/1_synth.v"
odb = "build/qm_top/11_final.odb"
gds = "build/qm_top/11_final.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/qm_top.sdc"]
vars = { timing_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/qm_top.sdc"]
vars = { timing_mode = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/qm_top.sdc"]
vars = { timing_mode = "bist" }

[[macro]]
name = "qm_slice"
lef = "build/qm_slice/views/qm_slice.lef"
gds = "build/qm_slice/11_final.gds"
lib = { slow = "build/qm_slice/views/qm_slice_SS.lib", typical = "build/qm_slice/views/qm_slice_TT.lib", fast = "build/qm_slice/views/qm_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func", "bist"]
reason = "outside resets, sampled by the two plain stages of qm_reset_sync on clk and on pclk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["tap_run", "u_tap.ir", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo_q"]
reason = "IEEE 1149.1 clears the TAP asynchronously, and tms is held at 1 while trst_n rises, so the controller stays in Test-Logic-Reset whichever tck edge sees the release, and the tdo flop loads 0 at the next falling edge"

[[crossing]]
scheme = "synchroniser"
from = ["cross_req", "cross_ack", "cross_busy"]
reason = "four-phase request and acknowledge of an APB channel access, and the busy level of the clk side, each through qm_sync"

[[crossing]]
scheme = "qualified"
from = ["cross_write", "cross_word", "cross_chan", "cross_wdata"]
to = ["cfg_write", "cfg_word", "cfg_chan", "cfg_valid", "cfg_wdata", "u_config_bridge.slice_q"]
reason = "access fields held on pclk from before cross_req rises until the acknowledge, taken on clk when the synchronized request starts the operation"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata"]
to = ["apb_prdata"]
reason = "read data held on clk while cross_ack is high, taken on pclk when the synchronized acknowledge ends the access"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_port.open", "bist_busy", "bist_done", "bist_fail"]
reason = "STATUS bits into pclk and the MBIST status into tck, each a level through qm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["tap_run"]
reason = "the TAP's RUN bit into clk through qm_sync, taken only once it has been seen low after reset"

# Bump (i, j) stands at (50i, 50j) um and is VDD where i + j is even. Each
# feeds the M9 strap of its net under the bump.
[power]
# SRAM power of the specification, each macro accessed every cycle.
macro_mw.fakeregfile_64x64 = 1.2
sources.VDD = [
    ["M9", 4.64, 1.0], ["M9", 4.64, 100.0], ["M9", 4.64, 200.0], ["M9", 4.64, 300.0],
    ["M9", 4.64, 400.0], ["M9", 4.64, 500.0], ["M9", 4.64, 600.0], ["M9", 4.64, 700.0],
    ["M9", 54.64, 50.0], ["M9", 54.64, 150.0], ["M9", 54.64, 250.0], ["M9", 54.64, 350.0],
    ["M9", 54.64, 450.0], ["M9", 54.64, 550.0], ["M9", 54.64, 650.0], ["M9", 54.64, 750.0],
    ["M9", 104.64, 1.0], ["M9", 104.64, 100.0], ["M9", 104.64, 200.0], ["M9", 104.64, 300.0],
    ["M9", 104.64, 400.0], ["M9", 104.64, 500.0], ["M9", 104.64, 600.0], ["M9", 104.64, 700.0],
    ["M9", 4.64, 800.0], ["M9", 104.64, 800.0],
]
sources.VSS = [
    ["M9", 1.04, 50.0], ["M9", 1.04, 150.0], ["M9", 1.04, 250.0], ["M9", 1.04, 350.0],
    ["M9", 1.04, 450.0], ["M9", 1.04, 550.0], ["M9", 1.04, 650.0], ["M9", 1.04, 750.0],
    ["M9", 51.04, 1.0], ["M9", 51.04, 100.0], ["M9", 51.04, 200.0], ["M9", 51.04, 300.0],
    ["M9", 51.04, 400.0], ["M9", 51.04, 500.0], ["M9", 51.04, 600.0], ["M9", 51.04, 700.0],
    ["M9", 101.04, 50.0], ["M9", 101.04, 150.0], ["M9", 101.04, 250.0], ["M9", 101.04, 350.0],
    ["M9", 101.04, 450.0], ["M9", 101.04, 550.0], ["M9", 101.04, 650.0], ["M9", 101.04, 750.0],
    ["M9", 51.04, 800.0],
]

[[mutants.keep]]
module = "qm_clock_gate"
reason = "the latch that holds the enable while clk is high is the gate's function; read flat by Yosys its enable races the clock edge"
