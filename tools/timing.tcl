# The router's timer set to read paths as sign-off's timer does

# By default the router times a gate whose inputs it takes to carry one signal as switching on
# all of them at once, which sign-off's timer never does. With scan_en and test_mode held low
# that cost a halfband coefficient path 16.5 ps on release 1.2 (run 027), so it is turned off
# wherever the flow's figures are compared with sign-off's.
set_joint_inputs 0
