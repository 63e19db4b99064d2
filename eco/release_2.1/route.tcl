source flow/lib/setup.tcl
read_views
read_def $::env(HELD_DEF)

# ROUTING LAYERS
# Metal2 and Metal3 only, with Metal1 and Via1 at the pins, so that the
# change stays on five masks. Every other net is special wiring here and
# the router takes it as it stands.
set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3
global_route -verbose
detailed_route -verbose 1 \
  -output_drc $::env(WORK)/route_drc.rpt

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}
check_antennas -report_file $::env(WORK)/antennas.txt
write_def $::env(OUTPUT)
