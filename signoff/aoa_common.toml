[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL until then"

[[macro]]
name = "fakeram_256x64"

# Crossings: each handshake level enters a two-stage synchronizer, and the words beside it are held while it is up.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req*", "u_ring_node.stat_req*", "u_config_cdc.cfg_ack*", "u_config_cdc.stat_ack*"]
reason = "levels of the configuration and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed*"]
reason = "committed registers, held while the request is up, copied by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.stat_snapshot*"]
reason = "status snapshot, held while the status acknowledge is up, copied by the ring on the synchronized acknowledge"
