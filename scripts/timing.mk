# Flat timing across the levels and clock arrival over both levels

TIMING_DIR := $(BUILD)/timing
TIMING_THREADS := 3
TIMING_MODES := func shift
TIMING_CORNERS := ss ff
TIMING_BLOCK_PATHS := u_column0 u_column1 u_column2 u_column3
TIMING_UNANNOTATED_LIMIT := 0
TIMING_TIMEOUT := 1800
TILE_COLUMN_SIGNOFF := $(BUILD)/signoff/tile_column_full/report.json

# The layouts are read as they stand and never rebuilt from here: a stamp
# holds their checksums, so that a new layout reruns the sessions. A missing
# file is written into the stamp and fails the session that reads it.
timing_layout := $(BUILD)/line_store/final.v $(BUILD)/line_store/final.spef \
	$(BUILD)/tile_column/final.v $(BUILD)/tile_column/final.spef
timing_abstract := $(BUILD)/tile_column/abstract/tile_column.lef \
	$(foreach corner,$(TIMING_CORNERS),$(BUILD)/tile_column/abstract/tile_column_$(corner).lib)
timing_common := scripts/timing.mk scripts/flat_design.tcl flow/checks.tcl constraints/line_store.sdc \
	$(TIMING_DIR)/layout.stamp

.PHONY: timing-layout
timing-layout:

$(TIMING_DIR)/layout.stamp: timing-layout
	@mkdir -p $(@D)
	@for file in $(BUILD)/tech/tech.tcl $(timing_layout) $(timing_abstract); do \
	  if [ -e $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Session environment: mode, corner, view, folder
timing_env = MODE=$(1) CORNER=$(2) VIEW=$(3) OUT_DIR=$(4) THREADS=$(TIMING_THREADS) \
	TECH_TCL=$(BUILD)/tech/tech.tcl SDC=constraints/line_store_$(1).sdc \
	TOP_NETLIST=$(BUILD)/line_store/final.v TOP_SPEF=$(BUILD)/line_store/final.spef \
	BLOCK_NETLIST=$(BUILD)/tile_column/final.v BLOCK_SPEF=$(BUILD)/tile_column/final.spef \
	BLOCK_LEF=$(BUILD)/tile_column/abstract/tile_column.lef BLOCK_LIB=$(BUILD)/tile_column/abstract/tile_column_$(2).lib \
	BLOCK_PATHS="$(TIMING_BLOCK_PATHS)" UNANNOTATED_LIMIT=$(TIMING_UNANNOTATED_LIMIT) HELD_GATES="$(TIMING_HELD_GATES)"

# Run a session into the target's folder. A session that stops without a
# verdict, runs out of time, or exits nonzero with a passing one, is written
# down as failed.
define timing_session
	rm -rf $(@D)
	mkdir -p $(@D)
	status=0; \
	$(call timing_env,$(1),$(2),$(3),$(@D)) timeout $(TIMING_TIMEOUT) $(PNR) -exit $(4) > $(@D)/session.log 2>&1 || status=$$?; \
	if [ ! -s $@ ]; then \
	  echo "FAIL $(notdir $(basename $(4))) $(3) $(1) $(2): session ended with $$status and no verdict, see $(@D)/session.log" > $@; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $@; then \
	  echo "FAIL $(notdir $(basename $(4))) $(3) $(1) $(2): session ended with $$status, see $(@D)/session.log" > $@; \
	fi; \
	cat $@
endef

# One mode at one corner. The flat view reads both levels' netlists with the
# partition's parasitics at each of its four copies, and the abstract view
# reads line_store with the partition's timing views, for comparison only.
define timing_target
$(TIMING_DIR)/$(3)/$(1)_$(2)/verdict.txt: scripts/flat_timing.tcl constraints/line_store_$(1).sdc $(timing_common)
	$$(call timing_session,$(1),$(2),$(3),scripts/flat_timing.tcl)
endef

$(foreach view,flat abstract,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	$(eval $(call timing_target,$(mode),$(corner),$(view))))))

flat_verdicts := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/flat/$(mode)_$(corner)/verdict.txt))
abstract_verdicts := $(subst /flat/,/abstract/,$(flat_verdicts))

# Setup at SS and hold at FF in both modes; fails on any failed flat session
.PHONY: flat-timing
flat-timing: $(flat_verdicts) $(abstract_verdicts) scripts/timing_summary.py
	python3 scripts/timing_summary.py --timing $(TIMING_DIR) --modes $(TIMING_MODES) \
		--partition $(TILE_COLUMN_SIGNOFF) | tee $(TIMING_DIR)/flat_timing.txt
	@cat $(abstract_verdicts)
	@cat $(flat_verdicts)
	@! grep -h '^FAIL' $(flat_verdicts)

# Clock arrival of clk and pclk over both levels, in functional operation
arrival_verdicts := $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/arrival/func_$(corner)/verdict.txt)

# u_column0 has no west edge store, so the top ties its edge_rsp_valid low and
# the edge fetch's landing gate, and the copy of it that the partition's tree
# makes, never open in functional operation.
TIMING_HELD_GATES := u_column0/u_fetch.u_land_gate.u_cell u_column0/clone_1_u_fetch_u_land_gate_u_cell

$(TIMING_DIR)/arrival/func_%/verdict.txt: scripts/clock_arrival.tcl constraints/line_store_func.sdc $(timing_common)
	$(call timing_session,func,$*,flat,scripts/clock_arrival.tcl)

.PHONY: clock-arrival
clock-arrival: $(arrival_verdicts)
	@for verdict in $^; do cat $$(dirname $$verdict)/summary.txt; done
	@! grep -h '^FAIL' $^

