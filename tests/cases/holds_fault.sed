# the first hold buffer drives a net of its own with no load
0,/^ [A-Za-z0-9_]* \(\\[^ ]*\/\)\?hold[0-9]* *(/{//{n;s/\.Y([^)]*)/.Y(hold_fault_open)/}}
