# ============================================================================
# flow.mk  Implementation flow rules, included by the top Makefile
# ============================================================================

FLOW_DIR   ?= $(CURDIR)/flow
BUILD_ROOT ?= $(CURDIR)/build
THREADS    ?= 6
YOSYS      ?= yosys
OPENROAD   ?= openroad
SIGNOFF    ?= signoff

export FLOW_DIR THREADS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs' content and settings. It is
# rewritten only when that hash changes, so a stage reruns after a real
# change of an input and never after a mere touch.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

ARE_PORT_BUILD := $(BUILD_ROOT)/are_port
PYTHON         ?= python3
ARE_PORT_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/are_port.json"))["files"]))')
ARE_PORT_SDC   := constraints/are_port.func.sdc
ARE_PORT_ENV   := DESIGN=are_port BUILD_DIR=$(ARE_PORT_BUILD) SDC_FILE=$(CURDIR)/$(ARE_PORT_SDC)
ARE_PORT_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/are_port/setup.tcl

define run_openroad
	@mkdir -p $(ARE_PORT_BUILD)/logs
	$(ARE_PORT_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  $(2) > $(ARE_PORT_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ARE_PORT_BUILD)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|placed|stitch|ir|[0-9]_[a-z_]+):|^Worstcase IR' $(ARE_PORT_BUILD)/logs/$(1).log || true
endef

.PHONY: synth-are_port floorplan-are_port place-are_port cts-are_port check-floorplan-are_port \
        image-are_port ir-are_port early-are_port

synth-are_port: $(ARE_PORT_BUILD)/1_synth.v
floorplan-are_port: $(ARE_PORT_BUILD)/2_floorplan.odb
place-are_port: $(ARE_PORT_BUILD)/3_place.odb
cts-are_port: $(ARE_PORT_BUILD)/4_cts.odb

$(ARE_PORT_BUILD)/1_synth.stamp: $(ARE_PORT_RTL) flow/synth.tcl flow/common/kit.tcl FORCE
	$(call write_stamp,$(ARE_PORT_RTL))

$(ARE_PORT_BUILD)/1_synth.v: $(ARE_PORT_BUILD)/1_synth.stamp
	@mkdir -p $(ARE_PORT_BUILD)/logs
	DESIGN=are_port OUT_DIR=$(ARE_PORT_BUILD) CLOCK_PS=1111 RTL_FILES="$(ARE_PORT_RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(ARE_PORT_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ARE_PORT_BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 'Number of cells\|cells$$' $(ARE_PORT_BUILD)/synth_stat.txt | head -4

$(ARE_PORT_BUILD)/2_floorplan.stamp: $(ARE_PORT_BUILD)/1_synth.v $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/common/scan_swap.tcl flow/are_port/floorplan.tcl flow/are_port/grid.tcl FORCE
	$(call write_stamp,floorplan)

$(ARE_PORT_BUILD)/2_floorplan.odb: $(ARE_PORT_BUILD)/2_floorplan.stamp
	$(call run_openroad,2_floorplan,flow/are_port/floorplan.tcl)

$(ARE_PORT_BUILD)/3_place.stamp: $(ARE_PORT_BUILD)/2_floorplan.odb $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/common/scan_stitch.tcl flow/are_port/place.tcl FORCE
	$(call write_stamp,place)

$(ARE_PORT_BUILD)/3_place.odb: $(ARE_PORT_BUILD)/3_place.stamp
	$(call run_openroad,3_place,flow/are_port/place.tcl)

$(ARE_PORT_BUILD)/4_cts.stamp: $(ARE_PORT_BUILD)/3_place.odb $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/are_port/clock.tcl FORCE
	$(call write_stamp,cts)

$(ARE_PORT_BUILD)/4_cts.odb: $(ARE_PORT_BUILD)/4_cts.stamp
	$(call run_openroad,4_cts,flow/are_port/clock.tcl)

check-floorplan-are_port: $(ARE_PORT_BUILD)/3_place.odb
	$(ARE_PORT_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

image-are_port: $(ARE_PORT_BUILD)/3_place.png
$(ARE_PORT_BUILD)/3_place.png: $(ARE_PORT_BUILD)/3_place.odb flow/image.tcl
	$(ARE_PORT_ENV) IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl > $(ARE_PORT_BUILD)/logs/image.log 2>&1
	@test -s $@

ir-are_port: export IR_DB = $(ARE_PORT_BUILD)/4_cts.odb
ir-are_port: $(ARE_PORT_BUILD)/4_cts.odb
	$(call run_openroad,ir,flow/are_port/ir.tcl)

early-are_port: $(ARE_PORT_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/are_port.toml --early $<
