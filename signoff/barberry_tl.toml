include = "signoff/barberry_tl.limits.toml"
design = "design.json"

[vars]
band = "build/tl_aon"

[files]
synth = "build/barberry_tl/1_synth.v"
def = "build/barberry_tl/6_final.def"
gds = "build/barberry_tl/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tl_aon"
lef = "$band/tl_aon.lef"
gds = "$band/6_final.gds"
lib = { slow = "$band/tl_aon_SS.lib", typical = "$band/tl_aon_TT.lib", fast = "$band/tl_aon_FF.lib" }

# Port budgets beyond the specification's: the scan ports share the edge and the budget of their neighbours, the
# lanes or the register port, and in shift the tester drives the resets on the shift clocks.
[[timing.port]]
name = ["scan_in_tl", "scan_out_tl"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["scan_in_cfg", "scan_out_cfg"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["rst_tl_n", "rst_cfg_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/barberry_tl_func.sdc"]

[[mode]]
name = "pdown"
sdc = ["constraints/barberry_tl_pdown.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barberry_tl_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_tl_n", "rst_cfg_n"]
modes = ["func", "pdown"]
reason = "the reset pins, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_tl_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode reset_sync passes the pins straight to the registers, and the tester drives them on the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_req", "pwr_sw_good"]
reason = "the platform's power request and supply-good pins, asynchronous to both clocks"
