# ============================================================================
# ir_reports.mk  Peak-workload IR reports, drop maps and track shares
# ============================================================================

IR_REPORTS := $(BUILD_ROOT)/ir-reports
IR_THREADS ?= 4

# The reports read the final databases and sign-off's power tables as they
# stand. The paths are relative, so that these rules never start a rebuild
# of a final database through the flow's own rules (make final-LEVEL does).
IR_PORT_DB      ?= build/are_port/6_final.odb
IR_PORT_DEF     ?= build/are_port/6_final.def
IR_PORT_SIGNOFF ?= build/signoff/are_port
IR_TOP_DB       ?= build/are_top/6_final.odb
IR_TOP_DEF      ?= build/are_top/6_final.def
IR_TOP_SIGNOFF  ?= build/signoff/are_top

# Map bins of two cell rows
IR_MAP_BIN := 0.54

IR_SCRIPTS := flow/ir/drop.tcl flow/ir/straps.tcl flow/are_top/bumps.tcl

.PHONY: ir-reports

# ----------------------------------------------------------------------------
# Peak-to-workload ratio
# ----------------------------------------------------------------------------

# PEAK_RATIO is the ratio that scripts/peak_activity.py prints, read from
# its output file unless given; with neither the reports stop. The file
# changes only with the ratio, so the loads follow it.
PEAK_RATIO_FILE ?= build/peak/peak_ratio.txt
PEAK_RATIO ?= $(shell awk '/^PEAK_RATIO /{print $$2}' $(PEAK_RATIO_FILE) 2>/dev/null)
$(IR_REPORTS)/peak_ratio.txt: FORCE
	@if [ -z "$(PEAK_RATIO)" ]; then \
	  echo "ir-reports: PEAK_RATIO is not set; give the ratio that scripts/peak_activity.py prints (PEAK_RATIO <x>)"; \
	  exit 1; fi
	@mkdir -p $(@D)
	@echo '$(PEAK_RATIO)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Loads at 1.25 times peak
# ----------------------------------------------------------------------------

$(IR_REPORTS)/are_port_power.tsv: $(IR_REPORTS)/peak_ratio.txt scripts/ir_loads.py \
    $(IR_PORT_SIGNOFF)/power/instances.tsv $(IR_PORT_SIGNOFF)/report.json
	$(PYTHON) scripts/ir_loads.py --level are_port --signoff $(IR_PORT_SIGNOFF) --ratio '$(PEAK_RATIO)' --out $@

$(IR_REPORTS)/are_top_power.tsv: $(IR_REPORTS)/peak_ratio.txt scripts/ir_loads.py $(IR_REPORTS)/are_port_power.tsv \
    $(IR_TOP_SIGNOFF)/power/instances.tsv $(IR_TOP_SIGNOFF)/report.json
	$(PYTHON) scripts/ir_loads.py --level are_top --signoff $(IR_TOP_SIGNOFF) --ratio '$(PEAK_RATIO)' \
	  --partition-load $(IR_REPORTS)/are_port_power.tsv --out $@

# ----------------------------------------------------------------------------
# Drop analysis, one session a level
# ----------------------------------------------------------------------------

# The log is written under a temporary name, so that a failed session
# leaves no log that make would take as done.
define ir_session
	IR_LEVEL=$(1) IR_DB=$(abspath $(2)) IR_POWER=$(IR_REPORTS)/$(1)_power.tsv IR_OUT=$(IR_REPORTS) \
	  THREADS=$(IR_THREADS) $(OPENROAD) -no_init -no_splash -threads $(IR_THREADS) -exit flow/ir/drop.tcl \
	  > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(STRAPS|LOAD|SOURCES) |^Worstcase IR drop|^Percentage drop' $@
endef

$(IR_REPORTS)/are_port.ir.log: $(IR_PORT_DB) $(IR_REPORTS)/are_port_power.tsv $(IR_SCRIPTS)
	$(call ir_session,are_port,$(IR_PORT_DB))

$(IR_REPORTS)/are_top.ir.log: $(IR_TOP_DB) $(IR_REPORTS)/are_top_power.tsv $(IR_SCRIPTS)
	$(call ir_session,are_top,$(IR_TOP_DB))

# ----------------------------------------------------------------------------
# Maps, track shares and the summary
# ----------------------------------------------------------------------------

ir-reports: $(IR_REPORTS)/are_port.ir.log $(IR_REPORTS)/are_top.ir.log $(IR_PORT_DEF) $(IR_TOP_DEF)
	for level in are_port are_top; do for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py --voltage $(IR_REPORTS)/$${level}_$$rail.voltage.csv --grid $(IR_REPORTS)/$${level}_grid.tsv \
	    --rail $$rail --bin $(IR_MAP_BIN) --out $(IR_REPORTS)/$${level}_drop_$$rail.png || exit 1; \
	done; done
	$(PYTHON) scripts/grid_tracks.py --partition $(IR_REPORTS)/are_port_grid.tsv $(IR_PORT_DEF) \
	  --top $(IR_REPORTS)/are_top_grid.tsv $(IR_TOP_DEF) --out $(IR_REPORTS)/grid_tracks.txt
	$(PYTHON) scripts/ir_reports.py --dir $(IR_REPORTS)
