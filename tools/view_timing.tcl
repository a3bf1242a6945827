# The router's timer takes a gate's inputs that carry one signal as switching together, 5 ps faster on an
# AO32x2 at SS, while sign-off's timer takes them one by one. The timing views follow sign-off.
set_joint_inputs 0
