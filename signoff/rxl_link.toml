include = "signoff/rxl_link.limits.toml"
design = "designs/rxl_link.json"

[files]
synth = "build/rxl_link/synth.v"
odb = "build/rxl_link/final.odb"
gds = "build/rxl_link/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Rate after credit and arrival gaps, items R4-1 and R4-2 of the design review
[[extra_bench]]
top = "rxl_link_credit_gap_tb"
files = ["tb/rxl_tb_pkg.sv", "tb/rxl_link_credit_gap_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=held_word +pool=8 +pairing=0 +seed=1",
    "+test=held_word +pool=8 +pairing=1 +seed=2",
    "+test=held_word +pool=12 +pairing=0 +seed=3",
    "+test=held_word +pool=16 +pairing=1 +seed=4",
    "+test=odd_carry +pool=8 +pairing=0 +seed=1",
    "+test=odd_carry +pool=8 +pairing=1 +seed=2",
    "+test=odd_carry +pool=10 +pairing=1 +seed=3",
    "+test=odd_carry +pool=16 +pairing=0 +seed=4",
]

# Training after the reset message (specification, Link states; interface, Partition ports)
[[extra_bench]]
top = "rxl_link_reset_train_tb"
files = ["tb/rxl_tb_pkg.sv", "tb/rxl_link_reset_train_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+delay=0 +seed=1",
    "+delay=1 +seed=2",
    "+delay=400 +seed=3",
    "+delay=800 +seed=1",
    "+delay=999 +seed=4",
    "+delay=800 +reset_at=1100 +seed=5",
    "+delay=999 +reset_at=1300 +seed=6",
    "+delay=400 +reset_at=200 +seed=7",
]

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
