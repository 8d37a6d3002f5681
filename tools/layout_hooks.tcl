# Options that laypnr takes beyond OpenROAD's, for the stages that source this file

# The tree builder spends skew on data paths unless a bound is given, and may pick inverters
# from the libraries besides the buffers it is given.
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -no_inverters]
}
