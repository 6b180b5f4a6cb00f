# testbench: the runs of design.json in Verilator and in the simulator, the lane variants and the model check

BENCH_DIR := $(BUILD)/tb
BENCH_JOBS ?= 4
BENCH_SEED ?= 1
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb --top-module trg_tb \
  -DFUNCTIONAL -DUNIT_DELAY=

# our own runs go on past the first $error so that the summary is printed
BENCH_PLUSARGS := +verilator+error+limit+100

# the lookup probes read the shared compare port's signals in post_fetch; netlists have no
# post_fetch, so the probes stay out of design.json and make bench BENCH_PROBES=0 leaves them out
BENCH_PROBES ?= 1
ifeq ($(BENCH_PROBES),1)
BENCH_PROBE_FILES := tb/trg_tb_probes.sv
BENCH_BIN := $(BENCH_DIR)/verilator-probes/trg_tb
else
BENCH_PROBE_FILES :=
BENCH_BIN := $(BENCH_DIR)/verilator/trg_tb
endif

.PHONY: bench bench-build bench-sim bench-lanes model-check

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBE_FILES) $(BENCH_MODELS) tb/trg_tb_tests.svh design.json
	mkdir -p $(dir $@)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_JOBS) --Mdir $(dir $@) -o trg_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBE_FILES)

# make bench [TESTS=pixels,transfers] [BENCH_PROBES=0]
bench: bench-build
	python3 tb/run_bench.py --command "$(BENCH_BIN) $(BENCH_PLUSARGS)" \
	  --jobs $(BENCH_JOBS) --log-dir $(BENCH_DIR)/logs $(if $(TESTS),--only $(TESTS))

# four-state runs in the simulator; its command comes from the tools' make include
BENCH_SIM = $(or $(SIM_CMD),$(SIM_RUN))

$(BENCH_DIR)/sim/files.f: design.json
	mkdir -p $(dir $@)
	printf '%s\n' +incdir+tb +define+FUNCTIONAL +define+UNIT_DELAY= $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	@test -n "$(strip $(BENCH_SIM))" || { echo "SIM_CMD is not set: the tools' make include defines it"; exit 1; }
	python3 tb/run_bench.py --command "$(BENCH_SIM) -f $(BENCH_DIR)/sim/files.f --top trg_tb --seed $(BENCH_SEED)" \
	  --jobs $(BENCH_JOBS) --log-dir $(BENCH_DIR)/sim/logs --timeout 3600 $(if $(TESTS),--only $(TESTS))

# the workload at 9 and 10 lanes, on a copy of the RTL with the package constant changed
BENCH_LANES ?= 9 10
BENCH_LANES_RUN ?= +test=workload +rows=40 +frames=6

bench-lanes:
	@status=0; \
	for lanes in $(BENCH_LANES); do \
	  dir=$(BENCH_DIR)/lanes$$lanes; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && \
	  cp $(BENCH_RTL) $$dir/rtl/ && \
	  sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = '$$lanes';/' $$dir/rtl/trg_pkg.sv && \
	  grep -q "localparam int LANES = $$lanes;" $$dir/rtl/trg_pkg.sv && \
	  verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_JOBS) --Mdir $$dir/verilator -o trg_tb \
	    $(BENCH_CELLS) $(addprefix $$dir/rtl/,$(notdir $(BENCH_RTL))) $(BENCH_MODELS) $(BENCH_TB) > $$dir/build.log 2>&1 && \
	  python3 tb/run_bench.py --command "$$dir/verilator/trg_tb $(BENCH_PLUSARGS)" --jobs 1 \
	    --log-dir $$dir/logs --runs "$(BENCH_LANES_RUN)" || status=1; \
	done; \
	exit $$status

# the reference model recomputes the frames of the basic and small-scale runs
model-check: bench-build
	$(BENCH_BIN) +test=basic +period_ns=9.259 > $(BENCH_DIR)/model_check.log 2>&1
	$(BENCH_BIN) +test=small_scale +print_frames +period_ns=9.259 >> $(BENCH_DIR)/model_check.log 2>&1
	python3 model/trg_model.py check $(BENCH_DIR)/model_check.log
	@if python3 model/trg_model.py check --perturb $(BENCH_DIR)/model_check.log > $(BENCH_DIR)/model_check_perturbed.log; then \
	  echo "the model check passed frames moved by one post"; exit 1; \
	else \
	  echo "frames moved by one post fail, as they must: $$(tail -1 $(BENCH_DIR)/model_check_perturbed.log)"; \
	fi
