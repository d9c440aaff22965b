# Router settings for the hand-off timing models

# Inputs of one gate that share a net are timed one at a time, as sign-off's
# timer does. With the default (1), an AO32 with the stream bit on two inputs
# read 12.9 ps faster and an OA222 on the delta port 10 ps slower than at
# sign-off.
set_joint_inputs 0
