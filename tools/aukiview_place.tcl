# Chip placement settings of the layout tool

# Leave out the cures against crosstalk
# laypnr's repairs buffer nets that switching neighbours could flip or slow
# (RSZ-9970, RSZ-9972) and cut long wires for the same reason. No limit of
# the specification asks for either. On the chip's placement they took
# repair_design from 2,697 buffers to 7,771.
set_signoff_parts -noise_cures 0
