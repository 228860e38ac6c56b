# Slice power, scan shift

# Shift with half the flops toggling, after the longest chain has filled
# The run is not one of the bench's listed runs, which are at their maximum of twelve.
[power]
mode = "shift"
workload = "+test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw = { fakeram_256x128 = 0.1, fakeram7_128x64 = 0.1, fakeram7_256x32 = 0.1, fakeram7_64x28 = 0.1 }
