include = "signoff/rxl_link.limits.toml"
name = "rxl_link-eco"
design = "designs/rxl_link.json"

# The kit update's ECO of the frozen partition: banned cells replaced and the wire capacitance of M1 to M7 raised
# by 10% (flow/kit_update.py writes the rules, make kit-update)
[files]
synth = "build/rxl_link/synth.v"
odb = "build/rxl_link_eco/final.odb"
gds = "build/rxl_link_eco/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# Outline, pins, pin order and the clock tree stay those of the frozen partition, which the top's floorplan and views
# assume. Every cell of the frozen partition keeps its place but for these, which the ECO moved:
[frozen]
start = "build/rxl_link/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
    "u_rx_buffer.credits[7]$_SDFFE_PN0P_",  # banned SDFHx1 (SLVT), now SDFHx2 (SLVT), one site wider
    "u_rx_buffer.credits[8]$_SDFFE_PN0P_",  # as above
]
reason = "a banned flop takes the next drive of its function, which is wider than the frozen cell, so legalization moves it by a site; the four-input gates that the ECO splits keep their places, and only their new two-input gates are added"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rxl_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxl_link_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

# Port budgets of the partition, derived from the top's in the specification, section Partition budgets
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [-0.045, 0.662]
output_ns = [0.0, 0.662]

[[timing.port]]
name = "vs_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Boundary registers of the strip sit directly above the partition's north pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which all stand at the top; the partition takes rst_n registered and keeps the port only for the common port list"

# Instances that the ECO changed, against the frozen database (make check-banned holds the banned count at zero)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
