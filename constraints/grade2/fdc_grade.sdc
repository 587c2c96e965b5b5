# CORE CLOCK
# Speed grade 2, 140 MHz, with 3% of the period as setup uncertainty
set core_period 7.143
set core_setup_uncertainty 0.214

# CROSSINGS
# Just under one grade 2 core period, within the limit on any maximum delay
set crossing_bound 7.1

# PARTITION PORT BUDGETS
# The standard grade's shares of the period (57% each way, 45% for the
# reset), taken of the shorter period
set partition_budget 4.1
set partition_reset_budget 3.2
