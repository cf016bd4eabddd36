# agung_rxl under the kit update

source flow/agung_rxl/design.tcl
source flow/kit_eco.tcl
