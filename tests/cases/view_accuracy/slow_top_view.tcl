# The top's slow view stands in at every corner, as in a chip that reads one view of the top.
set view_file build/[level_folder sova_top]/abstract/sova_top_SS.lib
