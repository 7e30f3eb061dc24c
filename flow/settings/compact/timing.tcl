# Placed timing settings

# The worst setup slack allowed in func, 5% of the core_clk period
set setup_slack_floor -42

# Paths reported for each unit that misses
set unit_path_count 3
