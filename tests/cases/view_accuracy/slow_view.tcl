# The slow view stands in at every corner, as in a top that reads one view of the partition.
set view_file build/[level_folder sova_lane]/abstract/sova_lane_SS.lib
