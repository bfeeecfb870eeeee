# Bench runs of each build in the simulator, and the planted faults

BENCH_OUT := $(BUILD)/bench

.PHONY: bench-rx_pma bench-rx_pma_eco bench-faults
bench-rx_pma:
	@echo "== bench runs of the base revision (A0)"
	SIM_RUN=$(SIM_RUN) tb/run_bench.sh design.json --out $(BENCH_OUT)/rx_pma

bench-rx_pma_eco: eco-rtl
	@echo "== bench runs of the ECO revision (B0)"
	SIM_RUN=$(SIM_RUN) tb/run_bench.sh designs/rx_pma_eco.json --out $(BENCH_OUT)/rx_pma_eco

# Each fault builds the bench in Verilator, as the sign-off runs it, and
# must fail its run at the core period of both speed grades.
bench-faults: eco-rtl
	@echo "== bench on planted faults at both speed grades"
	tb/run_faults.sh --out $(BUILD)/bench_faults -j 2 -p $$(( ($(THREADS) + 1) / 2 )) --periods "$(GRADE_PERIODS)"

# The two speed grades share one base. The workload run at each grade's core
# period must give at least that grade's throughput goal: 900.8 Gb/s at
# 0.888 ns (1.125 GHz, the sign-off's goal) and 850.0 Gb/s at 0.941 ns
# (1.0625 GHz). The bad case checks the slower grade's run against the faster
# grade's goal, which it must fail.
GRADES := 0.888:900.8 0.941:850.0
GRADE_PERIODS := $(foreach grade,$(GRADES),$(firstword $(subst :, ,$(grade))))
.PHONY: bench-grades test-bench-grades
bench-grades:
	@for grade in $(GRADES); do \
	  period=$${grade%%:*}; goal=$${grade##*:}; \
	  echo "== workload run at $$period ns"; \
	  SIM_RUN=$(SIM_RUN) tb/run_bench.sh design.json --period $$period --only workload --out $(BENCH_OUT)/grade_$$period || exit 1; \
	  python3 tb/grade_throughput.py $(BENCH_OUT)/grade_$$period/test=workload_seed=1.log $$goal $$period || exit 1; \
	done

test-bench-grades: bench-grades
	@echo "== the slower grade's run against the faster grade's goal, which must fail"
	@if python3 tb/grade_throughput.py $(BENCH_OUT)/grade_0.941/test=workload_seed=1.log 900.8 0.941 > $(BENCH_OUT)/grade_bad.log 2>&1; then \
	  echo "grade throughput: passed its bad input"; cat $(BENCH_OUT)/grade_bad.log; exit 1; \
	fi
	@grep -q "FAIL at 0.941 ns: 850.16 Gb/s" $(BENCH_OUT)/grade_bad.log || { echo "grade throughput: failed for another reason"; cat $(BENCH_OUT)/grade_bad.log; exit 1; }
	@echo "grade throughput: failed the bad input, as it must: $$(cat $(BENCH_OUT)/grade_bad.log)"

# Mutants in the REVISION logic of B0, which the sign-off's draw does not
# reach; survivors are listed in tb/revision_survivors.txt.
.PHONY: bench-revision-mutants
bench-revision-mutants: eco-rtl
	@echo "== mutants in the REVISION logic of B0"
	tb/run_revision_mutants.sh --out $(BUILD)/revision_mutants -j $(THREADS)

# The core reset's release swept over one whole cadence of the SerDes words
# at both speed grades, on the design and on a core released one edge early
# or late (runs/reset_trace.rst). It takes about ten minutes, most of it in
# three builds, so CI leaves it to make.
.PHONY: bench-release-sweep
bench-release-sweep:
	@echo "== core reset release swept over the word cadence at both speed grades"
	tb/run_release_sweep.sh --out $(BUILD)/release_sweep -j $(THREADS) --periods "$(GRADE_PERIODS)"

# Hand-made copies of the mutants that survived release 1.3's draw and now
# have a test, each of which must fail its run at both speed grades.
.PHONY: bench-survivors
bench-survivors: eco-rtl
	@echo "== bench on the survivors' cases at both speed grades"
	tb/run_faults.sh --out $(BUILD)/bench_survivors --cases tests/cases/survivors -j 2 -p $$(( ($(THREADS) + 1) / 2 )) --periods "$(GRADE_PERIODS)"

# The register port alone, on rtl/ and on the register file as it stood before
# the mend of a held request, which the bench must fail on a held request.
REGISTER_PORT_OUT := $(BUILD)/register_port
REGISTER_PORT_BAD := $(REGISTER_PORT_OUT)/premend
REGISTER_PORT_FAULT := first: case 2 held write of MODE, core reset, H=11: reg_ack of the write of SPACE [0-9]* came while the core still held [0-9]*
.PHONY: bench-register-port test-bench-register-port
bench-register-port:
	@echo "== register port bench on rtl/"
	SIM_RUN=$(SIM_RUN) tb/run_register_port.sh --rtl rtl --out $(REGISTER_PORT_OUT)/rtl

test-bench-register-port: bench-register-port
	@echo "== register port bench on the pre-mend register file, which it must fail"
	rm -rf $(REGISTER_PORT_BAD)
	mkdir -p $(REGISTER_PORT_BAD)
	cp -r rtl $(REGISTER_PORT_BAD)/rtl
	patch -s -p1 -d $(REGISTER_PORT_BAD) < tests/cases/register_port_bad/premend.patch
	@if SIM_RUN=$(SIM_RUN) tb/run_register_port.sh --rtl $(REGISTER_PORT_BAD)/rtl --out $(REGISTER_PORT_BAD)/run > $(REGISTER_PORT_BAD)/bench.log 2>&1; then \
	  echo "register port bench: passed the pre-mend register file"; exit 1; \
	fi
	@grep -E '^case .*: FAIL' $(REGISTER_PORT_BAD)/bench.log | sed 's/^/   /' || true
	@grep -q "^REGISTER PORT FAIL .*$(REGISTER_PORT_FAULT)" $(REGISTER_PORT_BAD)/bench.log || { \
	  echo "register port bench: failed the pre-mend register file for another reason"; tail -3 $(REGISTER_PORT_BAD)/bench.log; exit 1; }
	@echo "register port bench: failed the pre-mend register file, as it must: $$(grep '^REGISTER PORT FAIL' $(REGISTER_PORT_BAD)/bench.log)"
