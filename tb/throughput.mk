# throughput on the worst legal workload, outside CI

THROUGHPUT_DIR := $(BENCH_DIR)/throughput
THROUGHPUT_BIN := $(THROUGHPUT_DIR)/verilator/trg_tb
THROUGHPUT_JOBS ?= 4
THROUGHPUT_TIMEOUT ?= 3600
THROUGHPUT_ROUNDS ?= 8
THROUGHPUT_SEEDS ?= 1 2 3 4
THROUGHPUT_WIDTHS ?= 72 80 96 128 256 1280
THROUGHPUT_HEIGHTS ?= 1 8 16 24 32 40 64

# the width cases are frames of 64 rows and the height cases rows of 1280 pixels
THROUGHPUT_KEYS := $(foreach w,$(THROUGHPUT_WIDTHS),width_$(w)=$(w)x64) $(foreach h,$(THROUGHPUT_HEIGHTS),height_$(h)=1280x$(h))
THROUGHPUT_SIZES := $(sort $(foreach key,$(THROUGHPUT_KEYS),$(lastword $(subst =, ,$(key)))))

# short frames take more frames a round, so that a round holds 96 rows or more
THROUGHPUT_FRAMES_1 := 96
THROUGHPUT_FRAMES_8 := 12
throughput_frames = $(or $(THROUGHPUT_FRAMES_$(1)),7)
throughput_run = +test=throughput_sets +width=$(1) +height=$(2) +round_frames=$(call throughput_frames,$(2)) \
  +rounds=$(THROUGHPUT_ROUNDS) +seed=$(3)
THROUGHPUT_RUNS = $(foreach size,$(THROUGHPUT_SIZES),$(foreach seed,$(THROUGHPUT_SEEDS), \
  "$(call throughput_run,$(firstword $(subst x, ,$(size))),$(lastword $(subst x, ,$(size))),$(seed))"))

.PHONY: bench-throughput

# make bench picks up a change of this test as well
$(BENCH_BIN): tb/trg_tb_throughput.svh

$(THROUGHPUT_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) tb/trg_tb_tests.svh tb/trg_tb_throughput.svh design.json
	mkdir -p $(dir $@)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(THROUGHPUT_JOBS) --Mdir $(dir $@) -o trg_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# make bench-throughput [THROUGHPUT_WIDTHS="72 80"] [THROUGHPUT_HEIGHTS="1 8"] [THROUGHPUT_SEEDS="1 2"]
# a case below the bar fails unless signoff/pending lists bench_throughput.KEY
bench-throughput: $(THROUGHPUT_BIN)
	rm -rf $(THROUGHPUT_DIR)/logs && mkdir -p $(THROUGHPUT_DIR)/logs
	python3 tb/run_bench.py --command "$(THROUGHPUT_BIN) $(BENCH_PLUSARGS)" --jobs $(THROUGHPUT_JOBS) \
	  --log-dir $(THROUGHPUT_DIR)/logs --timeout $(THROUGHPUT_TIMEOUT) --runs $(THROUGHPUT_RUNS) \
	  | tee $(THROUGHPUT_DIR)/summary.txt
	python3 tb/throughput_cases.py --summary $(THROUGHPUT_DIR)/summary.txt --log-dir $(THROUGHPUT_DIR)/logs \
	  $(THROUGHPUT_KEYS)
