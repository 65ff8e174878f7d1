# Inputs of one gate that share a net are timed one at a time, as sign-off
# times them. Switching together they read the lane's worst setup 13 ps
# worse than sign-off.
set_joint_inputs 0
