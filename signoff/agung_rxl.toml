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

# Register access that meets lrst_n (interface, Requests that meet and Resets), and an lrst_n pulse between two
# lclk edges in test mode (interface, the test_mode paragraph under Top ports)
[[extra_bench]]
top = "agung_rxl_reset_access_tb"
files = ["tb/rxl_tb_pkg.sv", "tb/agung_rxl_reset_access_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+seed=1",
    "+seed=2",
    "+seed=3",
    "+test_mode_pulse +seed=1",
    "+test_mode_pulse +seed=2",
    "+test_mode_pulse +seed=3",
]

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

# The register port samples lrst_n on rclk (interface, Resets), to hold back an acknowledge across the link reset
[[crossing]]
scheme = "synchroniser"
from = ["lrst_n"]
to = ["u_register_port.u_link_live_sync.sync_stage1"]
modes = ["func"]
reason = "lrst_n is data to the register port's two-flop synchronizer on rclk; its output link_live decides whether request, rp_ack and rp_rdata complete a request, and sets link_reset_seen"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchronizer in each domain"

# Register port (specification, register block): the request and acknowledge flags cross through two-flop
# synchronizers, and the address, data and read data are held behind them
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_access.acknowledge"]
reason = "request and acknowledge flags of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data"]
to = ["u_register_access.access_write", "u_register_access.access_address", "u_register_access.access_data"]
reason = "request held in rclk registers from launch until the acknowledge returns; the link side takes it on the synchronized request flag"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.read_data"]
to = ["u_register_port.rp_rdata"]
reason = "read data held in lclk registers with no reset; the register port takes it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]",
         "rp_wdata[31]", "rp_wdata[2]", "rp_wdata[3]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]"]
reason = "write data bits outside the LCTRL fields, which no register holds (specification, register block)"

# Scan ports in functional mode take the budget of their edge: the partitions' chains (scan_in[0] to [63]) sit on the
# north edge with the switch ports (425 ps), the top's link clock chains (scan_in[64] to [71]) on the east edge with
# the token return (375 ps), and the register clock chain (scan_in[72]) with the register port (4 ns). The entry holds
# the least of these; the SDC gives each its own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Scan shift at 10 ns: every port is a tester port with 4 ns on either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Micro-bumps on the M9 straps, 50 um apart on each rail, VDD and VSS alternating every 25 um
[power]
sources.VDD = [
    ["M9", 50.28, 17.5], ["M9", 50.28, 67.5], ["M9", 50.28, 117.5], ["M9", 100.28, 17.5], ["M9", 100.28, 67.5], ["M9", 100.28, 117.5],
    ["M9", 150.28, 17.5], ["M9", 150.28, 67.5], ["M9", 150.28, 117.5], ["M9", 200.28, 17.5], ["M9", 200.28, 67.5], ["M9", 200.28, 117.5],
    ["M9", 250.28, 17.5], ["M9", 250.28, 67.5], ["M9", 250.28, 117.5], ["M9", 300.28, 17.5], ["M9", 300.28, 67.5], ["M9", 300.28, 117.5],
    ["M9", 350.28, 17.5], ["M9", 350.28, 67.5], ["M9", 350.28, 117.5], ["M9", 400.28, 17.5], ["M9", 400.28, 67.5], ["M9", 400.28, 117.5],
    ["M9", 450.28, 17.5], ["M9", 450.28, 67.5], ["M9", 450.28, 117.5], ["M9", 500.28, 17.5], ["M9", 500.28, 67.5], ["M9", 500.28, 117.5],
    ["M9", 550.28, 17.5], ["M9", 550.28, 67.5], ["M9", 550.28, 117.5], ["M9", 600.28, 17.5], ["M9", 600.28, 67.5], ["M9", 600.28, 117.5],
    ["M9", 650.28, 17.5], ["M9", 650.28, 67.5], ["M9", 650.28, 117.5], ["M9", 700.28, 17.5], ["M9", 700.28, 67.5], ["M9", 700.28, 117.5],
    ["M9", 750.28, 17.5], ["M9", 750.28, 67.5], ["M9", 750.28, 117.5], ["M9", 800.28, 17.5], ["M9", 800.28, 67.5], ["M9", 800.28, 117.5],
    ["M9", 850.28, 17.5], ["M9", 850.28, 67.5], ["M9", 850.28, 117.5], ["M9", 900.28, 17.5], ["M9", 900.28, 67.5], ["M9", 900.28, 117.5],
    ["M9", 950.28, 17.5], ["M9", 950.28, 67.5], ["M9", 950.28, 117.5],
]
sources.VSS = [
    ["M9", 25.28, 17.5], ["M9", 25.28, 67.5], ["M9", 25.28, 117.5], ["M9", 75.28, 17.5], ["M9", 75.28, 67.5], ["M9", 75.28, 117.5],
    ["M9", 125.28, 17.5], ["M9", 125.28, 67.5], ["M9", 125.28, 117.5], ["M9", 175.28, 17.5], ["M9", 175.28, 67.5], ["M9", 175.28, 117.5],
    ["M9", 225.28, 17.5], ["M9", 225.28, 67.5], ["M9", 225.28, 117.5], ["M9", 275.28, 17.5], ["M9", 275.28, 67.5], ["M9", 275.28, 117.5],
    ["M9", 325.28, 17.5], ["M9", 325.28, 67.5], ["M9", 325.28, 117.5], ["M9", 375.28, 17.5], ["M9", 375.28, 67.5], ["M9", 375.28, 117.5],
    ["M9", 425.28, 17.5], ["M9", 425.28, 67.5], ["M9", 425.28, 117.5], ["M9", 475.28, 17.5], ["M9", 475.28, 67.5], ["M9", 475.28, 117.5],
    ["M9", 525.28, 17.5], ["M9", 525.28, 67.5], ["M9", 525.28, 117.5], ["M9", 575.28, 17.5], ["M9", 575.28, 67.5], ["M9", 575.28, 117.5],
    ["M9", 625.28, 17.5], ["M9", 625.28, 67.5], ["M9", 625.28, 117.5], ["M9", 675.28, 17.5], ["M9", 675.28, 67.5], ["M9", 675.28, 117.5],
    ["M9", 725.28, 17.5], ["M9", 725.28, 67.5], ["M9", 725.28, 117.5], ["M9", 775.28, 17.5], ["M9", 775.28, 67.5], ["M9", 775.28, 117.5],
    ["M9", 825.28, 17.5], ["M9", 825.28, 67.5], ["M9", 825.28, 117.5], ["M9", 875.28, 17.5], ["M9", 875.28, 67.5], ["M9", 875.28, 117.5],
    ["M9", 925.28, 17.5], ["M9", 925.28, 67.5], ["M9", 925.28, 117.5], ["M9", 975.28, 17.5], ["M9", 975.28, 67.5], ["M9", 975.28, 117.5],
]
