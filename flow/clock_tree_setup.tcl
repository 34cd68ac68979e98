# Lane regions off for the clock tree

# The lane regions kept the lanes together in placement, and every cell of
# theirs is now legal where it stands. Exclusive regions would keep the
# tree's buffers out of the lane blocks, so that leaf wires reach 30 um into
# them (36 ps of skew and 69 ps of slew, against 15 and 38 without). The
# regions and their groups are therefore removed for the stages that follow.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {[string match lane_* [$group getName]] || [$group getName] eq "result_port"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr removed
  }
}
puts "Clock tree setup: $removed placement regions removed"
