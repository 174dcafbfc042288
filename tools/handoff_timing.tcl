# Timing settings of the view-writing session

# Time each gate input on its own
# The layout tool by default times inputs that carry one signal as switching together, which made a hold arc of
# revision D's model 29 ps shorter than the chip's timer and sign-off find.
set_joint_inputs 0
