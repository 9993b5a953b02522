[files]
synth = "build/flow/1_synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

[power]
sources.VDD = [["M7", 347.152, 0.500], ["M7", 341.008, 0.500], ["M7", 334.864, 0.500], ["M7", 328.720, 0.500], ["M7", 322.576, 0.500], ["M7", 316.432, 0.500], ["M7", 310.288, 0.500], ["M7", 304.144, 157.990], ["M7", 304.144, 0.500], ["M7", 298.000, 157.990], ["M7", 298.000, 0.500], ["M7", 291.856, 157.990], ["M7", 291.856, 0.500], ["M7", 285.712, 157.990], ["M7", 285.712, 0.500], ["M7", 279.568, 157.990], ["M7", 279.568, 0.500], ["M7", 273.424, 157.990], ["M7", 273.424, 0.500], ["M7", 267.280, 157.990], ["M7", 267.280, 0.500], ["M7", 261.136, 157.990], ["M7", 261.136, 0.500], ["M7", 254.992, 157.990], ["M7", 254.992, 0.500], ["M7", 248.848, 157.990], ["M7", 248.848, 0.500], ["M7", 242.704, 157.990], ["M7", 242.704, 0.500], ["M7", 236.560, 157.990], ["M7", 236.560, 0.500], ["M7", 230.416, 157.990], ["M7", 230.416, 0.500], ["M7", 224.272, 157.990], ["M7", 224.272, 0.500], ["M7", 218.128, 157.990], ["M7", 218.128, 0.500], ["M7", 211.984, 157.990], ["M7", 211.984, 0.500], ["M7", 205.840, 157.990], ["M7", 205.840, 0.500], ["M7", 199.696, 157.990], ["M7", 199.696, 0.500], ["M7", 193.552, 157.990], ["M7", 193.552, 0.500], ["M7", 187.408, 157.990], ["M7", 187.408, 0.500], ["M7", 181.264, 157.990], ["M7", 181.264, 0.500], ["M7", 175.120, 157.990], ["M7", 175.120, 0.500], ["M7", 168.976, 157.990], ["M7", 168.976, 0.500], ["M7", 162.832, 157.990], ["M7", 162.832, 0.500], ["M7", 156.688, 157.990], ["M7", 156.688, 0.500], ["M7", 150.544, 157.990], ["M7", 150.544, 0.500], ["M7", 144.400, 157.990], ["M7", 144.400, 0.500], ["M7", 138.256, 157.990], ["M7", 138.256, 0.500], ["M7", 132.112, 157.990], ["M7", 132.112, 0.500], ["M7", 125.968, 157.990], ["M7", 125.968, 0.500], ["M7", 119.824, 157.990], ["M7", 119.824, 0.500], ["M7", 113.680, 157.990], ["M7", 113.680, 0.500], ["M7", 107.536, 157.990], ["M7", 107.536, 0.500], ["M7", 101.392, 157.990], ["M7", 101.392, 0.500], ["M7", 95.248, 157.990], ["M7", 95.248, 0.500], ["M7", 89.104, 157.990], ["M7", 89.104, 0.500], ["M7", 82.960, 157.990], ["M7", 82.960, 0.500], ["M7", 76.816, 157.990], ["M7", 76.816, 0.500], ["M7", 70.672, 157.990], ["M7", 70.672, 0.500], ["M7", 64.528, 157.990], ["M7", 64.528, 0.500], ["M7", 58.384, 157.990], ["M7", 58.384, 0.500], ["M7", 52.240, 157.990], ["M7", 52.240, 0.500], ["M7", 46.096, 157.990], ["M7", 46.096, 0.500], ["M7", 39.952, 157.990], ["M7", 39.952, 0.500], ["M7", 33.808, 157.990], ["M7", 33.808, 0.500], ["M7", 27.664, 157.990], ["M7", 27.664, 0.500], ["M7", 21.520, 157.990], ["M7", 21.520, 0.500], ["M7", 15.376, 157.990], ["M7", 15.376, 0.500], ["M7", 9.232, 157.990], ["M7", 9.232, 0.500], ["M7", 3.088, 157.990], ["M7", 3.088, 0.500], ["M6", 0.500, 155.664], ["M6", 0.500, 149.520], ["M6", 0.500, 143.376], ["M6", 0.500, 137.232], ["M6", 0.500, 131.088], ["M6", 0.500, 124.944], ["M6", 0.500, 118.800], ["M6", 348.070, 112.656], ["M6", 0.500, 112.656], ["M6", 348.070, 106.512], ["M6", 0.500, 106.512], ["M6", 348.070, 100.368], ["M6", 0.500, 100.368], ["M6", 348.070, 94.224], ["M6", 0.500, 94.224], ["M6", 348.070, 88.080], ["M6", 0.500, 88.080], ["M6", 348.070, 81.936], ["M6", 0.500, 81.936], ["M6", 348.070, 75.792], ["M6", 0.500, 75.792], ["M6", 348.070, 69.648], ["M6", 0.500, 69.648], ["M6", 348.070, 63.504], ["M6", 0.500, 63.504], ["M6", 348.070, 57.360], ["M6", 0.500, 57.360], ["M6", 348.070, 51.216], ["M6", 0.500, 51.216], ["M6", 348.070, 45.072], ["M6", 0.500, 45.072], ["M6", 348.070, 38.928], ["M6", 0.500, 38.928], ["M6", 348.070, 32.784], ["M6", 0.500, 32.784], ["M6", 348.070, 26.640], ["M6", 0.500, 26.640], ["M6", 348.070, 20.496], ["M6", 0.500, 20.496], ["M6", 348.070, 14.352], ["M6", 0.500, 14.352], ["M6", 348.070, 8.208], ["M6", 0.500, 8.208], ["M6", 348.070, 2.064], ["M6", 0.500, 2.064]]
sources.VSS = [["M7", 346.400, 0.500], ["M7", 1.402, 157.990], ["M7", 1.402, 0.500], ["M6", 0.500, 156.816], ["M6", 348.070, 2.824], ["M6", 0.500, 2.824], ["M7", 344.080, 0.500], ["M7", 337.936, 0.500], ["M7", 331.792, 0.500], ["M7", 325.648, 0.500], ["M7", 319.504, 0.500], ["M7", 313.360, 0.500], ["M7", 307.216, 157.990], ["M7", 307.216, 0.500], ["M7", 301.072, 157.990], ["M7", 301.072, 0.500], ["M7", 294.928, 157.990], ["M7", 294.928, 0.500], ["M7", 288.784, 157.990], ["M7", 288.784, 0.500], ["M7", 282.640, 157.990], ["M7", 282.640, 0.500], ["M7", 276.496, 157.990], ["M7", 276.496, 0.500], ["M7", 270.352, 157.990], ["M7", 270.352, 0.500], ["M7", 264.208, 157.990], ["M7", 264.208, 0.500], ["M7", 258.064, 157.990], ["M7", 258.064, 0.500], ["M7", 251.920, 157.990], ["M7", 251.920, 0.500], ["M7", 245.776, 157.990], ["M7", 245.776, 0.500], ["M7", 239.632, 157.990], ["M7", 239.632, 0.500], ["M7", 233.488, 157.990], ["M7", 233.488, 0.500], ["M7", 227.344, 157.990], ["M7", 227.344, 0.500], ["M7", 221.200, 157.990], ["M7", 221.200, 0.500], ["M7", 215.056, 157.990], ["M7", 215.056, 0.500], ["M7", 208.912, 157.990], ["M7", 208.912, 0.500], ["M7", 202.768, 157.990], ["M7", 202.768, 0.500], ["M7", 196.624, 157.990], ["M7", 196.624, 0.500], ["M7", 190.480, 157.990], ["M7", 190.480, 0.500], ["M7", 184.336, 157.990], ["M7", 184.336, 0.500], ["M7", 178.192, 157.990], ["M7", 178.192, 0.500], ["M7", 172.048, 157.990], ["M7", 172.048, 0.500], ["M7", 165.904, 157.990], ["M7", 165.904, 0.500], ["M7", 159.760, 157.990], ["M7", 159.760, 0.500], ["M7", 153.616, 157.990], ["M7", 153.616, 0.500], ["M7", 147.472, 157.990], ["M7", 147.472, 0.500], ["M7", 141.328, 157.990], ["M7", 141.328, 0.500], ["M7", 135.184, 157.990], ["M7", 135.184, 0.500], ["M7", 129.040, 157.990], ["M7", 129.040, 0.500], ["M7", 122.896, 157.990], ["M7", 122.896, 0.500], ["M7", 116.752, 157.990], ["M7", 116.752, 0.500], ["M7", 110.608, 157.990], ["M7", 110.608, 0.500], ["M7", 104.464, 157.990], ["M7", 104.464, 0.500], ["M7", 98.320, 157.990], ["M7", 98.320, 0.500], ["M7", 92.176, 157.990], ["M7", 92.176, 0.500], ["M7", 86.032, 157.990], ["M7", 86.032, 0.500], ["M7", 79.888, 157.990], ["M7", 79.888, 0.500], ["M7", 73.744, 157.990], ["M7", 73.744, 0.500], ["M7", 67.600, 157.990], ["M7", 67.600, 0.500], ["M7", 61.456, 157.990], ["M7", 61.456, 0.500], ["M7", 55.312, 157.990], ["M7", 55.312, 0.500], ["M7", 49.168, 157.990], ["M7", 49.168, 0.500], ["M7", 43.024, 157.990], ["M7", 43.024, 0.500], ["M7", 36.880, 157.990], ["M7", 36.880, 0.500], ["M7", 30.736, 157.990], ["M7", 30.736, 0.500], ["M7", 24.592, 157.990], ["M7", 24.592, 0.500], ["M7", 18.448, 157.990], ["M7", 18.448, 0.500], ["M7", 12.304, 157.990], ["M7", 12.304, 0.500], ["M7", 6.160, 157.990], ["M7", 6.160, 0.500], ["M6", 0.500, 152.592], ["M6", 0.500, 146.448], ["M6", 0.500, 140.304], ["M6", 0.500, 134.160], ["M6", 0.500, 128.016], ["M6", 0.500, 121.872], ["M6", 348.070, 115.728], ["M6", 0.500, 115.728], ["M6", 348.070, 109.584], ["M6", 0.500, 109.584], ["M6", 348.070, 103.440], ["M6", 0.500, 103.440], ["M6", 348.070, 97.296], ["M6", 0.500, 97.296], ["M6", 348.070, 91.152], ["M6", 0.500, 91.152], ["M6", 348.070, 85.008], ["M6", 0.500, 85.008], ["M6", 348.070, 78.864], ["M6", 0.500, 78.864], ["M6", 348.070, 72.720], ["M6", 0.500, 72.720], ["M6", 348.070, 66.576], ["M6", 0.500, 66.576], ["M6", 348.070, 60.432], ["M6", 0.500, 60.432], ["M6", 348.070, 54.288], ["M6", 0.500, 54.288], ["M6", 348.070, 48.144], ["M6", 0.500, 48.144], ["M6", 348.070, 42.000], ["M6", 0.500, 42.000], ["M6", 348.070, 35.856], ["M6", 0.500, 35.856], ["M6", 348.070, 29.712], ["M6", 0.500, 29.712], ["M6", 348.070, 23.568], ["M6", 0.500, 23.568], ["M6", 348.070, 17.424], ["M6", 0.500, 17.424], ["M6", 348.070, 11.280], ["M6", 0.500, 11.280], ["M6", 348.070, 5.136], ["M6", 0.500, 5.136]]

[[rebuilt]]
committed = "views/arganil_idft.lef"
built = "build/pnr/views/arganil_idft.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/pnr/views/*.lib"

[[rebuilt]]
committed = "views/arganil_idft_*.sdc"
built = "build/pnr/views/arganil_idft_*.sdc"
