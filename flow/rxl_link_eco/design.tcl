# rxl_link under the kit update

source flow/rxl_link/design.tcl
source flow/kit_eco.tcl
