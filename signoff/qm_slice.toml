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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

[[mutants.keep]]
module = "qm_clock_gate"
reason = "the latch that holds the enable while clk is high is the gate's function; read flat by Yosys its enable races the clock edge"
