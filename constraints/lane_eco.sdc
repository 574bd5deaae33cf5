# Revised lane constraints

source [file join [file dirname [info script]] lane.sdc]

# Index cycle
# Time the SRAM address at the full period again, since the clamp has spent the reserve that the closed lane held back
if {$mode eq "func"} {
  unset_path_exceptions -to $address_pins
}
