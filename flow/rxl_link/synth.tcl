# rxl_link synthesis settings

set rtl_dirs {rtl/common rtl/link}
set synth_blackboxes {}

# Delay target
# ABC maps each stage for 650 ps, which leaves the rest of the 941 ps period for clock to output, setup,
# uncertainty, derates and wires.
set synth_delay_ps 650
