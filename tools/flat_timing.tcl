# Router timing for flat analysis

# Time the inputs of a gate one by one, as the sign-off timer does, unless FLAT_JOINT_INPUTS is 1. The router's
# default times inputs that carry one signal as switching together, which the sign-off timer does not model.
set joint_inputs 0
if {[info exists ::env(FLAT_JOINT_INPUTS)]} {
  set joint_inputs $::env(FLAT_JOINT_INPUTS)
}
set_joint_inputs $joint_inputs
puts "Flat timing: joint inputs $joint_inputs"
