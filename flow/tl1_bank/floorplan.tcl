# one outline for both revisions: the final revision's placed cells fill 58% of the core less the macros
set die_width 160.38
set die_height 131.0
set core_space 0.54
