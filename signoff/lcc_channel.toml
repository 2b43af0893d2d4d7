# ----------------------------------------------------------------------------
# lcc_channel.toml  Sign-off configuration of the channel partition
# ----------------------------------------------------------------------------

include = "signoff/lcc_channel.limits.toml"
design  = "designs/lcc_channel.json"

# The workload run on six partition netlists takes 20 to 36 minutes of gate
# simulation (1,200 to 1,340 s of CPU in run ms-3). With the top signed off
# beside it, three of its runs gave no verdict within the 20 minutes that a
# patience of 2 allows.
patience = 3

[files]
synth = "build/flow/lcc_channel/synth/synth.v"
def   = "build/flow/lcc_channel/final.def"
gds   = "build/flow/lcc_channel/final.gds"

[[macro]]
name = "fakeram_256x64"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcc_channel.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lcc_channel.sdc"]
vars = { SDC_MODE = "shift" }

# ---- Port budgets -----------------------------------------------------------

# The budgets follow from the top floorplan. Partitions stand in three columns
# and two rows about a 50 um spine, each with its pins on its spine edge, and
# the top registers every stream and captures every verdict in the spine next
# to the partition. The longest wire from a spine register to a partition pin
# is about 120 um (90 um along the edge and 25 um across the spine), which
# takes 71 ps on repeated M4 and M5 at 0.59 ps/um.
#
#   input  = clock to QN of SDFHx1 at SS (95) + wire (71)
#          + register skew between the levels (30) + 5% late derate (8)
#          = 204, taken as 205 ps
#   output = wire (71) + setup of SDFHx1 at SS (33)
#          + register skew between the levels (30) + 5% late derate (4)
#          = 138, taken as 140 ps
#
# Ring and scan ports hop from partition to partition at 5 ns. Each side gets
# 2.0 ns inside its partition and the wire between them 1.0 ns, so every
# ring and shift port has 3.0 ns outside the partition.

# camera and readback streams and the threshold, from the spine registers
[[timing.port]]
name     = ["cam_tdata*", "cam_tvalid", "cam_tlast", "cam_tuser",
            "disp_tdata*", "disp_tvalid", "disp_tlast", "disp_tuser", "thresh_q*"]
modes    = ["func"]
input_ns = [0.0, 0.205]

# ready, verdict and report, to the spine capture registers
[[timing.port]]
name      = ["cam_tready", "disp_tready", "verdict_*", "rpt_*"]
modes     = ["func"]
output_ns = [0.0, 0.140]

# scan and test ports while they are free in functional mode, alike; the
# scan outputs of the last partition are the top's scan ports, whose budget
# leaves 380 ps to the partition (constraints of the partition)
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.205]
output_ns = [0.0, 0.380]

# register ring, partition to partition
[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched by location after placement, and the RTL holds scan_out low"

# ---- Structure ----------------------------------------------------------------

# Each camera beat carries Y0 Cb Y1 Cr, and only the luma bytes are read
# (interface, section 2.3). The partition's clock gates open on scan_en, so
# test_mode stays unread inside it, and the port is kept so that all six
# partitions and the top share one scan interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode",
          "cam_tdata[8]", "cam_tdata[9]", "cam_tdata[10]", "cam_tdata[11]", "cam_tdata[12]", "cam_tdata[13]", "cam_tdata[14]", "cam_tdata[15]", "cam_tdata[24]", "cam_tdata[25]", "cam_tdata[26]", "cam_tdata[27]", "cam_tdata[28]", "cam_tdata[29]", "cam_tdata[30]", "cam_tdata[31]"]
reason = "chroma bytes of the camera stream and the partition's test_mode, which no logic reads"

# ---- Clock-domain crossings ---------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.meta_n", "u_core_reset.sync_n"]
reason = "asynchronous assertion and a two-stage synchronous release in reset_sync (interface, section 1)"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.meta_n", "u_ring_reset.sync_n"]
reason = "asynchronous assertion and a two-stage synchronous release in reset_sync (interface, section 1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_request", "u_ring_node.config_ack",
          "u_ring_node.status_request", "u_ring_node.status_ack"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.config_bundle"]
to     = ["u_ring_node.config_core"]
reason = "the ring side holds the bundle from its request toggle to the returned acknowledge, and the core side loads it only while the synchronised request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_bundle"]
to     = ["u_ring_node.status_ring"]
reason = "the core side holds the bundle from its request toggle to the returned acknowledge, and the ring side loads it only while the synchronised request differs from its acknowledge"

# ---- Power --------------------------------------------------------------------

# The activity comes from the sustained search of the workload run on all six
# channels, which starts at 8.4 us. The gate-level run ends at 60 us, since
# the whole search on six partition netlists runs past the time-out.
[power]
workload = "test=workload +stop_ns=60000"
from_ns  = 8400
to_ns    = 60000
