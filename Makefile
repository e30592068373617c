# Line store build: technology set-up, synthesis, layout of tile_column and
# line_store, sign-off and hand-off views. Tool commands live in tools/.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
LEVELS := tile_column line_store
THREADS ?= 8

export PDK_ROOT FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Stage inputs are tracked by content: a stamp file changes only when the
# checksum of what it covers changes, so a fresh checkout with new dates
# rebuilds nothing that is already up to date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all help
all: handoff

help:
	@echo "make tech | synth | place | gds | signoff | handoff | model | bench | ci | cell-classes"

include tools/tools.mk
include tech/tech.mk
include flow/flow.mk
include tools/sim.mk
include model/model.mk
include tools/scan.mk
include tools/reset.mk
include scripts/timing.mk
include scripts/correlation.mk
include scripts/measure.mk
include scripts/cells.mk

# Continuous integration
#
# Each step writes its log and a status line under build/ci. Steps that
# don't depend on each other run side by side, and the summary fails when
# any step failed or left no status.

CI_DIR := $(BUILD)/ci
comma := ,
CI_STEPS := bench-tile_column bench-line_store bench-four-state reset flow equivalence early-tile_column early-line_store

ci_step = { $(2) ; } > $(CI_DIR)/$(1).log 2>&1 && echo "pass $(1)" > $(CI_DIR)/$(1).status \
	|| { echo "FAIL $(1): see $(CI_DIR)/$(1).log" > $(CI_DIR)/$(1).status; tail -n 30 $(CI_DIR)/$(1).log; }

.PHONY: ci ci-steps $(addprefix ci-step-,$(CI_STEPS))
ci: tools-check
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 4 ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -s $(CI_DIR)/$$step.status ]; then cat $(CI_DIR)/$$step.status; else echo "FAIL $$step: no status"; fi; \
	  if grep -q '^pass' $(CI_DIR)/$$step.status 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Lock, design description, testbench, coverage and mutants, from the sources alone
ci-step-bench-tile_column ci-step-bench-line_store: ci-step-bench-%:
	@$(call ci_step,bench-$*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/signoff_$*)

# The testbench runs in the four-state simulator
ci-step-bench-four-state:
	@$(call ci_step,bench-four-state,$(MAKE) --no-print-directory -k bench-four-state)

# No control output is unknown after reset, and the check fails on a bad copy
ci-step-reset:
	@$(call ci_step,reset,$(MAKE) --no-print-directory reset-check reset-check-test)

# tile_column to global route, the floorplan check and its own test
ci-step-flow:
	@$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)

# The placed netlist against the RTL
ci-step-equivalence: ci-step-flow
	@grep -q '^pass' $(CI_DIR)/flow.status && $(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence-placed) \
		|| echo "FAIL equivalence: the flow left no netlist" > $(CI_DIR)/equivalence.status

# Constraints and taps before routing: tile_column on its placed DEF,
# line_store on its synthesized netlist
ci-step-early-tile_column: ci-step-flow
	@grep -q '^pass' $(CI_DIR)/flow.status && $(call ci_step,early-tile_column,signoff run signoff/tile_column.toml --early $(BUILD)/tile_column/placed.def --out $(CI_DIR)/early_tile_column) \
		|| echo "FAIL early-tile_column: the flow left no placed DEF" > $(CI_DIR)/early-tile_column.status

ci-step-early-line_store: ci-step-flow
	@$(call ci_step,early-line_store,$(MAKE) --no-print-directory synth-line_store && signoff run signoff/line_store.toml --early $(BUILD)/synth/line_store/synth.v --out $(CI_DIR)/early_line_store)

# Sign-off of every level, from the sources to GDS. Both levels are judged
# even when the first fails, and the target fails if either does.

SIGNOFF_DIR := $(BUILD)/signoff

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

.PHONY: gds signoff

# The top is synthesized against the partition's slow view, so the view comes
# before the top. Without it the top's synthesis sees the partition as a box.
gds: tile_column-gds tile_column-abstract line_store-gds

# Own checks of what the command leaves out, over both levels
OWN_CHECKS := tile_column-check line_store-check scan-shift reset-check reset-check-netlist flat-timing clock-arrival input-hold correlation measure cell-classes power-classes

