# Delay calculation of the timing-model sessions

# laypnr shortens a gate's early delay where two of its inputs carry one signal
# and may switch together. OpenSTA, which times the block at sign-off and flat
# in the views check, has no such reduction, so the models are written with it
# off and their hold arcs give the hold that flat timing gives.
set_joint_inputs 0
