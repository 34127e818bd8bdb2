# A port's transition reaches one input of a gate at a time, and sign-off's
# timer times a gate's inputs one by one. By default the router times inputs
# that carry one signal as switching together, even for an arc from a port
# that reaches only one of them, and the model's arc then lies beyond the path
# reports of both timers.
set_joint_inputs 0
