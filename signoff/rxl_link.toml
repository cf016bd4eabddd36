include = "signoff/rxl_link.limits.toml"
design = "designs/rxl_link.json"

[files]
synth = "build/rxl_link/synth.v"
odb = "build/rxl_link/final.odb"
gds = "build/rxl_link/final.gds"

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
