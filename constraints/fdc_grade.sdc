# CORE CLOCK
# Standard grade, 127.5 MHz, with 3% of the period as setup uncertainty
set core_period 7.843
set core_setup_uncertainty 0.236

# CROSSINGS
# Just under one core period, within the limit on any maximum delay
set crossing_bound 7.8

# PARTITION PORT BUDGETS
# The top's share of a core period at the partition pins (constraints
# fdc_slice_ports.sdc)
set partition_budget 4.5
set partition_reset_budget 3.5
