# Bench runs of each build in the simulator, and the planted faults

BENCH_OUT := $(BUILD)/bench

.PHONY: bench-rx_pma bench-rx_pma_eco bench-rx_pma_a1 bench-faults
bench-rx_pma:
	@echo "== bench runs of the base revision (A0)"
	SIM_RUN=$(SIM_RUN) tb/run_bench.sh design.json --out $(BENCH_OUT)/rx_pma

bench-rx_pma_eco: eco-rtl
	@echo "== bench runs of the ECO revision (B0)"
	SIM_RUN=$(SIM_RUN) tb/run_bench.sh designs/rx_pma_eco.json --out $(BENCH_OUT)/rx_pma_eco

bench-rx_pma_a1: metal-rtl
	@echo "== bench runs of metal step A1"
	SIM_RUN=$(SIM_RUN) tb/run_bench.sh designs/rx_pma_a1.json --out $(BENCH_OUT)/rx_pma_a1

# Each fault builds the bench in Verilator, as the sign-off runs it.
bench-faults: eco-rtl metal-rtl
	@echo "== bench on planted faults"
	tb/run_faults.sh --out $(BUILD)/bench_faults -j $(THREADS)
