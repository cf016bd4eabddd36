include = "signoff/agung_rxl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/agung_rxl/synth.v"
odb = "build/agung_rxl/final.odb"
gds = "build/agung_rxl/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "rxl_link"
lef = "build/rxl_link/views/rxl_link.lef"
gds = "build/rxl_link/final.gds"
lib = { slow = "build/rxl_link/views/rxl_link_SS.lib", typical = "build/rxl_link/views/rxl_link_TT.lib", fast = "build/rxl_link/views/rxl_link_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/agung_rxl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agung_rxl_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchronizer in each domain"

# Scan ports in functional mode sit on the north edge with the switch ports and take their budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Scan shift at 10 ns: every port is a tester port with 4 ns on either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
