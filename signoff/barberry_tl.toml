include = "signoff/barberry_tl.limits.toml"
design = "design.json"

# the single-threaded timing audit of the top took over an hour with other runs beside it
patience = 3

[vars]
band = "build/tl_aon"
top = "build/barberry_tl"

[files]
synth = "$top/1_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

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

# The ports' chain ends reach only the scan clamps, whose outputs are the scan_out_tl ports.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

# reset_sync clears its two stages asynchronously and releases them on the lane clock. Every register takes the
# synchronized reset at its data pin, because the kit's scan flops have no asynchronous reset, and clock_gate opens
# on it, so the structural reset check, which traces the assertion through the stages' clear pins, finds the raw pin
# at every register. The release is timed as an ordinary path of the lane clock.
[[crossing]]
scheme = "other"
from = ["rst_tl_n", "u_aon.sw_rst_n"]
reason = "asserted asynchronously through reset_sync's clear pins and released on the lane clock; the switched reset joins the pin's through an AND gate ahead of reset_sync; in test mode reset_sync passes the pin straight through and the tester drives it on the shift clock"

[[crossing]]
scheme = "other"
from = ["rst_cfg_n", "pwr_sw_req", "pwr_sw_good"]
reason = "pins that only the always-on band reads; its reset synchronizer and the power request synchronizers are inside it and are judged by its own crossings check"

[[crossing]]
scheme = "other"
from = ["u_port*"]
to = ["u_aon.cp*_ack", "u_aon.fill*_req", "u_aon.st*_ack", "u_aon.st*_data", "u_aon.pw*_idle"]
reason = "handshake signals from the ports through the top's clamps into the always-on band, whose synchronizers and status capture are judged by its own crossings check"

[[crossing]]
scheme = "other"
from = ["u_aon.iso_west_n"]
reason = "the lane and scan clamps' isolation enable comes from the power controller on the register clock, and it switches only while every port is idle or has its clock stopped, so the lane and scan pins see no change"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.cp*_req", "u_aon.fill*_ack", "u_aon.pw*_stop", "u_aon.st*_req"]
gated_by = ["u_aon.sw_rst_n"]
reason = "copy and status requests, fill acknowledgements and stop requests from the always-on band on the register clock; the first stages take the port's reset, which the switched reset joins"

[[crossing]]
scheme = "static"
from = ["u_aon.cp*_index[5]"]
reason = "the band ties the top bit of the copy index to 0, since at most 32 paths need five bits"

[[crossing]]
scheme = "qualified"
from = ["u_aon.cp*_index", "u_aon.cp*_data"]
reason = "copy index and entry, held by the band while the copy request is high and taken by the port after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_aon.st*_index"]
reason = "status index, held by the band while the status request is high and taken by the port after its synchronized request"
