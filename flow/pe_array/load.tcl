# Session load

# Read the previous stage, the slow corner and the constraints
read_db $::env(STAGE_INPUT)
foreach liberty $::env(LIBERTY_SLOW) {
    read_liberty $liberty
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
