# POWER
# The simulator compiles and runs a bench with the generated net counters in
# one call. Its own SAIF writer (poppy verilate --trace-saif) was not used:
# on the top's workload it had not finished after 35 minutes, where the same
# run without it took 6 minutes in one thread and 45 s here with counters.
POWER_SIM = $(SIM_CMD) sim --threads $(POWER_THREADS) -nospecify --top power_dump -f

# The router's timer is a second reading. It counts a flop's clock pin once
# per edge, from the state-dependent groups of the Liberty, where OpenSTA
# (POWER_TIMER) adds the pin's default group on top; sign-off's figure agrees
# with OpenSTA, so the breakdown's timer columns are OpenSTA's. On one
# sg13g2_sdfrbpq_1 with D and Q held at 1 and a 50 ps clock, laypnr 0.25.0
# gives 2.84 uW and OpenSTA 5.65 uW at 127.5 MHz. On the final layouts of
# signoff-eec7c3d laypnr's flop clock pins equal the breakdown's corrected
# reading to 1 uW. The pin list of the corrected reading is left empty in
# laypnr's sessions, which only give totals.
POWER_SECOND_TIMER = $(PNR_EXE) -no_init -no_splash -exit -threads 1
