# Options that laypnr takes beyond OpenROAD's, for the stages that source this file

# The tree builder spends skew on data paths unless a bound is given, and may pick inverters
# from the libraries besides the buffers it is given.
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -no_inverters]
}

# The repair also buffers nets into and over the partitions against crosstalk, which no limit
# of ours asks for, and at global route that took about 10,000 buffers.
proc repair_settings {} {
  set_signoff_parts -noise_cures 0
}