# Bad inputs: each case must fail its session with the expected verdict
timing_cases := tests/cases/timing_bad

.PHONY: flat-timing-test
flat-timing-test: $(timing_cases)/cases.txt $(wildcard $(timing_cases)/*.tcl) scripts/flat_timing.tcl scripts/clock_arrival.tcl $(timing_common)
	@failed=0; \
	while read -r name script mode corner expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  folder=$(TIMING_DIR)/tests/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if $(call timing_env,$$mode,$$corner,flat,$$folder) TIMING_CASE=$(timing_cases)/$$name.tcl \
	      timeout $(TIMING_TIMEOUT) $(PNR) -exit scripts/$$script.tcl > $$folder/session.log 2>&1; then \
	    echo "ACCEPTED $$name: the $$script check passed a bad input"; failed=1; \
	  elif ! grep -q "^FAIL .*$$expected" $$folder/verdict.txt 2>/dev/null; then \
	    echo "WRONG $$name: no verdict with '$$expected', see $$folder/session.log"; failed=1; \
	  else \
	    echo "refused $$name: $$(cat $$folder/verdict.txt)"; \
	  fi; \
	done < $(timing_cases)/cases.txt; \
	exit $$failed

# Input hold margin of the partition: hold at each partition input at FF in
# flat timing against the partition alone, the partition session's offset
# from the flow's finished-layout hold, and the flow's against sign-off's.
# Fails when the derived margin exceeds the one that the layout was built
# with, or on any input it cannot read.
INPUT_HOLD_DIR := $(TIMING_DIR)/input_hold
input_hold_margin = $(shell sed -n 's/^set input_hold_margin \([0-9.]*\).*/\1/p' flow/tile_column/settings.tcl)

$(INPUT_HOLD_DIR)/input_hold_partition.tsv: scripts/input_hold.tcl $(BUILD)/tile_column/6_final.odb $(BUILD)/tile_column/final.spef constraints/tile_column.sdc
	mkdir -p $(@D)
	VIEW=partition OUT_DIR=$(@D) TECH_TCL=$(BUILD)/tech/tech.tcl THREADS=$(TIMING_THREADS) DATABASE=$(BUILD)/tile_column/6_final.odb \
		SDC=constraints/tile_column.sdc SPEF=$(BUILD)/tile_column/final.spef timeout $(TIMING_TIMEOUT) $(PNR) -exit $< > $(@D)/partition.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(@D)/partition.log; exit 1; }

$(INPUT_HOLD_DIR)/input_hold_flat.tsv: scripts/input_hold.tcl constraints/line_store_func.sdc $(timing_common)
	mkdir -p $(@D)
	$(call timing_env,func,ff,flat,$(@D)) timeout $(TIMING_TIMEOUT) $(PNR) -exit $< > $(@D)/flat.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(@D)/flat.log; exit 1; }

.PHONY: input-hold input-hold-test
input-hold: $(INPUT_HOLD_DIR)/input_hold_partition.tsv $(INPUT_HOLD_DIR)/input_hold_flat.tsv scripts/input_hold.py $(TILE_COLUMN_SIGNOFF)
	python3 scripts/input_hold.py --partition $(INPUT_HOLD_DIR)/input_hold_partition.tsv --flat $(INPUT_HOLD_DIR)/input_hold_flat.tsv \
		--copies $(TIMING_BLOCK_PATHS) --flow-report $(BUILD)/tile_column/reports/final.txt --signoff $(TILE_COLUMN_SIGNOFF) \
		--margin $(input_hold_margin) | tee $(INPUT_HOLD_DIR)/input_hold.txt

# The derivation must refuse a damaged table, a margin below the derived one
# and a missing table. The bad tables are cut from the good ones.
input-hold-test: $(INPUT_HOLD_DIR)/input_hold_partition.tsv $(INPUT_HOLD_DIR)/input_hold_flat.tsv scripts/input_hold.py
	@rm -rf $(INPUT_HOLD_DIR)/tests
	@mkdir -p $(INPUT_HOLD_DIR)/tests
	@arguments="--copies $(TIMING_BLOCK_PATHS) --flow-report $(BUILD)/tile_column/reports/final.txt --signoff $(TILE_COLUMN_SIGNOFF)"; \
	partition=$(INPUT_HOLD_DIR)/input_hold_partition.tsv; flat=$(INPUT_HOLD_DIR)/input_hold_flat.tsv; bad=$(INPUT_HOLD_DIR)/tests; \
	head -c 300 $$flat > $$bad/cut.tsv; \
	sed '3s/\t[-0-9.]*\t/\tfast\t/' $$partition > $$bad/unparsed.tsv; \
	failed=0; \
	for case in "cut|--partition $$partition --flat $$bad/cut.tsv --margin 100|line not understood" \
	    "unparsed|--partition $$bad/unparsed.tsv --flat $$flat --margin 100|figures not understood" \
	    "low margin|--partition $$partition --flat $$flat --margin -100|exceeds the margin" \
	    "missing|--partition $$partition --flat $$bad/none.tsv --margin 100|No such file"; do \
	  name=$${case%%|*}; rest=$${case#*|}; options=$${rest%%|*}; expected=$${rest#*|}; \
	  if python3 scripts/input_hold.py $$options $$arguments > $$bad/out.txt 2>&1; then \
	    echo "ACCEPTED $$name: the derivation passed a bad input"; failed=1; \
	  elif ! grep -q "^FAIL.*$$expected" $$bad/out.txt; then \
	    echo "WRONG $$name: no '$$expected'"; cat $$bad/out.txt; failed=1; \
	  else \
	    echo "refused $$name: $$(grep '^FAIL' $$bad/out.txt | head -1)"; \
	  fi; \
	done; \
	exit $$failed
