# rxl_link synthesis settings

set rtl_dirs {rtl/common rtl/link}
set synth_blackboxes {}

# Delay target
# ABC maps each stage for 650 ps, which leaves the rest of the 941 ps period for clock to output, setup,
# uncertainty, derates and wires.
set synth_delay_ps 650

# ABC script without its buffering and sizing steps
# The default script ends with buffer, upsize and dnsize for the load in abc.constr. The floorplan takes those
# buffers out again, but they stood in the synthesized area: 2,690 BUFx2 put the starting utilization at 52.9%
# on the frozen outline (run util-1). Placement buffers and sizes for the wires it knows.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,$synth_delay_ps;&put"
