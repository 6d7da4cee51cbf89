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

# Two makes side by side write their temporary stamps under their own
# process numbers, so that neither moves the other's.
ifndef MAKE_PID
MAKE_PID := $(shell echo $$PPID)
endif

# A stage's stamp holds the hash of its inputs' content and settings. It is
# rewritten only when that hash changes, so a stage reruns after a real
# change of an input and never after a mere touch. A SPEF's date line is
# left out, since every extraction writes a new one.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; for f in $(filter-out FORCE,$^); do \
	    case $$f in *.spef) LC_ALL=C sed '/^\*DATE /d' $$f;; *) cat $$f;; esac; done; } \
	  | sha256sum > $@.new.$(MAKE_PID) \
	  && if cmp -s $@.new.$(MAKE_PID) $@; then rm $@.new.$(MAKE_PID); else mv $@.new.$(MAKE_PID) $@; fi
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
ARE_PORT_SHIFT_SDC := constraints/are_port.shift.sdc
ARE_PORT_ENV   := DESIGN=are_port BUILD_DIR=$(ARE_PORT_BUILD) SDC_FILE=$(CURDIR)/$(ARE_PORT_SDC) \
                  SHIFT_SDC_FILE=$(CURDIR)/$(ARE_PORT_SHIFT_SDC)
ARE_PORT_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/are_port/setup.tcl

define run_openroad
	@mkdir -p $(ARE_PORT_BUILD)/logs
	$(ARE_PORT_ENV) $(3) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  $(2) > $(ARE_PORT_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ARE_PORT_BUILD)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|placed|stitch|restitch|route|eco|eco_size|extract|final|ir|[0-9]_[a-zA-Z0-9_]+):|^Worstcase IR' \
	  $(ARE_PORT_BUILD)/logs/$(1).log || true
endef

.PHONY: synth-are_port floorplan-are_port place-are_port cts-are_port route-are_port eco-are_port \
        final-are_port gds-are_port timing-are_port views-are_port check-floorplan-are_port \
        image-are_port route-image-are_port ir-are_port early-are_port signoff-are_port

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

$(ARE_PORT_BUILD)/4_cts.stamp: $(ARE_PORT_BUILD)/3_place.odb $(ARE_PORT_SDC) $(ARE_PORT_SHIFT_SDC) \
    $(ARE_PORT_COMMON) flow/common/clock_gate_balance.tcl flow/common/scan_restitch.tcl \
    flow/are_port/clock.tcl FORCE
	$(call write_stamp,cts)

$(ARE_PORT_BUILD)/4_cts.odb: $(ARE_PORT_BUILD)/4_cts.stamp
	$(call run_openroad,4_cts,flow/are_port/clock.tcl)

# ----------------------------------------------------------------------------
# Routing, repair round and final database
# ----------------------------------------------------------------------------

