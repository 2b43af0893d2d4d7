# ----------------------------------------------------------------------------
# lcc_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/lcc_top.limits.toml"
design  = "design.json"

# The top's gate simulation and mutant runs hold six partition netlists, and
# a run may share the machine with other sign-off or landing runs.
patience = 3

[files]
synth = "build/flow/lcc_top/synth/synth.v"
def   = "build/flow/lcc_top/final.def"
gds   = "build/flow/lcc_top/final.gds"

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The six channels are one hardened partition with one set of views.
[[macro]]
name = "lcc_channel"
lef  = "build/flow/lcc_channel/handoff/lcc_channel.lef"
gds  = "build/flow/lcc_channel/final.gds"

[macro.lib]
slow    = "build/flow/lcc_channel/handoff/lcc_channel_slow.lib"
typical = "build/flow/lcc_channel/handoff/lcc_channel_typical.lib"
fast    = "build/flow/lcc_channel/handoff/lcc_channel_fast.lib"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcc_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lcc_top.sdc"]
vars = { SDC_MODE = "shift" }

# ---- Port budgets -----------------------------------------------------------

# Scan and test ports carry data in shift only, but in functional mode
# scan_in reaches the first flop of the top's segment and scan_out carries
# the last flop of each chain in u_channel5. Both run 190 to 290 um through
# the lower west channel. A budget of 200 ps leaves 488 ps after the top's
# mean clock arrival. The partition's own 380 ps budget at its scan outputs
# leaves it 308 ps after its mean arrival, so that the repeated run to the
# port (about 115 ps) and the skew between the two levels' registers fit.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_channel*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and after placement the top's segment of each chain is stitched by location between scan_in and the first partition, whose scan inputs are rewired to it"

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

# Each partition takes both raw resets into its own reset_sync, which its
# own sign-off checks as a reset crossing.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_channel*.rst_core_n"]
reason = "raw core reset into each partition, synchronized there by its own reset_sync (interface, section 1)"

[[crossing]]
scheme = "other"
from   = ["rst_ring_n"]
to     = ["u_channel*.rst_ring_n"]
reason = "raw ring reset into each partition, synchronized there by its own reset_sync (interface, section 1)"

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

# ---- Power ------------------------------------------------------------------

