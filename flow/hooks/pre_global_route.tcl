# Before global routing

# Bound timing repair on the global routes. Its hold pass fixed most scan inputs
# in a few hundred iterations, then inserted buffers for over 500 more without
# moving the worst one, whose two flops sit on different clock branches.
if {[info procs stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} {
        stock_repair_timing_helper -max_iterations 600 {*}$args
    }
}