route-are_port: $(ARE_PORT_BUILD)/5_route.odb
eco-are_port: $(ARE_PORT_BUILD)/5_eco.odb
final-are_port: $(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.gds

$(ARE_PORT_BUILD)/5_1_grt.stamp: $(ARE_PORT_BUILD)/4_cts.odb $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/are_port/global_route.tcl FORCE
	$(call write_stamp,global_route)

$(ARE_PORT_BUILD)/5_1_grt.odb: $(ARE_PORT_BUILD)/5_1_grt.stamp
	$(call run_openroad,5_1_grt,flow/are_port/global_route.tcl)

$(ARE_PORT_BUILD)/5_route.stamp: $(ARE_PORT_BUILD)/5_1_grt.odb $(ARE_PORT_COMMON) flow/are_port/route.tcl FORCE
	$(call write_stamp,route)

$(ARE_PORT_BUILD)/5_route.odb: $(ARE_PORT_BUILD)/5_route.stamp
	$(call run_openroad,5_route,flow/are_port/route.tcl)

$(ARE_PORT_BUILD)/5_eco.stamp: $(ARE_PORT_BUILD)/5_route.odb $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/are_port/eco.tcl flow/are_port/eco_resize.tcl FORCE
	$(call write_stamp,eco)

# A round with nothing to repair copies the routed database, and the copy
# keeps its old date.
$(ARE_PORT_BUILD)/5_eco.odb: $(ARE_PORT_BUILD)/5_eco.stamp
	$(call run_openroad,5_eco,flow/are_port/eco.tcl)
	@if [ -s $(ARE_PORT_BUILD)/5_eco.resize ]; then $(MAKE) --no-print-directory eco-resize-are_port; fi
	@touch $@

# The drivers that the round chose are swapped in a session of its own.
# When the router stops at a pin without access point (DRT-1231), the
# session runs again with that pin's net unrouted as well.
ECO_LOG := $(ARE_PORT_BUILD)/logs/5_eco_resize.log
.PHONY: eco-resize-are_port
eco-resize-are_port:
	@mkdir -p $(ARE_PORT_BUILD)/logs
	@rm -f $(ARE_PORT_BUILD)/5_eco.reroute
	@for round in 1 2 3; do \
	  echo "eco: driver swap, round $$round"; \
	  $(ARE_PORT_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/are_port/eco_resize.tcl \
	    > $(ECO_LOG).$$round 2>&1 && { cp $(ECO_LOG).$$round $(ECO_LOG); grep -a '^eco:' $(ECO_LOG); exit 0; }; \
	  grep -ao 'DRT-1231\] Pin [^ ]* does not' $(ECO_LOG).$$round | awk '{print $$3}' > $(ECO_LOG).pins; \
	  if [ ! -s $(ECO_LOG).pins ]; then tail -30 $(ECO_LOG).$$round; exit 1; fi; \
	  cat $(ECO_LOG).pins >> $(ARE_PORT_BUILD)/5_eco.reroute; \
	done; \
	echo "eco: the router still stops after three rounds"; exit 1

# ----------------------------------------------------------------------------
# Second routed repair round and size-up round
# ----------------------------------------------------------------------------

# The second round is the first's script on the first's database: repair
# on its extracted wires, then every net routed again from a fresh global
# route. Its driver-swap path (5_eco2.resize) has no rule of its own.
$(ARE_PORT_BUILD)/5_eco2.stamp: $(ARE_PORT_BUILD)/5_eco.odb $(ARE_PORT_SDC) $(ARE_PORT_COMMON) \
    flow/are_port/eco.tcl FORCE
	$(call write_stamp,eco2)

$(ARE_PORT_BUILD)/5_eco2.odb: $(ARE_PORT_BUILD)/5_eco2.stamp
	$(call run_openroad,5_eco2,flow/are_port/eco.tcl,ECO_IN=5_eco ECO_OUT=5_eco2)
	@if [ -s $(ARE_PORT_BUILD)/5_eco2.resize ]; then echo "eco2: driver swaps alone are not routed here"; exit 1; fi
	@touch $@

# The second round's extracted wires, from a session of their own
$(ARE_PORT_BUILD)/5_eco2.spef: $(ARE_PORT_BUILD)/5_eco2.odb flow/are_port/extract.tcl
	$(call run_openroad,5_eco2_extract,flow/are_port/extract.tcl,EXTRACT_DB=$< EXTRACT_SPEF=$@)

# Size-up round: the edit, supply stacks at the rails' dead ends
# (grid_patch.py), then every signal net routed again in detail on the
# second round's guides, in sessions of their own.
$(ARE_PORT_BUILD)/5_eco3.stamp: $(ARE_PORT_BUILD)/5_eco2.odb $(ARE_PORT_BUILD)/5_eco2.spef $(ARE_PORT_SDC) \
    $(ARE_PORT_COMMON) flow/are_port/eco_size.tcl flow/are_port/grid_patch.py flow/are_port/eco_size_route.tcl FORCE
	$(call write_stamp,eco3)

$(ARE_PORT_BUILD)/5_eco3.odb: $(ARE_PORT_BUILD)/5_eco3.stamp
	$(call run_openroad,5_eco3_edit,flow/are_port/eco_size.tcl)
	$(ARE_PORT_ENV) PATCH_IN=5_eco3_edit PATCH_OUT=5_eco3_pdn PATCH_WIRES=drop $(OPENROAD) -python -no_init -no_splash -exit \
	  flow/are_port/grid_patch.py > $(ARE_PORT_BUILD)/logs/5_eco3_pdn.log 2>&1 \
	  || { tail -30 $(ARE_PORT_BUILD)/logs/5_eco3_pdn.log; exit 1; }
	@grep -a '^grid_patch:' $(ARE_PORT_BUILD)/logs/5_eco3_pdn.log
	$(call run_openroad,5_eco3_route,flow/are_port/eco_size_route.tcl)

.PHONY: eco2-are_port eco3-are_port
eco2-are_port: $(ARE_PORT_BUILD)/5_eco2.odb
eco3-are_port: $(ARE_PORT_BUILD)/5_eco3.odb

$(ARE_PORT_BUILD)/6_final.stamp: $(ARE_PORT_BUILD)/5_eco3.odb $(ARE_PORT_COMMON) flow/common/scan_trace.tcl \
    flow/are_port/final.tcl FORCE
	$(call write_stamp,final)

$(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.def $(ARE_PORT_BUILD)/6_final.v \
    $(ARE_PORT_BUILD)/6_final.spef &: $(ARE_PORT_BUILD)/6_final.stamp
	$(call run_openroad,6_final,flow/are_port/final.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed with the platform's layer table and the cells' own
# GDS, each cell kept as an instance. The register file macro has no GDS,
# so its cell stays empty and is allowed to.
ARE_PORT_KIT := $(FLOW_HOME)/platforms/asap7
ARE_PORT_GDS_LEFS := $(ARE_PORT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(ARE_PORT_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ARE_PORT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ARE_PORT_KIT)/lef/fakeregfile_128x64.lef
ARE_PORT_CELL_GDS := $(ARE_PORT_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ARE_PORT_KIT)/gds/asap7sc7p5t_28_R_220121a.gds

gds-are_port: $(ARE_PORT_BUILD)/6_final.gds

$(ARE_PORT_BUILD)/klayout.lyt: $(ARE_PORT_KIT)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ARE_PORT_GDS_LEFS) --reference-dir $(ARE_PORT_BUILD)

$(ARE_PORT_BUILD)/6_final.gds: $(ARE_PORT_BUILD)/6_final.def $(ARE_PORT_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=are_port -rd in_def=$< \
	  -rd in_files="$(ARE_PORT_CELL_GDS)" -rd seal_file="" -rd out_file=$(ARE_PORT_BUILD)/6_final.new.gds \
	  -rd tech_file=$(ARE_PORT_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ARE_PORT_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ARE_PORT_BUILD)/logs/6_gds.log; exit 1; }
	@mv $(ARE_PORT_BUILD)/6_final.new.gds $@
	@grep -E 'ERROR|WARNING' $(ARE_PORT_BUILD)/logs/6_gds.log || true

# ----------------------------------------------------------------------------
# Routed timing, one corner and mode a session
# ----------------------------------------------------------------------------

ARE_PORT_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(ARE_PORT_BUILD)/reports/6_final_$(mode)_$(corner).timing.rpt))

timing-are_port: $(ARE_PORT_TIMING)

$(ARE_PORT_BUILD)/reports/6_final_%.timing.rpt: $(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.spef \
    flow/are_port/timing.tcl constraints/are_port.func.sdc constraints/are_port.shift.sdc
	$(call run_openroad,6_timing_$*,flow/are_port/timing.tcl,TIMING_MODE=$(word 1,$(subst _, ,$*)) \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_SDC=$(CURDIR)/constraints/are_port.$(word 1,$(subst _, ,$*)).sdc)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Abstract, netlist and a timing model for each corner, from the routed
# database and its extracted parasitics. Each corner is written in a
# session of its own, from the SDC without set_driving_cell.
ARE_PORT_VIEWS := $(ARE_PORT_BUILD)/views
ARE_PORT_VIEW_FILES := $(ARE_PORT_VIEWS)/are_port.lef $(ARE_PORT_VIEWS)/are_port.v \
  $(ARE_PORT_VIEWS)/are_port_ss.lib $(ARE_PORT_VIEWS)/are_port_tt.lib $(ARE_PORT_VIEWS)/are_port_ff.lib

views-are_port: $(ARE_PORT_VIEW_FILES)

$(ARE_PORT_VIEWS)/are_port.view.sdc: $(ARE_PORT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(ARE_PORT_VIEWS)/are_port.v: $(ARE_PORT_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ARE_PORT_VIEWS)/are_port.lef $(ARE_PORT_VIEWS)/are_port_ss.lib &: $(ARE_PORT_BUILD)/6_final.odb \
    $(ARE_PORT_BUILD)/6_final.spef $(ARE_PORT_VIEWS)/are_port.view.sdc flow/are_port/views.tcl
	$(call run_openroad,views_ss,flow/are_port/views.tcl,VIEW_CORNER=SS VIEW_LEF=$(ARE_PORT_VIEWS)/are_port.lef)

$(ARE_PORT_VIEWS)/are_port_tt.lib: $(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.spef \
    $(ARE_PORT_VIEWS)/are_port.view.sdc flow/are_port/views.tcl
	$(call run_openroad,views_tt,flow/are_port/views.tcl,VIEW_CORNER=TT)

$(ARE_PORT_VIEWS)/are_port_ff.lib: $(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.spef \
    $(ARE_PORT_VIEWS)/are_port.view.sdc flow/are_port/views.tcl
	$(call run_openroad,views_ff,flow/are_port/views.tcl,VIEW_CORNER=FF)

# ----------------------------------------------------------------------------
# Macro power for sign-off
# ----------------------------------------------------------------------------

# Sign-off reads this copy of the register file's Liberty, which has no
# power groups, and adds each macro's power by hand.
ARE_PORT_MACRO_LIB := $(ARE_PORT_BUILD)/kit/fakeregfile_128x64.lib

$(ARE_PORT_MACRO_LIB): $(ARE_PORT_KIT)/lib/NLDM/fakeregfile_128x64.lib flow/macro_lib.tcl
	tclsh flow/macro_lib.tcl $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-are_port: $(ARE_PORT_BUILD)/6_final.odb $(ARE_PORT_BUILD)/6_final.gds $(ARE_PORT_MACRO_LIB)
	$(SIGNOFF) run signoff/are_port.toml -j $(THREADS) --out $(BUILD_ROOT)/signoff/are_port

check-floorplan-are_port: $(ARE_PORT_BUILD)/3_place.odb
	$(ARE_PORT_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

route-image-are_port: $(ARE_PORT_BUILD)/6_final.png
$(ARE_PORT_BUILD)/6_final.png: $(ARE_PORT_BUILD)/6_final.odb flow/are_port/image.tcl
	$(ARE_PORT_ENV) IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/are_port/image.tcl > $(ARE_PORT_BUILD)/logs/image_final.log 2>&1
	@test -s $@

image-are_port: $(ARE_PORT_BUILD)/3_place.png
$(ARE_PORT_BUILD)/3_place.png: $(ARE_PORT_BUILD)/3_place.odb flow/image.tcl
	$(ARE_PORT_ENV) IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl > $(ARE_PORT_BUILD)/logs/image.log 2>&1
	@test -s $@

ir-are_port: export IR_DB = $(ARE_PORT_BUILD)/4_cts.odb
ir-are_port: $(ARE_PORT_BUILD)/4_cts.odb
	$(call run_openroad,ir,flow/are_port/ir.tcl)

early-are_port: $(ARE_PORT_BUILD)/3_place.odb $(ARE_PORT_MACRO_LIB)
	$(SIGNOFF) run signoff/are_port.toml --early $(ARE_PORT_BUILD)/3_place.odb
