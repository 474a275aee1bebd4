# timing settings of the router's sessions that judge against the sign-off

# The router times the inputs of a gate that carry one signal as switching together, and the sign-off's timer
# takes them one by one. On release 1.3's layout that read the register files' read enables 10 to 11 ps worse
# than the sign-off on the same parasitics (run eco2-7).
set_joint_inputs 0
