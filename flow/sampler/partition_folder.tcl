# Partition build folders

# Name the build folder of a partition master, which PARTITION_FOLDERS maps where it is not the master's name
proc partition_folder {master} {
  if {[info exists ::env(PARTITION_FOLDERS)] && [dict exists $::env(PARTITION_FOLDERS) $master]} {
    return [dict get $::env(PARTITION_FOLDERS) $master]
  }
  return $master
}
