# rxl_link clock tree and routing settings

# Clock tree
set clock_port lclk
# LVT buffers of one size keep the insertion near 250 ps on M5 wire and the leaves under the 60 ps clock slew.
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40

# SRAM clock gates
# Each drives its macro's 25 fF clock pin alone. ICGx5 in LVT keeps that slew at 55 ps, where the RTL's ICGx1 in RVT
# gave 295 ps and 203 ps of delay at SS.
set macro_gate_cell ICGx5_ASAP7_75t_L

# Early capture flops
# Each lane's capture flops get a buffer, and each four lanes a trunk buffer on the tree net that puts the flops
# about 40 ps ahead of the mean at SS. An earlier capture clock buys hold at FF for less setup at SS than hold cells
# do (specification, section Partition budgets). At 25 ps the PHY inputs missed setup and hold at sign-off (run
# signoff-6); at 75 ps they met both, but the port skew broke its limit (run signoff-7); 40 ps met both (signoff-8).
set capture_ports {phy_rxd*}
set early_clock_ps 40
set early_group 16
set early_trunk_group 4
set early_trunks_per_net 2
set early_trunk_buffer BUFx24_ASAP7_75t_L
set early_buffer BUFx12f_ASAP7_75t_L
set early_reach 80
set early_step_ps 5

# Capture path balance
# Hold delay on each capture path is traded against its setup, one ps at FF for about two at SS.
set balance_ratio 2.0
set balance_target 10
set balance_rounds 6

# The routed clock wires add about 40 ps of insertion at SS over the global route's estimate, and their derates
# take some 10 ps from the capture paths' setup, which the global route stage leaves aside.
set balance_setup_bias 10

# Repair after the tree
set setup_margin 15
set hold_margin 8
set hold_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}

# Slew and capacitance margins of the last repair_design, in percent of the limits
# Routed, the nets of run signoff-8 read 29% more capacitance and slew than their placement estimate (18.3 fF and
# 294 ps against 23.65 fF and 378 ps at SS); the margins cover that.
set design_slew_margin 25
set design_cap_margin 30

# Global route
set route_adjustment 0.25

# Detailed route
set antenna_rounds 3

# Fill
# Each flavor needs fillers of its own implant, so every flavor's are given.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
