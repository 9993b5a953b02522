include = "signoff/arganil_idft.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[platform]
lef = [
  "build/stack/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]"]
reason = "reserved descriptor bits, which the specification ignores and returns as 0 in the header"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.pin_meta"]
reason = "asynchronous core reset pin, synchronized on both edges by reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.pin_meta"]
reason = "asynchronous ring reset pin, synchronized on both edges by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack"]
reason = "four-phase request and acknowledge lines of the ring node's handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst", "u_ring_reset_sync.rst"]
reason = "each domain's synchronized reset state, seen by the ring node in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request held from before req rises until the completion is built; taken when the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_status", "u_ring_node.resp_data"]
reason = "response held while ack is high; taken when the synchronized ack is seen high"
