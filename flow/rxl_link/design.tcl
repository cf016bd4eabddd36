# rxl_link design

set design rxl_link
set sdc_func constraints/rxl_link_func.sdc
set macro_lefs [list $sram_lef]
set macro_libs [list $sram_lib]
