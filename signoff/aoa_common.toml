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

# Bump pads of each supply, 50 um apart along both axes and 16 um wide, as points on the M9 straps under each pad.
[power]
sources.VDD = [
  ["M9", 5.368, 7.167],
  ["M9", 5.368, 12.500],
  ["M9", 5.368, 17.833],
  ["M9", 10.744, 7.167],
  ["M9", 10.744, 12.500],
  ["M9", 10.744, 17.833],
  ["M9", 16.120, 7.167],
  ["M9", 16.120, 12.500],
  ["M9", 16.120, 17.833],
  ["M9", 5.368, 57.167],
  ["M9", 5.368, 62.500],
  ["M9", 5.368, 67.833],
  ["M9", 10.744, 57.167],
  ["M9", 10.744, 62.500],
  ["M9", 10.744, 67.833],
  ["M9", 16.120, 57.167],
  ["M9", 16.120, 62.500],
  ["M9", 16.120, 67.833],
  ["M9", 5.368, 107.167],
  ["M9", 5.368, 112.500],
  ["M9", 5.368, 117.833],
  ["M9", 10.744, 107.167],
  ["M9", 10.744, 112.500],
  ["M9", 10.744, 117.833],
  ["M9", 16.120, 107.167],
  ["M9", 16.120, 112.500],
  ["M9", 16.120, 117.833],
  ["M9", 32.248, 32.167],
  ["M9", 32.248, 37.500],
  ["M9", 32.248, 42.833],
  ["M9", 37.624, 32.167],
  ["M9", 37.624, 37.500],
  ["M9", 37.624, 42.833],
  ["M9", 43.000, 32.167],
  ["M9", 43.000, 37.500],
  ["M9", 43.000, 42.833],
  ["M9", 32.248, 82.167],
  ["M9", 32.248, 87.500],
  ["M9", 32.248, 92.833],
  ["M9", 37.624, 82.167],
  ["M9", 37.624, 87.500],
  ["M9", 37.624, 92.833],
  ["M9", 43.000, 82.167],
  ["M9", 43.000, 87.500],
  ["M9", 43.000, 92.833],
  ["M9", 32.248, 132.167],
  ["M9", 32.248, 137.500],
  ["M9", 37.624, 132.167],
  ["M9", 37.624, 137.500],
  ["M9", 43.000, 132.167],
  ["M9", 43.000, 137.500],
  ["M9", 59.128, 7.167],
  ["M9", 59.128, 12.500],
  ["M9", 59.128, 17.833],
  ["M9", 64.504, 7.167],
  ["M9", 64.504, 12.500],
  ["M9", 64.504, 17.833],
  ["M9", 69.880, 7.167],
  ["M9", 69.880, 12.500],
  ["M9", 69.880, 17.833],
  ["M9", 59.128, 57.167],
  ["M9", 59.128, 62.500],
  ["M9", 59.128, 67.833],
  ["M9", 64.504, 57.167],
  ["M9", 64.504, 62.500],
  ["M9", 64.504, 67.833],
  ["M9", 69.880, 57.167],
  ["M9", 69.880, 62.500],
  ["M9", 69.880, 67.833],
  ["M9", 59.128, 107.167],
  ["M9", 59.128, 112.500],
  ["M9", 59.128, 117.833],
  ["M9", 64.504, 107.167],
  ["M9", 64.504, 112.500],
  ["M9", 64.504, 117.833],
  ["M9", 69.880, 107.167],
  ["M9", 69.880, 112.500],
  ["M9", 69.880, 117.833],
  ["M9", 80.632, 32.167],
  ["M9", 80.632, 37.500],
  ["M9", 80.632, 42.833],
  ["M9", 86.008, 32.167],
  ["M9", 86.008, 37.500],
  ["M9", 86.008, 42.833],
  ["M9", 91.384, 32.167],
  ["M9", 91.384, 37.500],
  ["M9", 91.384, 42.833],
  ["M9", 80.632, 82.167],
  ["M9", 80.632, 87.500],
  ["M9", 80.632, 92.833],
  ["M9", 86.008, 82.167],
  ["M9", 86.008, 87.500],
  ["M9", 86.008, 92.833],
  ["M9", 91.384, 82.167],
  ["M9", 91.384, 87.500],
  ["M9", 91.384, 92.833],
  ["M9", 80.632, 132.167],
  ["M9", 80.632, 137.500],
  ["M9", 86.008, 132.167],
  ["M9", 86.008, 137.500],
  ["M9", 91.384, 132.167],
  ["M9", 91.384, 137.500],
  ["M9", 107.512, 7.167],
  ["M9", 107.512, 12.500],
  ["M9", 107.512, 17.833],
  ["M9", 112.888, 7.167],
  ["M9", 112.888, 12.500],
  ["M9", 112.888, 17.833],
  ["M9", 118.264, 7.167],
  ["M9", 118.264, 12.500],
  ["M9", 118.264, 17.833],
  ["M9", 107.512, 57.167],
  ["M9", 107.512, 62.500],
  ["M9", 107.512, 67.833],
  ["M9", 112.888, 57.167],
  ["M9", 112.888, 62.500],
  ["M9", 112.888, 67.833],
  ["M9", 118.264, 57.167],
  ["M9", 118.264, 62.500],
  ["M9", 118.264, 67.833],
  ["M9", 107.512, 107.167],
  ["M9", 107.512, 112.500],
  ["M9", 107.512, 117.833],
  ["M9", 112.888, 107.167],
  ["M9", 112.888, 112.500],
  ["M9", 112.888, 117.833],
  ["M9", 118.264, 107.167],
  ["M9", 118.264, 112.500],
  ["M9", 118.264, 117.833],
  ["M9", 134.392, 32.167],
  ["M9", 134.392, 37.500],
  ["M9", 134.392, 42.833],
  ["M9", 139.768, 32.167],
  ["M9", 139.768, 37.500],
  ["M9", 139.768, 42.833],
  ["M9", 145.144, 32.167],
  ["M9", 145.144, 37.500],
  ["M9", 145.144, 42.833],
  ["M9", 134.392, 82.167],
  ["M9", 134.392, 87.500],
  ["M9", 134.392, 92.833],
  ["M9", 139.768, 82.167],
  ["M9", 139.768, 87.500],
  ["M9", 139.768, 92.833],
  ["M9", 145.144, 82.167],
  ["M9", 145.144, 87.500],
  ["M9", 145.144, 92.833],
  ["M9", 134.392, 132.167],
  ["M9", 134.392, 137.500],
  ["M9", 139.768, 132.167],
  ["M9", 139.768, 137.500],
  ["M9", 145.144, 132.167],
  ["M9", 145.144, 137.500],
  ["M9", 155.896, 7.167],
  ["M9", 155.896, 12.500],
  ["M9", 155.896, 17.833],
  ["M9", 161.272, 7.167],
  ["M9", 161.272, 12.500],
  ["M9", 161.272, 17.833],
  ["M9", 166.648, 7.167],
  ["M9", 166.648, 12.500],
  ["M9", 166.648, 17.833],
  ["M9", 155.896, 57.167],
  ["M9", 155.896, 62.500],
  ["M9", 155.896, 67.833],
  ["M9", 161.272, 57.167],
  ["M9", 161.272, 62.500],
  ["M9", 161.272, 67.833],
  ["M9", 166.648, 57.167],
  ["M9", 166.648, 62.500],
  ["M9", 166.648, 67.833],
  ["M9", 155.896, 107.167],
  ["M9", 155.896, 112.500],
  ["M9", 155.896, 117.833],
  ["M9", 161.272, 107.167],
  ["M9", 161.272, 112.500],
  ["M9", 161.272, 117.833],
  ["M9", 166.648, 107.167],
  ["M9", 166.648, 112.500],
  ["M9", 166.648, 117.833],
  ["M9", 182.776, 32.167],
  ["M9", 182.776, 37.500],
  ["M9", 182.776, 42.833],
  ["M9", 188.152, 32.167],
  ["M9", 188.152, 37.500],
  ["M9", 188.152, 42.833],
  ["M9", 193.528, 32.167],
  ["M9", 193.528, 37.500],
  ["M9", 193.528, 42.833],
  ["M9", 182.776, 82.167],
  ["M9", 182.776, 87.500],
  ["M9", 182.776, 92.833],
  ["M9", 188.152, 82.167],
  ["M9", 188.152, 87.500],
  ["M9", 188.152, 92.833],
  ["M9", 193.528, 82.167],
  ["M9", 193.528, 87.500],
  ["M9", 193.528, 92.833],
  ["M9", 182.776, 132.167],
  ["M9", 182.776, 137.500],
  ["M9", 188.152, 132.167],
  ["M9", 188.152, 137.500],
  ["M9", 193.528, 132.167],
  ["M9", 193.528, 137.500],
]
sources.VSS = [
  ["M9", 8.056, 32.167],
  ["M9", 8.056, 37.500],
  ["M9", 8.056, 42.833],
  ["M9", 13.432, 32.167],
  ["M9", 13.432, 37.500],
  ["M9", 13.432, 42.833],
  ["M9", 18.808, 32.167],
  ["M9", 18.808, 37.500],
  ["M9", 18.808, 42.833],
  ["M9", 8.056, 82.167],
  ["M9", 8.056, 87.500],
  ["M9", 8.056, 92.833],
  ["M9", 13.432, 82.167],
  ["M9", 13.432, 87.500],
  ["M9", 13.432, 92.833],
  ["M9", 18.808, 82.167],
  ["M9", 18.808, 87.500],
  ["M9", 18.808, 92.833],
  ["M9", 8.056, 132.167],
  ["M9", 8.056, 137.500],
  ["M9", 13.432, 132.167],
  ["M9", 13.432, 137.500],
  ["M9", 18.808, 132.167],
  ["M9", 18.808, 137.500],
  ["M9", 29.560, 7.167],
  ["M9", 29.560, 12.500],
  ["M9", 29.560, 17.833],
  ["M9", 34.936, 7.167],
  ["M9", 34.936, 12.500],
  ["M9", 34.936, 17.833],
  ["M9", 40.312, 7.167],
  ["M9", 40.312, 12.500],
  ["M9", 40.312, 17.833],
  ["M9", 29.560, 57.167],
  ["M9", 29.560, 62.500],
  ["M9", 29.560, 67.833],
  ["M9", 34.936, 57.167],
  ["M9", 34.936, 62.500],
  ["M9", 34.936, 67.833],
  ["M9", 40.312, 57.167],
  ["M9", 40.312, 62.500],
  ["M9", 40.312, 67.833],
  ["M9", 29.560, 107.167],
  ["M9", 29.560, 112.500],
  ["M9", 29.560, 117.833],
  ["M9", 34.936, 107.167],
  ["M9", 34.936, 112.500],
  ["M9", 34.936, 117.833],
  ["M9", 40.312, 107.167],
  ["M9", 40.312, 112.500],
  ["M9", 40.312, 117.833],
  ["M9", 56.440, 32.167],
  ["M9", 56.440, 37.500],
  ["M9", 56.440, 42.833],
  ["M9", 61.816, 32.167],
  ["M9", 61.816, 37.500],
  ["M9", 61.816, 42.833],
  ["M9", 67.192, 32.167],
  ["M9", 67.192, 37.500],
  ["M9", 67.192, 42.833],
  ["M9", 56.440, 82.167],
  ["M9", 56.440, 87.500],
  ["M9", 56.440, 92.833],
  ["M9", 61.816, 82.167],
  ["M9", 61.816, 87.500],
  ["M9", 61.816, 92.833],
  ["M9", 67.192, 82.167],
  ["M9", 67.192, 87.500],
  ["M9", 67.192, 92.833],
  ["M9", 56.440, 132.167],
  ["M9", 56.440, 137.500],
  ["M9", 61.816, 132.167],
  ["M9", 61.816, 137.500],
  ["M9", 67.192, 132.167],
  ["M9", 67.192, 137.500],
  ["M9", 83.320, 7.167],
  ["M9", 83.320, 12.500],
  ["M9", 83.320, 17.833],
  ["M9", 88.696, 7.167],
  ["M9", 88.696, 12.500],
  ["M9", 88.696, 17.833],
  ["M9", 94.072, 7.167],
  ["M9", 94.072, 12.500],
  ["M9", 94.072, 17.833],
  ["M9", 83.320, 57.167],
  ["M9", 83.320, 62.500],
  ["M9", 83.320, 67.833],
  ["M9", 88.696, 57.167],
  ["M9", 88.696, 62.500],
  ["M9", 88.696, 67.833],
  ["M9", 94.072, 57.167],
  ["M9", 94.072, 62.500],
  ["M9", 94.072, 67.833],
  ["M9", 83.320, 107.167],
  ["M9", 83.320, 112.500],
  ["M9", 83.320, 117.833],
  ["M9", 88.696, 107.167],
  ["M9", 88.696, 112.500],
  ["M9", 88.696, 117.833],
  ["M9", 94.072, 107.167],
  ["M9", 94.072, 112.500],
  ["M9", 94.072, 117.833],
  ["M9", 104.824, 32.167],
  ["M9", 104.824, 37.500],
  ["M9", 104.824, 42.833],
  ["M9", 110.200, 32.167],
  ["M9", 110.200, 37.500],
  ["M9", 110.200, 42.833],
  ["M9", 115.576, 32.167],
  ["M9", 115.576, 37.500],
  ["M9", 115.576, 42.833],
  ["M9", 104.824, 82.167],
  ["M9", 104.824, 87.500],
  ["M9", 104.824, 92.833],
  ["M9", 110.200, 82.167],
  ["M9", 110.200, 87.500],
  ["M9", 110.200, 92.833],
  ["M9", 115.576, 82.167],
  ["M9", 115.576, 87.500],
  ["M9", 115.576, 92.833],
  ["M9", 104.824, 132.167],
  ["M9", 104.824, 137.500],
  ["M9", 110.200, 132.167],
  ["M9", 110.200, 137.500],
  ["M9", 115.576, 132.167],
  ["M9", 115.576, 137.500],
  ["M9", 131.704, 7.167],
  ["M9", 131.704, 12.500],
  ["M9", 131.704, 17.833],
  ["M9", 137.080, 7.167],
  ["M9", 137.080, 12.500],
  ["M9", 137.080, 17.833],
  ["M9", 142.456, 7.167],
  ["M9", 142.456, 12.500],
  ["M9", 142.456, 17.833],
  ["M9", 131.704, 57.167],
  ["M9", 131.704, 62.500],
  ["M9", 131.704, 67.833],
  ["M9", 137.080, 57.167],
  ["M9", 137.080, 62.500],
  ["M9", 137.080, 67.833],
  ["M9", 142.456, 57.167],
  ["M9", 142.456, 62.500],
  ["M9", 142.456, 67.833],
  ["M9", 131.704, 107.167],
  ["M9", 131.704, 112.500],
  ["M9", 131.704, 117.833],
  ["M9", 137.080, 107.167],
  ["M9", 137.080, 112.500],
  ["M9", 137.080, 117.833],
  ["M9", 142.456, 107.167],
  ["M9", 142.456, 112.500],
  ["M9", 142.456, 117.833],
  ["M9", 158.584, 32.167],
  ["M9", 158.584, 37.500],
  ["M9", 158.584, 42.833],
  ["M9", 163.960, 32.167],
  ["M9", 163.960, 37.500],
  ["M9", 163.960, 42.833],
  ["M9", 169.336, 32.167],
  ["M9", 169.336, 37.500],
  ["M9", 169.336, 42.833],
  ["M9", 158.584, 82.167],
  ["M9", 158.584, 87.500],
  ["M9", 158.584, 92.833],
  ["M9", 163.960, 82.167],
  ["M9", 163.960, 87.500],
  ["M9", 163.960, 92.833],
  ["M9", 169.336, 82.167],
  ["M9", 169.336, 87.500],
  ["M9", 169.336, 92.833],
  ["M9", 158.584, 132.167],
  ["M9", 158.584, 137.500],
  ["M9", 163.960, 132.167],
  ["M9", 163.960, 137.500],
  ["M9", 169.336, 132.167],
  ["M9", 169.336, 137.500],
  ["M9", 180.088, 7.167],
  ["M9", 180.088, 12.500],
  ["M9", 180.088, 17.833],
  ["M9", 185.464, 7.167],
  ["M9", 185.464, 12.500],
  ["M9", 185.464, 17.833],
  ["M9", 190.840, 7.167],
  ["M9", 190.840, 12.500],
  ["M9", 190.840, 17.833],
  ["M9", 180.088, 57.167],
  ["M9", 180.088, 62.500],
  ["M9", 180.088, 67.833],
  ["M9", 185.464, 57.167],
  ["M9", 185.464, 62.500],
  ["M9", 185.464, 67.833],
  ["M9", 190.840, 57.167],
  ["M9", 190.840, 62.500],
  ["M9", 190.840, 67.833],
  ["M9", 180.088, 107.167],
  ["M9", 180.088, 112.500],
  ["M9", 180.088, 117.833],
  ["M9", 185.464, 107.167],
  ["M9", 185.464, 112.500],
  ["M9", 185.464, 117.833],
  ["M9", 190.840, 107.167],
  ["M9", 190.840, 112.500],
  ["M9", 190.840, 117.833],
]
