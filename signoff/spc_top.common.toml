# ============================================================================
# spc_top.common.toml : top sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.shift.sdc"]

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
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, through one spc_sync and then the reset pipeline"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset pin, through one spc_sync and then the reset pipeline"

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
    "ge*_record[71]", "ge*_record[72]", "ge*_record[73]", "ge*_record[74]", "ge*_record[75]", "ge*_record[76]",
    "ge*_record[77]", "ge*_record[78]", "ge*_record[79]", "ge*_record[80]", "ge*_record[81]", "ge*_record[82]",
    "ge*_record[83]", "ge*_record[84]", "ge*_record[85]", "ge*_record[86]", "ge*_record[87]", "ge*_record[88]",
    "ge*_record[89]", "ge*_record[90]", "ge*_record[91]", "ge*_record[92]", "ge*_record[93]", "ge*_record[94]",
    "ge*_record[95]", "ge*_record[96]", "ge*_record[97]", "ge*_record[98]", "ge*_record[99]", "ge*_record[100]",
    "ge*_record[101]", "ge*_record[102]", "ge*_record[103]", "ge*_record[104]", "ge*_record[105]", "ge*_record[106]",
    "ge*_record[107]", "ge*_record[108]", "ge*_record[109]", "ge*_record[110]", "ge*_record[111]", "ge*_record[112]",
    "ge*_record[113]", "ge*_record[114]", "ge*_record[115]", "ge*_record[116]", "ge*_record[117]", "ge*_record[118]",
    "ge*_record[119]", "ge*_record[120]", "ge*_record[121]", "ge*_record[122]", "ge*_record[123]", "ge*_record[124]",
    "ge*_record[125]", "ge*_record[126]", "ge*_record[127]"
]
reason = "record bits 127 to 71 are reserved and ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched after global placement"
