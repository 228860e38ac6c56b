# Slice power, sustained workload

# Three jobs back to back, from the first START to the last report
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw = { fakeram_256x128 = 2.5, fakeram7_128x64 = 1.0, fakeram7_256x32 = 1.0, fakeram7_64x28 = 1.0 }
