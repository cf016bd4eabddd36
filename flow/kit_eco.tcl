# Kit update settings of an ECO level

# Banned cells, their replacements and the raised RC, as flow/kit_update.py derives them from the kit
set kit_update_dir build/kit_update
source $kit_update_dir/kit_update.tcl
set rc_script $kit_update_dir/setRC.tcl
set kit_rules $kit_update_dir/rcx_patterns.rules

# Frozen database of the level
set frozen build/[regsub {_eco$} $level {}]

# Setup margin of the repair ahead of the ECO's route, over the level's ECO margin, in ps
# The new gates' wires are unknown until they are routed: on rxl_link, paths repaired to +3.7 ps came out at -0.1 ps
# after routing, and the flavor swaps after it cannot take a path whose slowest cell is an LVT scan flop of the
# smallest size, whose SLVT twin is banned.
set kit_route_margin 8

# Port skew at SS that the ECO leaves to a capture lane, in ps
# The sign-off's limit is 47.05 ps. The step runs ahead of the route, and sign-off read lane 2 of run kit-eco-5 1.1 ps
# further ahead than the step does, so 2.5 ps are held back.
set kit_port_skew_ps 44.5

# Lane clock buffers that the port-skew step may take, and the hold at FF that it must leave on the lane's flops, in ps
# In run kit-eco-5 sign-off read lane 2's capture paths at +7.0 ps of setup at SS and +2.7 ps of hold at FF, so a
# later lane clock has setup to spare, and the flavor swaps after the route take its hold back up where setup allows.
# At 1 ps lanes 0 and 1 stopped 0.1 ps short of the port-skew limit (run clean-2); at 0.5 ps they took BUFx12 and
# sign-off read the lanes within 45.9 ps and hold at +0.5 ps (run kit-eco-10).
set kit_lane_buffers {BUFx12f BUFx12 BUFx10 BUFx8}
set kit_lane_hold_margin 0.5

# Keep the banned cells out of repair
lappend dont_use {*}$kit_banned

# Leave a cell as it is where a swap asks for a banned master
# The flow's flavor swaps choose masters by name, and an SLVT swap of the smallest scan flop would bring a banned
# cell back.
if {[info commands kit_replace_cell] eq ""} {
    rename replace_cell kit_replace_cell
    proc replace_cell {instance lib_cell} {
        global kit_banned
        set name [lindex [split $lib_cell /] end]
        if {[string match *_p_* $lib_cell]} {
            set name [get_name $lib_cell]
        }
        if {$name in $kit_banned} {
            return 0
        }
        return [kit_replace_cell $instance $lib_cell]
    }
}
