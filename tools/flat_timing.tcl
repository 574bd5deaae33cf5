# Router timing for flat analysis

# Time the inputs of a gate one by one, as the sign-off timer does. The router's default times inputs that
# carry one signal as switching together, which the sign-off timer does not model.
set_joint_inputs 0
