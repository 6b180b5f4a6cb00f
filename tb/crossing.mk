# crossings between pclk and clk

.PHONY: crossing-hold bench-sweeps

crossing-hold:
	BUILD_DIR=$(BUILD)/cdc/unit tests/unit/cdc/run.sh

# the reset, APB and resend sweeps of design.json's runs with every cycle of words 1 to 10 taken as well.
# they run for minutes, so design.json keeps the sparser step
SWEEP_JOBS ?= 3
SWEEP_TIMEOUT ?= 14400
SWEEP_PLUSARGS := +sweep_step=1 +limit_us=200000

bench-sweeps: bench-build
	python3 tb/run_bench.py --command "$(BENCH_BIN) $(BENCH_PLUSARGS) $(SWEEP_PLUSARGS)" \
	  --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) --log-dir $(BENCH_DIR)/sweeps \
	  --runs "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5" \
	  "+test=transfer_apb_sweep" \
	  "+test=resend_commit_sweep +verilator+rand+reset+2 +verilator+seed+6"
