# scan_en held out of the timing-driven placer's repair
#
# Its net reaches about 7,800 scan enables and clock gates. The placer's
# rebuffering of that net stops the run (RSZ-2008, wire step options
# empty), so the net is left untouched until placement is done, and the
# resize step after it buffers the net for slew and load. scan_en holds one
# value in every sign-off mode, so its own paths are never timed there. The
# false path below lives in this session only, so that the unbuffered net
# does not steer the placer.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]
