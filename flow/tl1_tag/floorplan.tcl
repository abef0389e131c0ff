# the placed cells fill 64% of the core less the macros
set die_width 92.34
set die_height 264.6
set core_space 0.54
