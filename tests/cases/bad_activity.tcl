# A sign-off activity file with an entry that flow/power/activity.py cannot
# read: its value lacks the duty. The conversion must stop on it.
set "::so::activity(core_clk)" {2.6001e+08 0.5}
set "::so::activity(cmd_valid)" {217244}
