# Lane constraints that lift a bound never set

source [file join [file dirname [info script]] ../../constraints/lane.sdc]

# Result outputs, which carry port delays and no exception
unset_path_exceptions -to [get_ports {result_data[*]}]
