# Legalization for the CI check

source flow/load.tcl
read_db $out/stitched.odb

# Legalize the global placement and join the supplies
detailed_placement
global_connect

file mkdir $out/ci
write_db $out/ci/3_place.odb
