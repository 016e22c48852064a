include = "signoff/tl_aon.limits.toml"
design = "designs/tl_aon.json"

[vars]
band = "build/tl_aon"

[files]
synth = "$band/1_synth.v"
def = "$band/6_final.def"
gds = "$band/6_final.gds"

# the band is tested where it stands, by the top's testbench, whose ports hold the register files
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The band's share of the top's budgets: the register port gets the top's 1.8 ns outside plus 100 ps through the
# top's always-on port buffers.
[[timing.port]]
name = ["cfg_*", "scan_in_cfg", "scan_out_cfg"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

# in shift the tester drives the reset on the shift clock
[[timing.port]]
name = ["rst_cfg_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/tl_aon_func.sdc"]

[[mode]]
name = "pdown"
sdc = ["constraints/tl_aon_pdown.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl_aon_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_cfg", "scan_out_cfg"]
stage = "layout"
reason = "the register clock's chains are stitched after placement"

# reset_sync clears its two stages asynchronously and releases them on the register clock. Every register takes the
# synchronized reset at its data pin, because the kit's scan flops have no asynchronous reset, and clock_gate opens
# on it, so the structural reset check, which traces the assertion through the stages' clear pins, finds the raw pin
# at every register. The release is timed as an ordinary path of the register clock.
[[crossing]]
scheme = "other"
from = ["rst_cfg_n"]
reason = "asserted asynchronously through reset_sync's clear pins and released on the register clock; in test mode reset_sync passes the pin straight through and the tester drives it on the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_req", "pwr_sw_good"]
reason = "the platform's power request and supply-good pins, asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["cp*_ack", "fill*_req", "st*_ack", "pw*_idle"]
gated_by = ["u_power.iso_hold*"]
reason = "copy acknowledgements, fill requests, status acknowledgements and idle flags from the ports on the lane clock, each through an isolation clamp of the top"

[[crossing]]
scheme = "qualified"
from = ["st*_data"]
gated_by = ["u_power.iso_hold*"]
reason = "status words held by the port while its synchronized acknowledgement is high"

# register addresses step by words, and a path entry has 29 bits
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port is word addressed, so the two byte-offset address bits are not read, and a path entry fills bits 28 to 0 of a write, so bits 31 to 29 are not read"

[[allow]]
what = "constant_output"
names = ["cp0_index[5]", "cp1_index[5]", "cp2_index[5]", "cp3_index[5]"]
reason = "the copy index is six bits wide for the accepted range of PATHS up to 40, and at 23 paths its top bit is always 0"
