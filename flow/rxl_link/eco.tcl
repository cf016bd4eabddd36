# rxl_link timing ECO settings

# Margins on the routed database, in ps
# The sign-off run's slack has matched the flow's own final report to 0.1 ps, so small margins suffice.
set eco_setup_margin 4
set eco_hold_margin 7
set eco_rounds 8
