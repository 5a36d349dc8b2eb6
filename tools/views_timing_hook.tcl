# Router settings for the timing models

# Time the inputs of a gate one at a time
# The router times the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. Left on, it made the models up to
# 4 ps more pessimistic than flat sign-off timing on the paths of quad_ready,
# whose OA331 gates take three copies of the port's signal.
set_joint_inputs 0
