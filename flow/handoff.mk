# ============================================================================
# handoff.mk  Hand-off views of both levels
# ============================================================================

HANDOFF_DIR     := $(BUILD_ROOT)/handoff
HANDOFF_THREADS := 4
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_IR      ?= $(BUILD_ROOT)/ir-reports

# Final files of each level. Pointed elsewhere, a missing file that no rule
# makes stops the run.
HANDOFF_are_port_ODB  ?= $(ARE_PORT_BUILD)/6_final.odb
HANDOFF_are_port_GDS  ?= $(ARE_PORT_BUILD)/6_final.gds
HANDOFF_are_port_SPEF ?= $(ARE_PORT_BUILD)/6_final.spef
HANDOFF_are_port_SCAN ?= $(ARE_PORT_BUILD)/scan_chains.txt
HANDOFF_are_top_ODB   ?= $(ARE_TOP_BUILD)/6_final.odb
HANDOFF_are_top_GDS   ?= $(ARE_TOP_BUILD)/6_final.gds
HANDOFF_are_top_SPEF  ?= $(ARE_TOP_BUILD)/6_final.spef
HANDOFF_are_top_SCAN  ?= $(ARE_TOP_BUILD)/scan_chains.txt

.PHONY: handoff

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# handoff_session LOG,SCRIPT,SETTINGS
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(HANDOFF_THREADS) $(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/$(1).log
endef

# An empty copy is removed, so that it is made again once its source is mended.
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { rm -f $@; echo "handoff: $< is empty"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Files common to both levels
# ----------------------------------------------------------------------------

# handoff_level LEVEL,PARTITION_LIB
define handoff_level
$(1)_OUT := $(HANDOFF_DIR)/$(1)

$$($(1)_OUT)/$(1).gds: $$(HANDOFF_$(1)_GDS)
	$$(handoff_copy)

$$($(1)_OUT)/$(1).scan_chains.txt: $$(HANDOFF_$(1)_SCAN)
	$$(handoff_copy)

# one extraction serves every corner
$$($(1)_OUT)/$(1)_ss.spef $$($(1)_OUT)/$(1)_tt.spef $$($(1)_OUT)/$(1)_ff.spef: $$(HANDOFF_$(1)_SPEF)
	$$(handoff_copy)

$$($(1)_OUT)/$(1).func.sdc $$($(1)_OUT)/$(1).shift.sdc: $$($(1)_OUT)/%: constraints/%
	$$(handoff_copy)

$$($(1)_OUT)/$(1).func.written.sdc $$($(1)_OUT)/$(1).func.ports.txt $$($(1)_OUT)/$(1).v \
    $$($(1)_OUT)/$(1).pg.v &: $$(HANDOFF_$(1)_ODB) constraints/$(1).func.sdc $(2) flow/handoff/mode.tcl
	$$(call handoff_session,$(1)_func,flow/handoff/mode.tcl,HANDOFF_DESIGN=$(1) HANDOFF_MODE=func \
	  HANDOFF_DB=$$(HANDOFF_$(1)_ODB) HANDOFF_MODE_SDC=constraints/$(1).func.sdc $(if $(2),HANDOFF_PORT_LIB=$(2)) \
	  HANDOFF_SDC_OUT=$$($(1)_OUT)/$(1).func.written.sdc HANDOFF_PORTS_OUT=$$($(1)_OUT)/$(1).func.ports.txt \
	  HANDOFF_NETLIST=$$($(1)_OUT)/$(1).v HANDOFF_PG_NETLIST=$$($(1)_OUT)/$(1).pg.v)

$$($(1)_OUT)/$(1).shift.written.sdc $$($(1)_OUT)/$(1).shift.ports.txt &: $$(HANDOFF_$(1)_ODB) \
    constraints/$(1).shift.sdc $(2) flow/handoff/mode.tcl
	$$(call handoff_session,$(1)_shift,flow/handoff/mode.tcl,HANDOFF_DESIGN=$(1) HANDOFF_MODE=shift \
	  HANDOFF_DB=$$(HANDOFF_$(1)_ODB) HANDOFF_MODE_SDC=constraints/$(1).shift.sdc $(if $(2),HANDOFF_PORT_LIB=$(2)) \
	  HANDOFF_SDC_OUT=$$($(1)_OUT)/$(1).shift.written.sdc HANDOFF_PORTS_OUT=$$($(1)_OUT)/$(1).shift.ports.txt)

$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_OUT)/$(1),.gds .lef _ss.lib _tt.lib _ff.lib .v .pg.v \
  _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc .func.written.sdc .shift.written.sdc \
  .func.ports.txt .shift.ports.txt .func.model.sdc .scan_chains.txt)
