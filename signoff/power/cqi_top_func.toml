# Top power, sustained workload

# Three jobs back to back, from the first START to the last report
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
