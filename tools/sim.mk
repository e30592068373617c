# Testbench runs of line_store_tb, in Verilator and in the simulator

VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := line_store_tb
BENCH_FILES := tb/line_store_bench_pkg.sv tb/line_store_model.sv tb/line_store_tb.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_PERIOD := +period_ns=0.943

# One entry per run, with the plusargs the sign-off check is given, its
# twelve runs and the status and edge-store runs of its second bench
BENCH_RUNS := workload filter_lag1 filter_lag2 quadrants pictures tile_edges streaming main_reset apb \
	short_rows ordering backpressure status_presetn status_main_reset status_reads status_first_cycle \
	status_late_reset edge_recon_ahead edge_filter_ahead edge_fetch_turns
BENCH_ARGS.workload := +test=workload
BENCH_ARGS.filter_lag1 := +test=filter_lag +lag=1
BENCH_ARGS.filter_lag2 := +test=filter_lag +lag=2
BENCH_ARGS.quadrants := +test=quadrants
BENCH_ARGS.pictures := +test=pictures
BENCH_ARGS.tile_edges := +test=tile_edges
BENCH_ARGS.streaming := +test=streaming
BENCH_ARGS.main_reset := +test=main_reset
BENCH_ARGS.apb := +test=apb
BENCH_ARGS.short_rows := +test=short_rows
BENCH_ARGS.ordering := +test=ordering
BENCH_ARGS.backpressure := +test=backpressure +seed=3
BENCH_ARGS.status_presetn := +test=status_presetn
BENCH_ARGS.status_main_reset := +test=status_main_reset
BENCH_ARGS.status_reads := +test=status_reads
BENCH_ARGS.status_first_cycle := +test=status_first_cycle
BENCH_ARGS.status_late_reset := +test=status_late_reset
BENCH_ARGS.edge_recon_ahead := +test=edge_recon_ahead
BENCH_ARGS.edge_filter_ahead := +test=edge_filter_ahead
BENCH_ARGS.edge_fetch_turns := +test=edge_fetch_turns

# A run passes when the last line of its own is BENCH PASS and no line
# reports a failure, an error or a failed assertion. The simulators' own
# closing lines start with "- " or a source path.
bench_verdict = grep -v '^- \|^tb/\|^rtl/\|^models/' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -qi 'BENCH FAIL\|^ERROR\|%Error\|assertion failed' $(1)

.PHONY: bench bench-verilator bench-poppy
bench: bench-verilator

# Verilator

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_FILES) $(BENCH_RTL) -v $(BENCH_CELLS) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

define bench_verilator_run
.PHONY: bench-verilator-$(1)
bench-verilator-$(1): $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@$$< $(BENCH_ARGS.$(1)) $(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$(1).log 2>&1 || true
	@if $(call bench_verdict,$(BENCH_DIR)/verilator/$(1).log); then \
		echo "PASS $(1) ($$$$(grep -o '[0-9]* cycles,' $(BENCH_DIR)/verilator/$(1).log))"; \
	else \
		echo "FAIL $(1): see $(BENCH_DIR)/verilator/$(1).log"; grep -i -m 5 '^ERROR\|%Error\|assertion failed' $(BENCH_DIR)/verilator/$(1).log; exit 1; \
	fi
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call bench_verilator_run,$(run))))

# Jitter runs: the status runs again in a second binary, where a model of
# the synchronizer delays a crossing edge by one destination cycle at random.
# Each run has its own seed, which its log prints with the edges delayed.

JITTER_DIR := $(BENCH_DIR)/verilator_jitter
JITTER_MODEL := models/jitter/synchronizer.sv
JITTER_RTL = $(filter-out rtl/synchronizer.sv,$(BENCH_RTL))
JITTER_PERCENT ?= 50
JITTER_CYCLES ?= 1
JITTER_RUNS := status_presetn status_main_reset status_reads status_first_cycle status_late_reset
JITTER_SEED.status_presetn := 101
JITTER_SEED.status_main_reset := 102
JITTER_SEED.status_reads := 103
JITTER_SEED.status_first_cycle := 104
JITTER_SEED.status_late_reset := 105

$(JITTER_DIR)/V$(BENCH_TOP): $(JITTER_MODEL) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style +define+SYNC_JITTER \
		--top-module $(BENCH_TOP) -Mdir $(@D) $(JITTER_MODEL) $(BENCH_FILES) $(JITTER_RTL) -v $(BENCH_CELLS) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

define bench_jitter_run
.PHONY: bench-verilator-jitter-$(1)
bench-verilator-jitter-$(1): $(JITTER_DIR)/V$(BENCH_TOP)
	@$$< $(BENCH_ARGS.$(1)) +sync_jitter_seed=$(JITTER_SEED.$(1)) +sync_jitter_percent=$(JITTER_PERCENT) \
		+sync_jitter_cycles=$(JITTER_CYCLES) $(BENCH_PERIOD) > $(JITTER_DIR)/$(1).log 2>&1 || true
	@if $(call bench_verdict,$(JITTER_DIR)/$(1).log); then \
		echo "PASS jitter $(1) ($$$$(grep -o '[0-9]* of [0-9]* crossing edges delayed' $(JITTER_DIR)/$(1).log))"; \
	else \
		echo "FAIL jitter $(1): see $(JITTER_DIR)/$(1).log"; grep -i -m 5 '^ERROR\|%Error\|assertion failed' $(JITTER_DIR)/$(1).log; exit 1; \
	fi
endef
$(foreach run,$(JITTER_RUNS),$(eval $(call bench_jitter_run,$(run))))

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS)) $(addprefix bench-verilator-jitter-,$(JITTER_RUNS))

# Simulator: each run compiles and runs in one call

define bench_poppy_run
.PHONY: bench-poppy-$(1)
bench-poppy-$(1): $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/poppy
	@$(SIM) sim --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
		--top $(BENCH_TOP) $(BENCH_FILES) $(BENCH_RTL) -v $(BENCH_CELLS) \
		$(BENCH_ARGS.$(1)) $(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$(1).log 2>&1 || true
	@if $(call bench_verdict,$(BENCH_DIR)/poppy/$(1).log); then \
		echo "PASS $(1)"; \
	else \
		echo "FAIL $(1): see $(BENCH_DIR)/poppy/$(1).log"; grep -i -m 5 '^ERROR\|%Error\|assertion failed' $(BENCH_DIR)/poppy/$(1).log; exit 1; \
	fi
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call bench_poppy_run,$(run))))

bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))

# Name of the simulator runs outside this folder
.PHONY: bench-four-state
bench-four-state: bench-poppy
