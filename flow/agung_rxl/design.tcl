# agung_rxl design

set design agung_rxl
set sdc_func constraints/agung_rxl_func.sdc

# The partition enters as its placed view
set macro_lefs {build/rxl_link/rxl_link.lef}
set macro_libs {build/rxl_link/rxl_link_SS.lib}
