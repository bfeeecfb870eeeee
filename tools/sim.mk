# Simulator commands of the project's own checks

# SIM_RUN takes --top BENCH --files LIST [--gate] [--seed N] [+PLUSARG ...].
SIM_RUN := $(CURDIR)/tools/run_sim.sh