signoff: gds power-sources-check
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$${level}_full || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# The top is fed at the bump points that its grid stage writes. The sign-off
# configuration includes a committed copy, which must equal the layout's.

POWER_SOURCES := signoff/line_store.sources.toml
power_sources_text = { echo "\# Generated from the grid stage of line_store (flow/line_store/grid.tcl) by make power-sources"; \
	cat $(BUILD)/line_store/power_sources.toml; }

$(BUILD)/line_store/power_sources.toml: $(BUILD)/line_store/2_grid.odb
	test -s $@

.PHONY: power-sources power-sources-check
power-sources: $(BUILD)/line_store/power_sources.toml
	$(power_sources_text) > $(POWER_SOURCES)

power-sources-check: $(BUILD)/line_store/power_sources.toml
	@$(power_sources_text) | cmp -s - $(POWER_SOURCES) \
		|| { echo "FAIL $(POWER_SOURCES) differs from the feed points of the layout: run make power-sources"; exit 1; }

# Hand-off views of each level: GDS, LEF, Liberty at three corners, netlist,
# parasitics, and the constraints of both modes
#
# The layouts are read as they stand and never rebuilt from here: a stamp
# holds the checksums of what the hand-off reads, so that a new layout writes
# the views again, and a missing file stops it. Each mode's constraints are
# written out from the final database, one session a mode, so that they need
# no file of the sign-off installation. The partition's timing views are
# those of its layout, which the top was signed off with. The top's are
# written here, one corner a session, with the partition's view of the same
# corner, since the layout's view step reads no block view.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_STAMP := $(HANDOFF_LOGS)/layout.stamp

HANDOFF_BLOCKS.line_store := tile_column

# Port groups with their clock and functional budget (ps), as Line store
# integration gives them, and the configuration that lists the inputs that
# nothing reads
HANDOFF_PORTS.tile_column := recon_*,pred_*=clk:450 filter_*=clk:495 edge_*,cfg_*,status_*=clk:380
HANDOFF_PORTS.line_store := pipe*=clk:380 filter*=clk:425 apb_*=pclk:5000
HANDOFF_CHECK_CONFIGURATION.line_store := signoff/line_store.toml

handoff_reads := $(FLOW_TECH) $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,6_final.odb final.gds final.v final.spef abstract/$(level).lef)) \
	$(foreach corner,$(CORNERS),$(BUILD)/tile_column/abstract/tile_column_$(corner).lib)

.PHONY: handoff-layout
handoff-layout:

$(HANDOFF_STAMP): handoff-layout
	@mkdir -p $(@D)
	@for file in $(handoff_reads); do \
	  if [ -e $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@! grep '^missing' $@

# One session of flow/handoff.tcl: level, step, corner, further settings, log
handoff_session = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_TCL=$(FLOW_TECH) THREADS=$(HANDOFF_THREADS) SDC=$(FLOW_SDC.$(1)) \
	BLOCK_LIBS="$(foreach block,$(HANDOFF_BLOCKS.$(1)),$(BUILD)/$(block)/abstract/$(block)_$(3).lib)" HANDOFF_STEP=$(2) $(4) \
	$(PNR) -exit flow/handoff.tcl > $(5) 2>&1 || { grep -E '^(FAIL|\[ERROR)|Error' $(5); echo "see $(5)"; exit 1; }

handoff_session_files := flow/handoff.tcl flow/checks.tcl $(HANDOFF_STAMP)

define handoff_level

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef &: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/abstract/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(BUILD)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(if $(HANDOFF_BLOCKS.$(1)),$(handoff_session_files) $(FLOW_SDC.$(1)),$(HANDOFF_STAMP))
	mkdir -p $$(@D)
	$(if $(HANDOFF_BLOCKS.$(1)),$$(call handoff_session,$(1),view,$$*,VIEW=$$* OUT=$$@,$(HANDOFF_LOGS)/$(1)_$$*.log),cp $(BUILD)/$(1)/abstract/$(1)_$$*.lib $$@)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(handoff_session_files) $(FLOW_SDC.$(1))
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),sdc,ss,MODE=$$* OUT=$$@ SLACK=$(HANDOFF_LOGS)/$(1)_$$*.slack,$(HANDOFF_LOGS)/$(1)_$$*_sdc.log)

