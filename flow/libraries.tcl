# Libraries

# Technology, cells and the line store macro
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Slow corner, which the placement is timed at; the macro has a typical view only
read_liberty $slow_lib
read_liberty $macro_lib

set_thread_count $threads
