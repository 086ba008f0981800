include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice.json"

[files]
synth = "build/qm_slice/1_synth.v"
odb = "build/qm_slice/11_final.odb"
gds = "build/qm_slice/11_final.gds"

[[timing.port]]
name = "*"
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/qm_slice.sdc"]
vars = { timing_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice.sdc"]
vars = { timing_mode = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/qm_slice.sdc"]
vars = { timing_mode = "bist" }

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# The slice is tested where it stands, in the top's bench, which also holds
# the top's wake SRAMs.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

[[mutants.keep]]
module = "qm_clock_gate"
reason = "the latch that holds the enable while clk is high is the gate's function; read flat by Yosys its enable races the clock edge"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "bits 31:27 of every configuration read word are 0 by the register layout, so the slice ties them low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the scan interface of every partition; the slice's reset arrives synchronized from the top, so the slice has no synchronizer for it to bypass"

# SRAM power of the specification, each macro accessed every cycle.
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 2.0