# Each rail is fed from SoC bumps on a 50 um grid, VDD at (25, 25) um and VSS
# at (50, 50) um plus multiples of 50 um, each as five points on the M9 strap
# under its 16 um pad. The grid stage writes these points from the outline,
# and make check_bumps compares them with this table. The activity window is
# that of the partition, the first 52 us of the workload's search.
[power]
workload = "test=workload +stop_ns=60000"
from_ns  = 8400
to_ns    = 60000
sources.VDD = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
    ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0],
    ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0],
    ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0],
    ["M9", 325.0, 17.0], ["M9", 325.0, 21.0], ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0],
    ["M9", 375.0, 17.0], ["M9", 375.0, 21.0], ["M9", 375.0, 25.0], ["M9", 375.0, 29.0], ["M9", 375.0, 33.0],
    ["M9", 425.0, 17.0], ["M9", 425.0, 21.0], ["M9", 425.0, 25.0], ["M9", 425.0, 29.0], ["M9", 425.0, 33.0],
    ["M9", 475.0, 17.0], ["M9", 475.0, 21.0], ["M9", 475.0, 25.0], ["M9", 475.0, 29.0], ["M9", 475.0, 33.0],
    ["M9", 525.0, 17.0], ["M9", 525.0, 21.0], ["M9", 525.0, 25.0], ["M9", 525.0, 29.0], ["M9", 525.0, 33.0],
    ["M9", 575.0, 17.0], ["M9", 575.0, 21.0], ["M9", 575.0, 25.0], ["M9", 575.0, 29.0], ["M9", 575.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0],
    ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0],
    ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0],
    ["M9", 325.0, 67.0], ["M9", 325.0, 71.0], ["M9", 325.0, 75.0], ["M9", 325.0, 79.0], ["M9", 325.0, 83.0],
    ["M9", 375.0, 67.0], ["M9", 375.0, 71.0], ["M9", 375.0, 75.0], ["M9", 375.0, 79.0], ["M9", 375.0, 83.0],
    ["M9", 425.0, 67.0], ["M9", 425.0, 71.0], ["M9", 425.0, 75.0], ["M9", 425.0, 79.0], ["M9", 425.0, 83.0],
    ["M9", 475.0, 67.0], ["M9", 475.0, 71.0], ["M9", 475.0, 75.0], ["M9", 475.0, 79.0], ["M9", 475.0, 83.0],
    ["M9", 525.0, 67.0], ["M9", 525.0, 71.0], ["M9", 525.0, 75.0], ["M9", 525.0, 79.0], ["M9", 525.0, 83.0],
    ["M9", 575.0, 67.0], ["M9", 575.0, 71.0], ["M9", 575.0, 75.0], ["M9", 575.0, 79.0], ["M9", 575.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0],
    ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0],
    ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0],
    ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0],
    ["M9", 375.0, 117.0], ["M9", 375.0, 121.0], ["M9", 375.0, 125.0], ["M9", 375.0, 129.0], ["M9", 375.0, 133.0],
    ["M9", 425.0, 117.0], ["M9", 425.0, 121.0], ["M9", 425.0, 125.0], ["M9", 425.0, 129.0], ["M9", 425.0, 133.0],
    ["M9", 475.0, 117.0], ["M9", 475.0, 121.0], ["M9", 475.0, 125.0], ["M9", 475.0, 129.0], ["M9", 475.0, 133.0],
    ["M9", 525.0, 117.0], ["M9", 525.0, 121.0], ["M9", 525.0, 125.0], ["M9", 525.0, 129.0], ["M9", 525.0, 133.0],
    ["M9", 575.0, 117.0], ["M9", 575.0, 121.0], ["M9", 575.0, 125.0], ["M9", 575.0, 129.0], ["M9", 575.0, 133.0],
    ["M9", 25.0, 167.0], ["M9", 25.0, 171.0], ["M9", 25.0, 175.0], ["M9", 25.0, 179.0], ["M9", 25.0, 183.0],
    ["M9", 75.0, 167.0], ["M9", 75.0, 171.0], ["M9", 75.0, 175.0], ["M9", 75.0, 179.0], ["M9", 75.0, 183.0],
    ["M9", 125.0, 167.0], ["M9", 125.0, 171.0], ["M9", 125.0, 175.0], ["M9", 125.0, 179.0], ["M9", 125.0, 183.0],
    ["M9", 175.0, 167.0], ["M9", 175.0, 171.0], ["M9", 175.0, 175.0], ["M9", 175.0, 179.0], ["M9", 175.0, 183.0],
    ["M9", 225.0, 167.0], ["M9", 225.0, 171.0], ["M9", 225.0, 175.0], ["M9", 225.0, 179.0], ["M9", 225.0, 183.0],
    ["M9", 275.0, 167.0], ["M9", 275.0, 171.0], ["M9", 275.0, 175.0], ["M9", 275.0, 179.0], ["M9", 275.0, 183.0],
    ["M9", 325.0, 167.0], ["M9", 325.0, 171.0], ["M9", 325.0, 175.0], ["M9", 325.0, 179.0], ["M9", 325.0, 183.0],
    ["M9", 375.0, 167.0], ["M9", 375.0, 171.0], ["M9", 375.0, 175.0], ["M9", 375.0, 179.0], ["M9", 375.0, 183.0],
    ["M9", 425.0, 167.0], ["M9", 425.0, 171.0], ["M9", 425.0, 175.0], ["M9", 425.0, 179.0], ["M9", 425.0, 183.0],
    ["M9", 475.0, 167.0], ["M9", 475.0, 171.0], ["M9", 475.0, 175.0], ["M9", 475.0, 179.0], ["M9", 475.0, 183.0],
    ["M9", 525.0, 167.0], ["M9", 525.0, 171.0], ["M9", 525.0, 175.0], ["M9", 525.0, 179.0], ["M9", 525.0, 183.0],
    ["M9", 575.0, 167.0], ["M9", 575.0, 171.0], ["M9", 575.0, 175.0], ["M9", 575.0, 179.0], ["M9", 575.0, 183.0],
    ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0], ["M9", 25.0, 229.0], ["M9", 25.0, 233.0],
    ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0], ["M9", 75.0, 229.0], ["M9", 75.0, 233.0],
    ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0], ["M9", 125.0, 229.0], ["M9", 125.0, 233.0],
    ["M9", 175.0, 217.0], ["M9", 175.0, 221.0], ["M9", 175.0, 225.0], ["M9", 175.0, 229.0], ["M9", 175.0, 233.0],
    ["M9", 225.0, 217.0], ["M9", 225.0, 221.0], ["M9", 225.0, 225.0], ["M9", 225.0, 229.0], ["M9", 225.0, 233.0],
    ["M9", 275.0, 217.0], ["M9", 275.0, 221.0], ["M9", 275.0, 225.0], ["M9", 275.0, 229.0], ["M9", 275.0, 233.0],
    ["M9", 325.0, 217.0], ["M9", 325.0, 221.0], ["M9", 325.0, 225.0], ["M9", 325.0, 229.0], ["M9", 325.0, 233.0],
    ["M9", 375.0, 217.0], ["M9", 375.0, 221.0], ["M9", 375.0, 225.0], ["M9", 375.0, 229.0], ["M9", 375.0, 233.0],
    ["M9", 425.0, 217.0], ["M9", 425.0, 221.0], ["M9", 425.0, 225.0], ["M9", 425.0, 229.0], ["M9", 425.0, 233.0],
    ["M9", 475.0, 217.0], ["M9", 475.0, 221.0], ["M9", 475.0, 225.0], ["M9", 475.0, 229.0], ["M9", 475.0, 233.0],
    ["M9", 525.0, 217.0], ["M9", 525.0, 221.0], ["M9", 525.0, 225.0], ["M9", 525.0, 229.0], ["M9", 525.0, 233.0],
    ["M9", 575.0, 217.0], ["M9", 575.0, 221.0], ["M9", 575.0, 225.0], ["M9", 575.0, 229.0], ["M9", 575.0, 233.0],
    ["M9", 25.0, 267.0], ["M9", 25.0, 271.0], ["M9", 25.0, 275.0], ["M9", 25.0, 279.0], ["M9", 25.0, 283.0],
    ["M9", 75.0, 267.0], ["M9", 75.0, 271.0], ["M9", 75.0, 275.0], ["M9", 75.0, 279.0], ["M9", 75.0, 283.0],
    ["M9", 125.0, 267.0], ["M9", 125.0, 271.0], ["M9", 125.0, 275.0], ["M9", 125.0, 279.0], ["M9", 125.0, 283.0],
    ["M9", 175.0, 267.0], ["M9", 175.0, 271.0], ["M9", 175.0, 275.0], ["M9", 175.0, 279.0], ["M9", 175.0, 283.0],
    ["M9", 225.0, 267.0], ["M9", 225.0, 271.0], ["M9", 225.0, 275.0], ["M9", 225.0, 279.0], ["M9", 225.0, 283.0],
    ["M9", 275.0, 267.0], ["M9", 275.0, 271.0], ["M9", 275.0, 275.0], ["M9", 275.0, 279.0], ["M9", 275.0, 283.0],
    ["M9", 325.0, 267.0], ["M9", 325.0, 271.0], ["M9", 325.0, 275.0], ["M9", 325.0, 279.0], ["M9", 325.0, 283.0],
    ["M9", 375.0, 267.0], ["M9", 375.0, 271.0], ["M9", 375.0, 275.0], ["M9", 375.0, 279.0], ["M9", 375.0, 283.0],
    ["M9", 425.0, 267.0], ["M9", 425.0, 271.0], ["M9", 425.0, 275.0], ["M9", 425.0, 279.0], ["M9", 425.0, 283.0],
    ["M9", 475.0, 267.0], ["M9", 475.0, 271.0], ["M9", 475.0, 275.0], ["M9", 475.0, 279.0], ["M9", 475.0, 283.0],
    ["M9", 525.0, 267.0], ["M9", 525.0, 271.0], ["M9", 525.0, 275.0], ["M9", 525.0, 279.0], ["M9", 525.0, 283.0],
    ["M9", 575.0, 267.0], ["M9", 575.0, 271.0], ["M9", 575.0, 275.0], ["M9", 575.0, 279.0], ["M9", 575.0, 283.0],
    ["M9", 25.0, 317.0], ["M9", 25.0, 321.0], ["M9", 25.0, 325.0], ["M9", 25.0, 329.0], ["M9", 25.0, 333.0],
    ["M9", 75.0, 317.0], ["M9", 75.0, 321.0], ["M9", 75.0, 325.0], ["M9", 75.0, 329.0], ["M9", 75.0, 333.0],
    ["M9", 125.0, 317.0], ["M9", 125.0, 321.0], ["M9", 125.0, 325.0], ["M9", 125.0, 329.0], ["M9", 125.0, 333.0],
    ["M9", 175.0, 317.0], ["M9", 175.0, 321.0], ["M9", 175.0, 325.0], ["M9", 175.0, 329.0], ["M9", 175.0, 333.0],
    ["M9", 225.0, 317.0], ["M9", 225.0, 321.0], ["M9", 225.0, 325.0], ["M9", 225.0, 329.0], ["M9", 225.0, 333.0],
    ["M9", 275.0, 317.0], ["M9", 275.0, 321.0], ["M9", 275.0, 325.0], ["M9", 275.0, 329.0], ["M9", 275.0, 333.0],
    ["M9", 325.0, 317.0], ["M9", 325.0, 321.0], ["M9", 325.0, 325.0], ["M9", 325.0, 329.0], ["M9", 325.0, 333.0],
    ["M9", 375.0, 317.0], ["M9", 375.0, 321.0], ["M9", 375.0, 325.0], ["M9", 375.0, 329.0], ["M9", 375.0, 333.0],
    ["M9", 425.0, 317.0], ["M9", 425.0, 321.0], ["M9", 425.0, 325.0], ["M9", 425.0, 329.0], ["M9", 425.0, 333.0],
    ["M9", 475.0, 317.0], ["M9", 475.0, 321.0], ["M9", 475.0, 325.0], ["M9", 475.0, 329.0], ["M9", 475.0, 333.0],
    ["M9", 525.0, 317.0], ["M9", 525.0, 321.0], ["M9", 525.0, 325.0], ["M9", 525.0, 329.0], ["M9", 525.0, 333.0],
    ["M9", 575.0, 317.0], ["M9", 575.0, 321.0], ["M9", 575.0, 325.0], ["M9", 575.0, 329.0], ["M9", 575.0, 333.0],
    ["M9", 25.0, 367.0], ["M9", 25.0, 371.0], ["M9", 25.0, 375.0], ["M9", 25.0, 379.0], ["M9", 25.0, 383.0],
    ["M9", 75.0, 367.0], ["M9", 75.0, 371.0], ["M9", 75.0, 375.0], ["M9", 75.0, 379.0], ["M9", 75.0, 383.0],
    ["M9", 125.0, 367.0], ["M9", 125.0, 371.0], ["M9", 125.0, 375.0], ["M9", 125.0, 379.0], ["M9", 125.0, 383.0],
    ["M9", 175.0, 367.0], ["M9", 175.0, 371.0], ["M9", 175.0, 375.0], ["M9", 175.0, 379.0], ["M9", 175.0, 383.0],
    ["M9", 225.0, 367.0], ["M9", 225.0, 371.0], ["M9", 225.0, 375.0], ["M9", 225.0, 379.0], ["M9", 225.0, 383.0],
    ["M9", 275.0, 367.0], ["M9", 275.0, 371.0], ["M9", 275.0, 375.0], ["M9", 275.0, 379.0], ["M9", 275.0, 383.0],
    ["M9", 325.0, 367.0], ["M9", 325.0, 371.0], ["M9", 325.0, 375.0], ["M9", 325.0, 379.0], ["M9", 325.0, 383.0],
    ["M9", 375.0, 367.0], ["M9", 375.0, 371.0], ["M9", 375.0, 375.0], ["M9", 375.0, 379.0], ["M9", 375.0, 383.0],
    ["M9", 425.0, 367.0], ["M9", 425.0, 371.0], ["M9", 425.0, 375.0], ["M9", 425.0, 379.0], ["M9", 425.0, 383.0],
    ["M9", 475.0, 367.0], ["M9", 475.0, 371.0], ["M9", 475.0, 375.0], ["M9", 475.0, 379.0], ["M9", 475.0, 383.0],
    ["M9", 525.0, 367.0], ["M9", 525.0, 371.0], ["M9", 525.0, 375.0], ["M9", 525.0, 379.0], ["M9", 525.0, 383.0],
    ["M9", 575.0, 367.0], ["M9", 575.0, 371.0], ["M9", 575.0, 375.0], ["M9", 575.0, 379.0], ["M9", 575.0, 383.0],
    ["M9", 25.0, 417.0], ["M9", 25.0, 421.0], ["M9", 25.0, 425.0], ["M9", 25.0, 429.0], ["M9", 25.0, 433.0],
    ["M9", 75.0, 417.0], ["M9", 75.0, 421.0], ["M9", 75.0, 425.0], ["M9", 75.0, 429.0], ["M9", 75.0, 433.0],
    ["M9", 125.0, 417.0], ["M9", 125.0, 421.0], ["M9", 125.0, 425.0], ["M9", 125.0, 429.0], ["M9", 125.0, 433.0],
    ["M9", 175.0, 417.0], ["M9", 175.0, 421.0], ["M9", 175.0, 425.0], ["M9", 175.0, 429.0], ["M9", 175.0, 433.0],
    ["M9", 225.0, 417.0], ["M9", 225.0, 421.0], ["M9", 225.0, 425.0], ["M9", 225.0, 429.0], ["M9", 225.0, 433.0],
    ["M9", 275.0, 417.0], ["M9", 275.0, 421.0], ["M9", 275.0, 425.0], ["M9", 275.0, 429.0], ["M9", 275.0, 433.0],
    ["M9", 325.0, 417.0], ["M9", 325.0, 421.0], ["M9", 325.0, 425.0], ["M9", 325.0, 429.0], ["M9", 325.0, 433.0],
    ["M9", 375.0, 417.0], ["M9", 375.0, 421.0], ["M9", 375.0, 425.0], ["M9", 375.0, 429.0], ["M9", 375.0, 433.0],
    ["M9", 425.0, 417.0], ["M9", 425.0, 421.0], ["M9", 425.0, 425.0], ["M9", 425.0, 429.0], ["M9", 425.0, 433.0],
    ["M9", 475.0, 417.0], ["M9", 475.0, 421.0], ["M9", 475.0, 425.0], ["M9", 475.0, 429.0], ["M9", 475.0, 433.0],
    ["M9", 525.0, 417.0], ["M9", 525.0, 421.0], ["M9", 525.0, 425.0], ["M9", 525.0, 429.0], ["M9", 525.0, 433.0],
    ["M9", 575.0, 417.0], ["M9", 575.0, 421.0], ["M9", 575.0, 425.0], ["M9", 575.0, 429.0], ["M9", 575.0, 433.0],
]
sources.VSS = [
    ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
    ["M9", 100.0, 42.0], ["M9", 100.0, 46.0], ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0],
    ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0],
    ["M9", 200.0, 42.0], ["M9", 200.0, 46.0], ["M9", 200.0, 50.0], ["M9", 200.0, 54.0], ["M9", 200.0, 58.0],
    ["M9", 250.0, 42.0], ["M9", 250.0, 46.0], ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0],
    ["M9", 300.0, 42.0], ["M9", 300.0, 46.0], ["M9", 300.0, 50.0], ["M9", 300.0, 54.0], ["M9", 300.0, 58.0],
    ["M9", 350.0, 42.0], ["M9", 350.0, 46.0], ["M9", 350.0, 50.0], ["M9", 350.0, 54.0], ["M9", 350.0, 58.0],
    ["M9", 400.0, 42.0], ["M9", 400.0, 46.0], ["M9", 400.0, 50.0], ["M9", 400.0, 54.0], ["M9", 400.0, 58.0],
    ["M9", 450.0, 42.0], ["M9", 450.0, 46.0], ["M9", 450.0, 50.0], ["M9", 450.0, 54.0], ["M9", 450.0, 58.0],
    ["M9", 500.0, 42.0], ["M9", 500.0, 46.0], ["M9", 500.0, 50.0], ["M9", 500.0, 54.0], ["M9", 500.0, 58.0],
    ["M9", 550.0, 42.0], ["M9", 550.0, 46.0], ["M9", 550.0, 50.0], ["M9", 550.0, 54.0], ["M9", 550.0, 58.0],
    ["M9", 50.0, 92.0], ["M9", 50.0, 96.0], ["M9", 50.0, 100.0], ["M9", 50.0, 104.0], ["M9", 50.0, 108.0],
    ["M9", 100.0, 92.0], ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0], ["M9", 100.0, 108.0],
    ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0],
    ["M9", 200.0, 92.0], ["M9", 200.0, 96.0], ["M9", 200.0, 100.0], ["M9", 200.0, 104.0], ["M9", 200.0, 108.0],
    ["M9", 250.0, 92.0], ["M9", 250.0, 96.0], ["M9", 250.0, 100.0], ["M9", 250.0, 104.0], ["M9", 250.0, 108.0],
    ["M9", 300.0, 92.0], ["M9", 300.0, 96.0], ["M9", 300.0, 100.0], ["M9", 300.0, 104.0], ["M9", 300.0, 108.0],
    ["M9", 350.0, 92.0], ["M9", 350.0, 96.0], ["M9", 350.0, 100.0], ["M9", 350.0, 104.0], ["M9", 350.0, 108.0],
    ["M9", 400.0, 92.0], ["M9", 400.0, 96.0], ["M9", 400.0, 100.0], ["M9", 400.0, 104.0], ["M9", 400.0, 108.0],
    ["M9", 450.0, 92.0], ["M9", 450.0, 96.0], ["M9", 450.0, 100.0], ["M9", 450.0, 104.0], ["M9", 450.0, 108.0],
    ["M9", 500.0, 92.0], ["M9", 500.0, 96.0], ["M9", 500.0, 100.0], ["M9", 500.0, 104.0], ["M9", 500.0, 108.0],
    ["M9", 550.0, 92.0], ["M9", 550.0, 96.0], ["M9", 550.0, 100.0], ["M9", 550.0, 104.0], ["M9", 550.0, 108.0],
    ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0],
    ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0],
    ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
    ["M9", 200.0, 142.0], ["M9", 200.0, 146.0], ["M9", 200.0, 150.0], ["M9", 200.0, 154.0], ["M9", 200.0, 158.0],
    ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0], ["M9", 250.0, 154.0], ["M9", 250.0, 158.0],
    ["M9", 300.0, 142.0], ["M9", 300.0, 146.0], ["M9", 300.0, 150.0], ["M9", 300.0, 154.0], ["M9", 300.0, 158.0],
    ["M9", 350.0, 142.0], ["M9", 350.0, 146.0], ["M9", 350.0, 150.0], ["M9", 350.0, 154.0], ["M9", 350.0, 158.0],
    ["M9", 400.0, 142.0], ["M9", 400.0, 146.0], ["M9", 400.0, 150.0], ["M9", 400.0, 154.0], ["M9", 400.0, 158.0],
    ["M9", 450.0, 142.0], ["M9", 450.0, 146.0], ["M9", 450.0, 150.0], ["M9", 450.0, 154.0], ["M9", 450.0, 158.0],
    ["M9", 500.0, 142.0], ["M9", 500.0, 146.0], ["M9", 500.0, 150.0], ["M9", 500.0, 154.0], ["M9", 500.0, 158.0],
    ["M9", 550.0, 142.0], ["M9", 550.0, 146.0], ["M9", 550.0, 150.0], ["M9", 550.0, 154.0], ["M9", 550.0, 158.0],
    ["M9", 50.0, 192.0], ["M9", 50.0, 196.0], ["M9", 50.0, 200.0], ["M9", 50.0, 204.0], ["M9", 50.0, 208.0],
    ["M9", 100.0, 192.0], ["M9", 100.0, 196.0], ["M9", 100.0, 200.0], ["M9", 100.0, 204.0], ["M9", 100.0, 208.0],
    ["M9", 150.0, 192.0], ["M9", 150.0, 196.0], ["M9", 150.0, 200.0], ["M9", 150.0, 204.0], ["M9", 150.0, 208.0],
    ["M9", 200.0, 192.0], ["M9", 200.0, 196.0], ["M9", 200.0, 200.0], ["M9", 200.0, 204.0], ["M9", 200.0, 208.0],
    ["M9", 250.0, 192.0], ["M9", 250.0, 196.0], ["M9", 250.0, 200.0], ["M9", 250.0, 204.0], ["M9", 250.0, 208.0],
    ["M9", 300.0, 192.0], ["M9", 300.0, 196.0], ["M9", 300.0, 200.0], ["M9", 300.0, 204.0], ["M9", 300.0, 208.0],
    ["M9", 350.0, 192.0], ["M9", 350.0, 196.0], ["M9", 350.0, 200.0], ["M9", 350.0, 204.0], ["M9", 350.0, 208.0],
    ["M9", 400.0, 192.0], ["M9", 400.0, 196.0], ["M9", 400.0, 200.0], ["M9", 400.0, 204.0], ["M9", 400.0, 208.0],
    ["M9", 450.0, 192.0], ["M9", 450.0, 196.0], ["M9", 450.0, 200.0], ["M9", 450.0, 204.0], ["M9", 450.0, 208.0],
    ["M9", 500.0, 192.0], ["M9", 500.0, 196.0], ["M9", 500.0, 200.0], ["M9", 500.0, 204.0], ["M9", 500.0, 208.0],
    ["M9", 550.0, 192.0], ["M9", 550.0, 196.0], ["M9", 550.0, 200.0], ["M9", 550.0, 204.0], ["M9", 550.0, 208.0],
    ["M9", 50.0, 242.0], ["M9", 50.0, 246.0], ["M9", 50.0, 250.0], ["M9", 50.0, 254.0], ["M9", 50.0, 258.0],
    ["M9", 100.0, 242.0], ["M9", 100.0, 246.0], ["M9", 100.0, 250.0], ["M9", 100.0, 254.0], ["M9", 100.0, 258.0],
    ["M9", 150.0, 242.0], ["M9", 150.0, 246.0], ["M9", 150.0, 250.0], ["M9", 150.0, 254.0], ["M9", 150.0, 258.0],
    ["M9", 200.0, 242.0], ["M9", 200.0, 246.0], ["M9", 200.0, 250.0], ["M9", 200.0, 254.0], ["M9", 200.0, 258.0],
    ["M9", 250.0, 242.0], ["M9", 250.0, 246.0], ["M9", 250.0, 250.0], ["M9", 250.0, 254.0], ["M9", 250.0, 258.0],
    ["M9", 300.0, 242.0], ["M9", 300.0, 246.0], ["M9", 300.0, 250.0], ["M9", 300.0, 254.0], ["M9", 300.0, 258.0],
    ["M9", 350.0, 242.0], ["M9", 350.0, 246.0], ["M9", 350.0, 250.0], ["M9", 350.0, 254.0], ["M9", 350.0, 258.0],
    ["M9", 400.0, 242.0], ["M9", 400.0, 246.0], ["M9", 400.0, 250.0], ["M9", 400.0, 254.0], ["M9", 400.0, 258.0],
    ["M9", 450.0, 242.0], ["M9", 450.0, 246.0], ["M9", 450.0, 250.0], ["M9", 450.0, 254.0], ["M9", 450.0, 258.0],
    ["M9", 500.0, 242.0], ["M9", 500.0, 246.0], ["M9", 500.0, 250.0], ["M9", 500.0, 254.0], ["M9", 500.0, 258.0],
    ["M9", 550.0, 242.0], ["M9", 550.0, 246.0], ["M9", 550.0, 250.0], ["M9", 550.0, 254.0], ["M9", 550.0, 258.0],
    ["M9", 50.0, 292.0], ["M9", 50.0, 296.0], ["M9", 50.0, 300.0], ["M9", 50.0, 304.0], ["M9", 50.0, 308.0],
    ["M9", 100.0, 292.0], ["M9", 100.0, 296.0], ["M9", 100.0, 300.0], ["M9", 100.0, 304.0], ["M9", 100.0, 308.0],
    ["M9", 150.0, 292.0], ["M9", 150.0, 296.0], ["M9", 150.0, 300.0], ["M9", 150.0, 304.0], ["M9", 150.0, 308.0],
    ["M9", 200.0, 292.0], ["M9", 200.0, 296.0], ["M9", 200.0, 300.0], ["M9", 200.0, 304.0], ["M9", 200.0, 308.0],
    ["M9", 250.0, 292.0], ["M9", 250.0, 296.0], ["M9", 250.0, 300.0], ["M9", 250.0, 304.0], ["M9", 250.0, 308.0],
    ["M9", 300.0, 292.0], ["M9", 300.0, 296.0], ["M9", 300.0, 300.0], ["M9", 300.0, 304.0], ["M9", 300.0, 308.0],
    ["M9", 350.0, 292.0], ["M9", 350.0, 296.0], ["M9", 350.0, 300.0], ["M9", 350.0, 304.0], ["M9", 350.0, 308.0],
    ["M9", 400.0, 292.0], ["M9", 400.0, 296.0], ["M9", 400.0, 300.0], ["M9", 400.0, 304.0], ["M9", 400.0, 308.0],
    ["M9", 450.0, 292.0], ["M9", 450.0, 296.0], ["M9", 450.0, 300.0], ["M9", 450.0, 304.0], ["M9", 450.0, 308.0],
    ["M9", 500.0, 292.0], ["M9", 500.0, 296.0], ["M9", 500.0, 300.0], ["M9", 500.0, 304.0], ["M9", 500.0, 308.0],
    ["M9", 550.0, 292.0], ["M9", 550.0, 296.0], ["M9", 550.0, 300.0], ["M9", 550.0, 304.0], ["M9", 550.0, 308.0],
    ["M9", 50.0, 342.0], ["M9", 50.0, 346.0], ["M9", 50.0, 350.0], ["M9", 50.0, 354.0], ["M9", 50.0, 358.0],
    ["M9", 100.0, 342.0], ["M9", 100.0, 346.0], ["M9", 100.0, 350.0], ["M9", 100.0, 354.0], ["M9", 100.0, 358.0],
    ["M9", 150.0, 342.0], ["M9", 150.0, 346.0], ["M9", 150.0, 350.0], ["M9", 150.0, 354.0], ["M9", 150.0, 358.0],
    ["M9", 200.0, 342.0], ["M9", 200.0, 346.0], ["M9", 200.0, 350.0], ["M9", 200.0, 354.0], ["M9", 200.0, 358.0],
    ["M9", 250.0, 342.0], ["M9", 250.0, 346.0], ["M9", 250.0, 350.0], ["M9", 250.0, 354.0], ["M9", 250.0, 358.0],
    ["M9", 300.0, 342.0], ["M9", 300.0, 346.0], ["M9", 300.0, 350.0], ["M9", 300.0, 354.0], ["M9", 300.0, 358.0],
    ["M9", 350.0, 342.0], ["M9", 350.0, 346.0], ["M9", 350.0, 350.0], ["M9", 350.0, 354.0], ["M9", 350.0, 358.0],
    ["M9", 400.0, 342.0], ["M9", 400.0, 346.0], ["M9", 400.0, 350.0], ["M9", 400.0, 354.0], ["M9", 400.0, 358.0],
    ["M9", 450.0, 342.0], ["M9", 450.0, 346.0], ["M9", 450.0, 350.0], ["M9", 450.0, 354.0], ["M9", 450.0, 358.0],
    ["M9", 500.0, 342.0], ["M9", 500.0, 346.0], ["M9", 500.0, 350.0], ["M9", 500.0, 354.0], ["M9", 500.0, 358.0],
    ["M9", 550.0, 342.0], ["M9", 550.0, 346.0], ["M9", 550.0, 350.0], ["M9", 550.0, 354.0], ["M9", 550.0, 358.0],
    ["M9", 50.0, 392.0], ["M9", 50.0, 396.0], ["M9", 50.0, 400.0], ["M9", 50.0, 404.0], ["M9", 50.0, 408.0],
    ["M9", 100.0, 392.0], ["M9", 100.0, 396.0], ["M9", 100.0, 400.0], ["M9", 100.0, 404.0], ["M9", 100.0, 408.0],
    ["M9", 150.0, 392.0], ["M9", 150.0, 396.0], ["M9", 150.0, 400.0], ["M9", 150.0, 404.0], ["M9", 150.0, 408.0],
    ["M9", 200.0, 392.0], ["M9", 200.0, 396.0], ["M9", 200.0, 400.0], ["M9", 200.0, 404.0], ["M9", 200.0, 408.0],
    ["M9", 250.0, 392.0], ["M9", 250.0, 396.0], ["M9", 250.0, 400.0], ["M9", 250.0, 404.0], ["M9", 250.0, 408.0],
    ["M9", 300.0, 392.0], ["M9", 300.0, 396.0], ["M9", 300.0, 400.0], ["M9", 300.0, 404.0], ["M9", 300.0, 408.0],
    ["M9", 350.0, 392.0], ["M9", 350.0, 396.0], ["M9", 350.0, 400.0], ["M9", 350.0, 404.0], ["M9", 350.0, 408.0],
    ["M9", 400.0, 392.0], ["M9", 400.0, 396.0], ["M9", 400.0, 400.0], ["M9", 400.0, 404.0], ["M9", 400.0, 408.0],
    ["M9", 450.0, 392.0], ["M9", 450.0, 396.0], ["M9", 450.0, 400.0], ["M9", 450.0, 404.0], ["M9", 450.0, 408.0],
    ["M9", 500.0, 392.0], ["M9", 500.0, 396.0], ["M9", 500.0, 400.0], ["M9", 500.0, 404.0], ["M9", 500.0, 408.0],
    ["M9", 550.0, 392.0], ["M9", 550.0, 396.0], ["M9", 550.0, 400.0], ["M9", 550.0, 404.0], ["M9", 550.0, 408.0],
    ["M9", 50.0, 442.0], ["M9", 50.0, 446.0], ["M9", 50.0, 450.0], ["M9", 50.0, 454.0], ["M9", 50.0, 458.0],
    ["M9", 100.0, 442.0], ["M9", 100.0, 446.0], ["M9", 100.0, 450.0], ["M9", 100.0, 454.0], ["M9", 100.0, 458.0],
    ["M9", 150.0, 442.0], ["M9", 150.0, 446.0], ["M9", 150.0, 450.0], ["M9", 150.0, 454.0], ["M9", 150.0, 458.0],
    ["M9", 200.0, 442.0], ["M9", 200.0, 446.0], ["M9", 200.0, 450.0], ["M9", 200.0, 454.0], ["M9", 200.0, 458.0],
    ["M9", 250.0, 442.0], ["M9", 250.0, 446.0], ["M9", 250.0, 450.0], ["M9", 250.0, 454.0], ["M9", 250.0, 458.0],
    ["M9", 300.0, 442.0], ["M9", 300.0, 446.0], ["M9", 300.0, 450.0], ["M9", 300.0, 454.0], ["M9", 300.0, 458.0],
    ["M9", 350.0, 442.0], ["M9", 350.0, 446.0], ["M9", 350.0, 450.0], ["M9", 350.0, 454.0], ["M9", 350.0, 458.0],
    ["M9", 400.0, 442.0], ["M9", 400.0, 446.0], ["M9", 400.0, 450.0], ["M9", 400.0, 454.0], ["M9", 400.0, 458.0],
    ["M9", 450.0, 442.0], ["M9", 450.0, 446.0], ["M9", 450.0, 450.0], ["M9", 450.0, 454.0], ["M9", 450.0, 458.0],
    ["M9", 500.0, 442.0], ["M9", 500.0, 446.0], ["M9", 500.0, 450.0], ["M9", 500.0, 454.0], ["M9", 500.0, 458.0],
    ["M9", 550.0, 442.0], ["M9", 550.0, 446.0], ["M9", 550.0, 450.0], ["M9", 550.0, 454.0], ["M9", 550.0, 458.0],
]