# A written SDC read back into a fresh session: constraint commands alone,
# every query matched, no warning while it is read, and the slack it was
# written with
$(HANDOFF_LOGS)/$(1)_%.readback: $(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(handoff_session_files)
	$$(call handoff_session,$(1),readback,ss,OUT=$$< SLACK=$(HANDOFF_LOGS)/$(1)_$$*.slack,$$@.log)
	@! sed -n '/^handoff: reading/,/^handoff: read/p' $$@.log | grep -E '^\[(WARNING|ERROR)' || { echo "FAIL $$< warns when read back"; exit 1; }
	grep '^handoff: ' $$@.log | tail -n 1 > $$@

$(HANDOFF_LOGS)/$(1)_views.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef $(CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) \
		scripts/check_handoff.py flow/$(1)/settings.tcl $(HANDOFF_CHECK_CONFIGURATION.$(1))
	python3 scripts/check_handoff.py --level $(1) --folder $(HANDOFF_DIR)/$(1) --settings flow/$(1)/settings.tcl \
		--ports $(foreach group,$(HANDOFF_PORTS.$(1)),'$(group)') $(addprefix --configuration ,$(HANDOFF_CHECK_CONFIGURATION.$(1))) > $$@.new \
		|| { grep -E '^FAIL|faults' $$@.new; exit 1; }
	mv $$@.new $$@

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

handoff_results := $(foreach level,$(LEVELS),$(HANDOFF_LOGS)/$(level)_views.txt $(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(level)_%.readback))

.PHONY: handoff
handoff: $(handoff_results)
	@cat $(filter %.readback,$^)
	@grep -h '^handoff check' $(filter %_views.txt,$^)
	@du -b $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/*)

# The checks must refuse bad views and constraints
handoff_cases := tests/cases/handoff_bad
handoff_test_dir := $(HANDOFF_DIR)/tests
handoff_readback_cases := $(handoff_cases)/sourced.sdc:'source is no constraint command' \
	$(handoff_cases)/unmatched.sdc:'constraint matches nothing' $(handoff_test_dir)/period.sdc:'reads back with setup slack'

.PHONY: handoff-check-test
handoff-check-test: $(addprefix $(HANDOFF_DIR)/line_store/line_store,.gds .lef .v .spef $(CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) \
		$(HANDOFF_DIR)/tile_column/tile_column_func.sdc scripts/check_handoff.py $(handoff_session_files) $(wildcard $(handoff_cases)/*)
	rm -rf $(handoff_test_dir)
	mkdir -p $(handoff_test_dir)
	python3 $(handoff_cases)/make_bad.py $(HANDOFF_DIR)/line_store $(handoff_test_dir)/line_store
	@log=$(handoff_test_dir)/views.txt; \
	if python3 scripts/check_handoff.py --level line_store --folder $(handoff_test_dir)/line_store --settings flow/line_store/settings.tcl \
	    --ports $(foreach group,$(HANDOFF_PORTS.line_store),'$(group)') --configuration $(HANDOFF_CHECK_CONFIGURATION.line_store) > $$log 2>&1; then \
	  echo "ACCEPTED: the view check passed the bad line_store views"; exit 1; \
	fi; \
	while IFS= read -r line; do \
	  grep -qF -- "$$line" $$log || { echo "missing in $$log: $$line"; exit 1; }; \
	done < $(handoff_cases)/expected.txt; \
	echo "the view check refused the bad line_store views with $$(grep -c '^FAIL' $$log) faults"
	sed 's/-period 943.0000/-period 900.0000/' $(HANDOFF_DIR)/tile_column/tile_column_func.sdc > $(handoff_test_dir)/period.sdc
	@for case in $(handoff_readback_cases); do \
	  file=$${case%%:*}; expected=$${case#*:}; log=$(handoff_test_dir)/$$(basename $$file .sdc).log; \
	  if ( $(call handoff_session,tile_column,readback,ss,OUT=$$file SLACK=$(HANDOFF_LOGS)/tile_column_func.slack,$$log) ) > /dev/null; then \
	    echo "ACCEPTED $$file: read back without a fault"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$log || { echo "WRONG $$file: no '$$expected' in $$log"; exit 1; }; \
	  echo "the read-back check refused $$file: $$expected"; \
	done
