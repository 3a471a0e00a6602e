include = "signoff/dirslice.limits.toml"
design = "design.json"
# The timing audit (sdc, constrained, exceptions, clocks) traces paths from and to each of the
# block's 3,599 ports before and after the exceptions. At 104,000 cells it had done about 80% of
# the functional mode's after 60 minutes, the default time-out, so every time-out is tripled.
patience = 3

# CI reads a legalised copy of the global placement in place of the final database, for the
# placement check and the outline goal (make ci-legal).
[vars]
odb = "build/flow/results/asap7/dirslice/base/6_final.odb"

[files]
synth = "build/flow/results/asap7/dirslice/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/dirslice/base/6_final.gds"

# The stack-reduction copy of the kit, with nothing above M7 (flow/platform.py).
[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops before placement and stitched into chains after it, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = ["mc_req_addr[45]", "mc_req_addr[44]", "mc_req_addr[43]", "mc_req_addr[42]", "mc_req_addr[41]",
         "mc_req_addr[5]", "mc_req_addr[4]", "mc_req_addr[3]", "mc_req_addr[2]", "mc_req_addr[1]", "mc_req_addr[0]"]
reason = "the directory line of PA[45:6] is at {5'b11111, PA[45:11], 6'b000000} (interface specification, section Memory controller)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a ds_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_req", "u_ring.write_entry", "u_ring.state_ack", "u_ring.ring_hold", "u_ring.core_hold_seen"]
reason = "ring node requests and their held data into core_clk, through u_ring.u_core.u_from_ring; the data is taken only after its request is seen in two cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.state_req", "u_ring.u_core.state_word", "u_ring.u_core.write_ack", "u_ring.u_core.core_hold", "u_ring.ring_hold_seen"]
reason = "core state, acknowledge and hold into ring_clk, through u_ring.u_from_core; the state word is taken only after its request is seen in two cycles"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_core.core_reset_level"]
modes = ["func"]
reason = "the core domain's synchronised reset, as a level into a ring_clk synchroniser of u_ring.u_from_core, so the ring side sees the core in reset"