endef

$(eval $(call handoff_level,are_port,))
$(eval $(call handoff_level,are_top,$(abspath $(ARE_PORT_LIB))))

# ----------------------------------------------------------------------------
# Partition models and abstract
# ----------------------------------------------------------------------------

# The partition's rules already write these for the top, from the same
# final database, in one session a corner.
$(are_port_OUT)/are_port.lef: $(ARE_PORT_VIEWS)/are_port.lef
$(are_port_OUT)/are_port_ss.lib: $(ARE_PORT_VIEWS)/are_port_ss.lib
$(are_port_OUT)/are_port_tt.lib: $(ARE_PORT_VIEWS)/are_port_tt.lib
$(are_port_OUT)/are_port_ff.lib: $(ARE_PORT_VIEWS)/are_port_ff.lib
$(are_port_OUT)/are_port.func.model.sdc: $(ARE_PORT_VIEWS)/are_port.view.sdc

$(addprefix $(are_port_OUT)/are_port,.lef _ss.lib _tt.lib _ff.lib .func.model.sdc):
	$(handoff_copy)

# ----------------------------------------------------------------------------
# Top models and abstract
# ----------------------------------------------------------------------------

$(are_top_OUT)/are_top.func.model.sdc: constraints/are_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

HANDOFF_TOP_MODEL := HANDOFF_DB=$(HANDOFF_are_top_ODB) HANDOFF_SPEF=$(HANDOFF_are_top_SPEF) \
                     HANDOFF_SDC=$(are_top_OUT)/are_top.func.model.sdc
HANDOFF_TOP_MODEL_INPUTS := $(HANDOFF_are_top_ODB) $(HANDOFF_are_top_SPEF) $(are_top_OUT)/are_top.func.model.sdc \
                            flow/handoff/views.tcl

$(are_top_OUT)/are_top.lef $(are_top_OUT)/are_top_ss.lib &: $(HANDOFF_TOP_MODEL_INPUTS) $(ARE_PORT_LIB)
	$(call handoff_session,are_top_ss,flow/handoff/views.tcl,$(HANDOFF_TOP_MODEL) HANDOFF_CORNER=SS \
	  HANDOFF_LIBRARY=are_top_ss HANDOFF_PORT_LIB=$(abspath $(ARE_PORT_LIB)) \
	  HANDOFF_LIB=$(are_top_OUT)/are_top_ss.lib HANDOFF_LEF=$(are_top_OUT)/are_top.lef)

$(are_top_OUT)/are_top_tt.lib: $(HANDOFF_TOP_MODEL_INPUTS) $(ARE_PORT_LIB_TT)
	$(call handoff_session,are_top_tt,flow/handoff/views.tcl,$(HANDOFF_TOP_MODEL) HANDOFF_CORNER=TT \
	  HANDOFF_LIBRARY=are_top_tt HANDOFF_PORT_LIB=$(abspath $(ARE_PORT_LIB_TT)) HANDOFF_LIB=$@)

$(are_top_OUT)/are_top_ff.lib: $(HANDOFF_TOP_MODEL_INPUTS) $(ARE_PORT_LIB_FF)
	$(call handoff_session,are_top_ff,flow/handoff/views.tcl,$(HANDOFF_TOP_MODEL) HANDOFF_CORNER=FF \
	  HANDOFF_LIBRARY=are_top_ff HANDOFF_PORT_LIB=$(abspath $(ARE_PORT_LIB_FF)) HANDOFF_LIB=$@)

# ----------------------------------------------------------------------------
# IR reports and index
# ----------------------------------------------------------------------------

# The IR reports come from their own target. They are copied when present,
# and the index says whether they were. Every session of the top loads its
# final database, so the files are made one at a time.
.NOTPARALLEL: handoff

handoff: $(are_port_HANDOFF_FILES) $(are_top_HANDOFF_FILES) flow/handoff/manifest.tcl
	rm -rf $(HANDOFF_DIR)/ir-reports
	if [ -d $(HANDOFF_IR) ]; then cp -r $(HANDOFF_IR) $(HANDOFF_DIR)/ir-reports; \
	  else echo "handoff: $(HANDOFF_IR) is absent, so the set has no IR reports"; fi
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR) "$$(git rev-parse HEAD)" \
	  $(HANDOFF_IR) "$(HANDOFF_are_port_ODB) $(HANDOFF_are_top_ODB)" $(are_port_HANDOFF_FILES) $(are_top_HANDOFF_FILES)
