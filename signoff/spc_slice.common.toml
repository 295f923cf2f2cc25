# ============================================================================
# spc_slice.common.toml : slice sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# Derived in constraints/spc_slice.func.sdc and spc_slice.shift.sdc

# Record, sequence and quad links, registered in the spine
[[timing.port]]
name      = ["rst_n", "rec_*", "seq_*", "quad_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.430]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Ring reset, from the spine's reset pipeline
[[timing.port]]
name     = ["ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

# Ring flit, from slice to slice
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.650]
output_ns = [0.0, 2.630]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Clocks and scan in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.650]
output_ns = [0.0, 6.630]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_node.dirty*", "*u_ring_node.load_ack*", "*u_ring_node.snap_req*"]
reason = "ring to core handshake bits, each through spc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_node.load_req*", "*u_ring_node.snap_ack*"]
reason = "core to ring handshake bits, each through spc_sync"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node.cfg_held*"]
reason = "held configuration, copied by the core once the load acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node.status_held*"]
reason = "held status snapshot, copied by the ring once the snapshot acknowledge is synchronized"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "rec_record[16]", "rec_record[71]", "rec_record[72]", "rec_record[73]", "rec_record[74]", "rec_record[75]",
    "rec_record[76]", "rec_record[77]", "rec_record[78]", "rec_record[79]", "rec_record[80]", "rec_record[81]",
    "rec_record[82]", "rec_record[83]", "rec_record[84]", "rec_record[85]", "rec_record[86]", "rec_record[87]",
    "rec_record[88]", "rec_record[89]", "rec_record[90]", "rec_record[91]", "rec_record[92]", "rec_record[93]",
    "rec_record[94]", "rec_record[95]", "rec_record[96]", "rec_record[97]", "rec_record[98]", "rec_record[99]",
    "rec_record[100]", "rec_record[101]", "rec_record[102]", "rec_record[103]", "rec_record[104]", "rec_record[105]",
    "rec_record[106]", "rec_record[107]", "rec_record[108]", "rec_record[109]", "rec_record[110]", "rec_record[111]",
    "rec_record[112]", "rec_record[113]", "rec_record[114]", "rec_record[115]", "rec_record[116]", "rec_record[117]",
    "rec_record[118]", "rec_record[119]", "rec_record[120]", "rec_record[121]", "rec_record[122]", "rec_record[123]",
    "rec_record[124]", "rec_record[125]", "rec_record[126]", "rec_record[127]"
]
reason = "record bits 127 to 71 are reserved, and the last flag is used only by the top's sequence tracker"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
