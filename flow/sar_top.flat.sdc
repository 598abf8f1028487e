# PARTITION CROSSINGS
# The top's constraints see a partition as a timing model, so the crossings
# inside it are bounded here as the partition's own constraints bound them:
# one fab_clk period without clock latency, and no hold check. The same holds
# for the partitions' reset pins, which meet only reset synchronizers and
# their asynchronous clears. Flat timing reads this file after the top's
# constraints, and the hand-off's flat constraints hold it.
set fab_period [get_property [get_clocks fab_clk] period]
set line_clocks [get_clocks {rx_clk* tx_clk*}]
set_max_delay $fab_period -ignore_clock_latency -from $line_clocks -to [get_clocks fab_clk]
set_false_path -hold -from $line_clocks -to [get_clocks fab_clk]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to $line_clocks
set_false_path -hold -from [get_clocks fab_clk] -to $line_clocks

# PARTITION RESET PINS
set partition_resets [get_pins {u_port*/fab_rst_n u_port*/rx_rst_n u_port*/tx_rst_n}]
set_max_delay $fab_period -ignore_clock_latency -through $partition_resets
set_false_path -hold -through $partition_resets

# PARTITION MEMORIES
# They have only a typical view, so they get twice the derate, as in the
# partition's own constraints. The top's constraints name only the banks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
