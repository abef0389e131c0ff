# the placed cells fill 64% of the core less the macros; the plan's 68 um width left them 80% of it
set die_width 92.34
set die_height 264.6
set core_space 0.54
