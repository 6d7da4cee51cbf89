# ============================================================================
# are_top.mk  Top-level flow rules
# ============================================================================

FLOW_DIR   ?= $(CURDIR)/flow
BUILD_ROOT ?= $(CURDIR)/build
YOSYS      ?= yosys
OPENROAD   ?= openroad
SIGNOFF    ?= signoff

# Two makes side by side write their temporary stamps under their own
# process numbers, so that neither moves the other's.
ifndef MAKE_PID
MAKE_PID := $(shell echo $$PPID)
endif

# Same content stamp as the partition's rules, for a standalone run.
ifndef write_stamp
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; for f in $(filter-out FORCE,$^); do \
	    case $$f in *.spef) LC_ALL=C sed '/^\*DATE /d' $$f;; *) cat $$f;; esac; done; } \
	  | sha256sum > $@.new.$(MAKE_PID) \
	  && if cmp -s $@.new.$(MAKE_PID) $@; then rm $@.new.$(MAKE_PID); else mv $@.new.$(MAKE_PID) $@; fi
endef
FORCE:
.PHONY: FORCE
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ARE_TOP_BUILD   := $(BUILD_ROOT)/are_top
ARE_TOP_THREADS := 8
ARE_TOP_RTL     := $(addprefix rtl/,are_pkg.sv are_top.sv are_xbar.sv are_xbar_source.sv are_xbar_dest.sv \
                     are_local_port.sv are_sequencer.sv are_apb_regs.sv are_tap.sv are_request_send.sv \
                     are_request_receive.sv are_clock_mux.sv are_reset_sync.sv are_sync.sv are_clock_gate.sv)
ARE_TOP_SDC     := constraints/are_top.func.sdc

# Partition views, written by the partition's rules from its routed database
ARE_PORT_LEF     ?= $(BUILD_ROOT)/are_port/views/are_port.lef
ARE_PORT_LIB     ?= $(BUILD_ROOT)/are_port/views/are_port_ss.lib
ARE_PORT_LIB_TT  ?= $(BUILD_ROOT)/are_port/views/are_port_tt.lib
ARE_PORT_LIB_FF  ?= $(BUILD_ROOT)/are_port/views/are_port_ff.lib

ARE_TOP_ENV := DESIGN=are_top BUILD_DIR=$(ARE_TOP_BUILD) SDC_FILE=$(CURDIR)/$(ARE_TOP_SDC) \
               THREADS=$(ARE_TOP_THREADS) FLOW_DIR=$(FLOW_DIR) \
               PORT_LEF=$(abspath $(ARE_PORT_LEF)) PORT_LIB=$(abspath $(ARE_PORT_LIB))
ARE_TOP_SETUP := flow/common/kit.tcl flow/common/setup.tcl flow/are_top/setup.tcl \
                 $(ARE_PORT_LEF) $(ARE_PORT_LIB)

define run_top
	@mkdir -p $(ARE_TOP_BUILD)/logs
	$(ARE_TOP_ENV) $(2) $(OPENROAD) -no_init -no_splash -threads $(ARE_TOP_THREADS) -exit \
	  $(1) > $(ARE_TOP_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -30 $(ARE_TOP_BUILD)/logs/$(3).log; exit 1; }
	@grep -E '^(OUTLINE|KEEPOUT|LINK|GRID|LOAD|BUMPS|CONGESTION|CHECK|scan|place|placed|stitch|3_place|clock|restitch|4_cts|route|5_[a-z_]+|eco|eco_clock|final|trace|6_[a-z_]+|ARRIVAL|BAND)[a-zA-Z_ ]*:? ' \
	  $(ARE_TOP_BUILD)/logs/$(3).log || true
endef

.PHONY: synth-are_top floorplan-are_top place-are_top ir-are_top \
        congestion-are_top bumps-are_top image-are_top check-are_top early-are_top \
        cts-are_top route-are_top eco-are_top eco2-are_top eco3-are_top eco4-are_top final-are_top gds-are_top signoff-are_top route-image-are_top bands-are_top \
        timing-are_top

# ----------------------------------------------------------------------------
# Early partition views
# ----------------------------------------------------------------------------

# The top's early run in CI has no routed partition. It reads views of the
# placed partition, with placement parasitics, from a folder of its own.
ARE_PORT_EARLY       := $(ARE_TOP_BUILD)/early_views
ARE_PORT_EARLY_FILES := $(ARE_PORT_EARLY)/are_port.lef $(ARE_PORT_EARLY)/are_port_ss.lib \
                        $(ARE_PORT_EARLY)/are_port_tt.lib $(ARE_PORT_EARLY)/are_port_ff.lib

$(ARE_PORT_EARLY)/are_port.sdc: constraints/are_port.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define early_view
	VIEW_CORNER=$(1) VIEW_DB=$(BUILD_ROOT)/are_port/3_place.odb VIEW_SDC=$(ARE_PORT_EARLY)/are_port.sdc \
	  VIEW_LIB=$(ARE_PORT_EARLY)/are_port_$(2).lib $(3) FLOW_DIR=$(FLOW_DIR) THREADS=$(ARE_TOP_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/are_top/views.tcl > $(ARE_PORT_EARLY)/views_$(2).log 2>&1 \
	  || { tail -20 $(ARE_PORT_EARLY)/views_$(2).log; exit 1; }
endef

$(ARE_PORT_EARLY)/are_port.lef $(ARE_PORT_EARLY)/are_port_ss.lib &: $(BUILD_ROOT)/are_port/3_place.odb \
    $(ARE_PORT_EARLY)/are_port.sdc flow/are_top/views.tcl
	$(call early_view,SS,ss,VIEW_LEF=$(ARE_PORT_EARLY)/are_port.lef)

$(ARE_PORT_EARLY)/are_port_tt.lib: $(BUILD_ROOT)/are_port/3_place.odb $(ARE_PORT_EARLY)/are_port.sdc \
    flow/are_top/views.tcl
	$(call early_view,TT,tt)

$(ARE_PORT_EARLY)/are_port_ff.lib: $(BUILD_ROOT)/are_port/3_place.odb $(ARE_PORT_EARLY)/are_port.sdc \
    flow/are_top/views.tcl
	$(call early_view,FF,ff)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-are_top: $(ARE_TOP_BUILD)/1_synth.v

$(ARE_TOP_BUILD)/1_synth.stamp: $(ARE_TOP_RTL) $(ARE_PORT_LIB) flow/synth.tcl flow/are_top_synth.tcl \
    flow/common/kit.tcl FORCE
	$(call write_stamp,$(ARE_TOP_RTL))

$(ARE_TOP_BUILD)/1_synth.v: $(ARE_TOP_BUILD)/1_synth.stamp
	@mkdir -p $(ARE_TOP_BUILD)/logs
	DESIGN=are_top OUT_DIR=$(ARE_TOP_BUILD) CLOCK_PS=1111 RTL_FILES="$(ARE_TOP_RTL)" \
	  FLOW_DIR=$(FLOW_DIR) PORT_LIB=$(abspath $(ARE_PORT_LIB)) \
	  $(YOSYS) -c flow/are_top_synth.tcl > $(ARE_TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ARE_TOP_BUILD)/logs/1_synth.log; exit 1; }
	@grep 'Chip area' $(ARE_TOP_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan and grid
# ----------------------------------------------------------------------------

floorplan-are_top: $(ARE_TOP_BUILD)/2_floorplan.odb

$(ARE_TOP_BUILD)/2_floorplan.stamp: $(ARE_TOP_BUILD)/1_synth.v $(ARE_TOP_SETUP) flow/common/scan_swap.tcl \
    flow/are_top/floorplan.tcl flow/are_top/grid.tcl flow/are_top/bumps.tcl FORCE
	$(call write_stamp,floorplan)

$(ARE_TOP_BUILD)/2_floorplan.odb: $(ARE_TOP_BUILD)/2_floorplan.stamp
	$(call run_top,flow/are_top/floorplan.tcl,,2_floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place-are_top: $(ARE_TOP_BUILD)/3_place.odb

$(ARE_TOP_BUILD)/3_place.stamp: $(ARE_TOP_BUILD)/2_floorplan.odb $(ARE_TOP_SDC) $(ARE_TOP_SETUP) \
    flow/common/scan_stitch.tcl flow/are_top/place.tcl FORCE
	$(call write_stamp,place)

$(ARE_TOP_BUILD)/3_place.odb: $(ARE_TOP_BUILD)/3_place.stamp
	$(call run_top,flow/are_top/place.tcl,,3_place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# From the tree on, hold is repaired at the fast corner too, so the stages
# read the partition's fast view as well.
ARE_TOP_LATE_ENV := PORT_LIB_FF=$(abspath $(ARE_PORT_LIB_FF))
ARE_TOP_LATE     := flow/common/kit.tcl flow/common/setup.tcl flow/are_top/late_setup.tcl \
                    $(ARE_PORT_LEF) $(ARE_PORT_LIB) $(ARE_PORT_LIB_FF)

cts-are_top: $(ARE_TOP_BUILD)/4_cts.odb

$(ARE_TOP_BUILD)/4_cts.stamp: $(ARE_TOP_BUILD)/3_place.odb $(ARE_TOP_SDC) $(ARE_TOP_LATE) \
    flow/are_top/scan_restitch.tcl flow/are_top/clock.tcl FORCE
	$(call write_stamp,cts)

$(ARE_TOP_BUILD)/4_cts.odb: $(ARE_TOP_BUILD)/4_cts.stamp
	$(call run_top,flow/are_top/clock.tcl,$(ARE_TOP_LATE_ENV),4_cts)

# ----------------------------------------------------------------------------
# Routing and final database
# ----------------------------------------------------------------------------

route-are_top: $(ARE_TOP_BUILD)/5_route.odb
final-are_top: $(ARE_TOP_BUILD)/6_final.odb $(ARE_TOP_BUILD)/6_final.gds

$(ARE_TOP_BUILD)/5_1_grt.stamp: $(ARE_TOP_BUILD)/4_cts.odb $(ARE_TOP_SDC) $(ARE_TOP_LATE) \
    flow/are_top/global_route.tcl FORCE
	$(call write_stamp,global_route)

$(ARE_TOP_BUILD)/5_1_grt.odb: $(ARE_TOP_BUILD)/5_1_grt.stamp
	$(call run_top,flow/are_top/global_route.tcl,$(ARE_TOP_LATE_ENV),5_1_grt)

$(ARE_TOP_BUILD)/5_route.stamp: $(ARE_TOP_BUILD)/5_1_grt.odb $(ARE_TOP_LATE) flow/are_top/route.tcl FORCE
	$(call write_stamp,route)

# Detailed routing runs alone (about 33 GB at its peak), so it takes twelve
# threads where the other stages take eight.
ARE_TOP_ROUTE_THREADS := 12
# The wires of this route and of the first three repair rounds' routes
# serve only the extraction that the next round's repairs read: the third
# round's global route (eco3_grt.tcl) and the fourth's (eco4_grt.tcl) drop
# every signal wire and route every net again. Their first iteration
# routes every net (27 to 30 minutes at 12 threads in runs 16, 17, 21
# and 23), and the later ones take a further two hours to mend spacing
# markers whose wires are dropped anyway, so these routes stop after
# iteration 0.
# Only the fourth round's route (ARE_TOP_ECO4_END_ITER) runs to its end.
ARE_TOP_ROUTE_END_ITER := 0
$(ARE_TOP_BUILD)/5_route.odb: ARE_TOP_THREADS = $(ARE_TOP_ROUTE_THREADS)
$(ARE_TOP_BUILD)/5_route.odb: $(ARE_TOP_BUILD)/5_route.stamp
	$(call run_top,flow/are_top/route.tcl,$(ARE_TOP_LATE_ENV) THREADS=$(ARE_TOP_ROUTE_THREADS) ROUTE_END_ITER=$(ARE_TOP_ROUTE_END_ITER),5_route)

# ECO round on the routed database: shift-mode clock balance, slew and
# timing repair, then an incremental route (eco_clock.tcl, eco.tcl)
eco-are_top: $(ARE_TOP_BUILD)/5_eco.odb

$(ARE_TOP_BUILD)/5_eco_clock.stamp: $(ARE_TOP_BUILD)/5_route.odb $(ARE_TOP_LATE) constraints/are_top.shift.sdc \
    flow/are_top/eco_insert.tcl flow/are_top/eco_clock.tcl FORCE
	$(call write_stamp,eco_clock)

$(ARE_TOP_BUILD)/5_eco_clock.tcl $(ARE_TOP_BUILD)/5_route.spef &: $(ARE_TOP_BUILD)/5_eco_clock.stamp
	$(call run_top,flow/are_top/eco_clock.tcl,$(ARE_TOP_LATE_ENV) SHIFT_SDC=$(CURDIR)/constraints/are_top.shift.sdc,5_eco_clock)

$(ARE_TOP_BUILD)/5_eco.stamp: $(ARE_TOP_BUILD)/5_eco_clock.tcl $(ARE_TOP_BUILD)/5_route.spef $(ARE_TOP_SDC) \
    $(ARE_TOP_LATE) flow/are_top/eco_insert.tcl flow/are_top/eco.tcl FORCE
	$(call write_stamp,eco)

# The ECO's route starts from the routed database, and its wires too serve
# only the next round's extraction (see ARE_TOP_ROUTE_END_ITER).
ARE_TOP_ECO_END_ITER := 0
$(ARE_TOP_BUILD)/5_eco.odb: ARE_TOP_THREADS = $(ARE_TOP_ROUTE_THREADS)
# When the router stops at a pin without access point (DRT-1231), the round
# runs again with that pin's net unrouted as well (STAGE.reroute).
# Run 38's first round met one to three such pins a round, each round
# further into the route (3, 7 and 13 minutes), and stopped after four:
# it may take eight.
define route_rounds
	@mkdir -p $(ARE_TOP_BUILD)/logs
	@rm -f $(ARE_TOP_BUILD)/$(2).reroute
	@for round in 1 2 3 4 5 6 7 8; do \
	  echo "$(2): round $$round"; \
	  $(ARE_TOP_ENV) $(ARE_TOP_LATE_ENV) $(3) THREADS=$(ARE_TOP_ROUTE_THREADS) ROUTE_END_ITER=$(ARE_TOP_ECO_END_ITER) \
	    $(OPENROAD) -no_init -no_splash -threads $(ARE_TOP_ROUTE_THREADS) -exit $(1) \
	    > $(ARE_TOP_BUILD)/logs/$(2).log.$$round 2>&1 && { cp $(ARE_TOP_BUILD)/logs/$(2).log.$$round $(ARE_TOP_BUILD)/logs/$(2).log; \
	    grep -a '^eco\|^5_eco\|^port_buffers\|^eco_route' $(ARE_TOP_BUILD)/logs/$(2).log; exit 0; }; \
	  grep -ao 'DRT-1231\] Pin [^ ]* does not' $(ARE_TOP_BUILD)/logs/$(2).log.$$round | awk '{print $$3}' > $(ARE_TOP_BUILD)/logs/$(2).pins; \
	  if [ ! -s $(ARE_TOP_BUILD)/logs/$(2).pins ]; then tail -30 $(ARE_TOP_BUILD)/logs/$(2).log.$$round; exit 1; fi; \
	  cat $(ARE_TOP_BUILD)/logs/$(2).pins >> $(ARE_TOP_BUILD)/$(2).reroute; \
	done; \
	echo "$(2): the router still stops after eight rounds"; exit 1
endef

$(ARE_TOP_BUILD)/5_eco.odb: $(ARE_TOP_BUILD)/5_eco.stamp
	$(call route_rounds,flow/are_top/eco.tcl,5_eco)

# Second repair round (eco2_shift.tcl, eco2.tcl): shift-mode hold on the
# ECO's extracted wires, then the link port buffers (port_buffers.tcl), the
# keep-out's spacing, clock leaf buffers, slew repeaters and functional
# repair. Its route runs in a session of its own (eco_route.tcl), which
# routes the changed nets and keeps every other wire.
eco2-are_top: $(ARE_TOP_BUILD)/5_eco2.odb

$(ARE_TOP_BUILD)/5_eco_spef.stamp: $(ARE_TOP_BUILD)/5_eco.odb $(ARE_TOP_LATE) flow/are_top/eco_extract.tcl FORCE
	$(call write_stamp,eco_spef)

$(ARE_TOP_BUILD)/5_eco.spef: $(ARE_TOP_BUILD)/5_eco_spef.stamp
	$(call run_top,flow/are_top/eco_extract.tcl,$(ARE_TOP_LATE_ENV) EXTRACT_DB=$(ARE_TOP_BUILD)/5_eco.odb EXTRACT_SPEF=$@,5_eco_spef)

$(ARE_TOP_BUILD)/5_eco2_shift.stamp: $(ARE_TOP_BUILD)/5_eco.odb $(ARE_TOP_BUILD)/5_eco.spef $(ARE_TOP_LATE) \
    constraints/are_top.shift.sdc flow/are_top/eco_track.tcl flow/are_top/eco2_shift.tcl FORCE
	$(call write_stamp,eco2_shift)

$(ARE_TOP_BUILD)/5_eco2_shift.odb: $(ARE_TOP_BUILD)/5_eco2_shift.stamp
	$(call run_top,flow/are_top/eco2_shift.tcl,$(ARE_TOP_LATE_ENV) SHIFT_SDC=$(CURDIR)/constraints/are_top.shift.sdc,5_eco2_shift)

$(ARE_TOP_BUILD)/5_eco2_edit.stamp: $(ARE_TOP_BUILD)/5_eco2_shift.odb $(ARE_TOP_BUILD)/5_eco.spef $(ARE_TOP_SDC) \
    $(ARE_TOP_LATE) flow/are_top/eco_track.tcl flow/are_top/eco_insert.tcl flow/are_top/port_buffers.tcl \
    flow/are_top/eco2.tcl FORCE
	$(call write_stamp,eco2_edit)

$(ARE_TOP_BUILD)/5_eco2_edit.odb: $(ARE_TOP_BUILD)/5_eco2_edit.stamp
	$(call run_top,flow/are_top/eco2.tcl,$(ARE_TOP_LATE_ENV),5_eco2_edit)

$(ARE_TOP_BUILD)/5_eco2.stamp: $(ARE_TOP_BUILD)/5_eco2_edit.odb $(ARE_TOP_LATE) flow/are_top/eco_route.tcl FORCE
	$(call write_stamp,eco2)

$(ARE_TOP_BUILD)/5_eco2.odb: ARE_TOP_THREADS = $(ARE_TOP_ROUTE_THREADS)
$(ARE_TOP_BUILD)/5_eco2.odb: $(ARE_TOP_BUILD)/5_eco2.stamp
	$(call route_rounds,flow/are_top/eco_route.tcl,5_eco2,ECO_STAGE=5_eco2)

# Third repair round on the second round's routed database and its
# extracted wires, in one session a mode and corner, as sign-off times
# them (eco_corner.tcl): functional mode at SS (clock leaf buffers, slew
# repeaters, delay cells ahead of clock gates, setup and hold repair), at
# FF (the link inputs' delay cells by their hold slack, hold repair), then
# shift-mode hold at SS and at FF.
eco3-are_top: $(ARE_TOP_BUILD)/5_eco3_vt.odb

ARE_TOP_ECO3 := $(ARE_TOP_BUILD)/5_eco2.spef $(ARE_PORT_LIB) $(ARE_PORT_LIB_FF) flow/common/kit.tcl \
                flow/are_top/eco_corner.tcl flow/are_top/eco_liberty.tcl flow/are_top/eco_track.tcl flow/are_top/eco_insert.tcl flow/are_top/eco_repair.tcl
ARE_TOP_ECO3_ENV := PORT_LIB_FF=$(abspath $(ARE_PORT_LIB_FF))

$(ARE_TOP_BUILD)/5_eco2_spef.stamp: $(ARE_TOP_BUILD)/5_eco2.odb $(ARE_TOP_LATE) flow/are_top/eco_extract.tcl FORCE
	$(call write_stamp,eco2_spef)

$(ARE_TOP_BUILD)/5_eco2.spef: $(ARE_TOP_BUILD)/5_eco2_spef.stamp
	$(call run_top,flow/are_top/eco_extract.tcl,$(ARE_TOP_LATE_ENV) EXTRACT_DB=$(ARE_TOP_BUILD)/5_eco2.odb EXTRACT_SPEF=$@,5_eco2_spef)

$(ARE_TOP_BUILD)/5_eco3_ss.stamp: $(ARE_TOP_BUILD)/5_eco2.odb $(ARE_TOP_ECO3) $(ARE_TOP_SDC) \
    flow/are_top/eco3_func_ss.tcl FORCE
	$(call write_stamp,eco3_ss)

$(ARE_TOP_BUILD)/5_eco3_ss.odb: $(ARE_TOP_BUILD)/5_eco3_ss.stamp
	$(call run_top,flow/are_top/eco3_func_ss.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS,5_eco3_ss)

$(ARE_TOP_BUILD)/5_eco3_ff.stamp: $(ARE_TOP_BUILD)/5_eco3_ss.odb $(ARE_TOP_ECO3) $(ARE_TOP_SDC) \
    flow/are_top/eco3_func_ff.tcl FORCE
	$(call write_stamp,eco3_ff ECO_SECOND_CORNER=SS)

# Hold repair at FF sees setup at SS too (eco_corner.tcl).
$(ARE_TOP_BUILD)/5_eco3_ff.odb: $(ARE_TOP_BUILD)/5_eco3_ff.stamp
	$(call run_top,flow/are_top/eco3_func_ff.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=FF ECO_SECOND_CORNER=SS,5_eco3_ff)

$(ARE_TOP_BUILD)/5_eco3_shift_ss.stamp: $(ARE_TOP_BUILD)/5_eco3_ff.odb $(ARE_TOP_ECO3) constraints/are_top.shift.sdc \
    flow/are_top/eco3_shift.tcl FORCE
	$(call write_stamp,eco3_shift_ss)

$(ARE_TOP_BUILD)/5_eco3_shift_ss.odb: $(ARE_TOP_BUILD)/5_eco3_shift_ss.stamp
	$(call run_top,flow/are_top/eco3_shift.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS SHIFT_SDC=$(CURDIR)/constraints/are_top.shift.sdc \
	  ECO_IN=$(ARE_TOP_BUILD)/5_eco3_ff.odb ECO_OUT=$@,5_eco3_shift_ss)

$(ARE_TOP_BUILD)/5_eco3_shift_ff.stamp: $(ARE_TOP_BUILD)/5_eco3_shift_ss.odb $(ARE_TOP_ECO3) constraints/are_top.shift.sdc \
    flow/are_top/eco3_shift.tcl FORCE
	$(call write_stamp,eco3_shift_ff)

$(ARE_TOP_BUILD)/5_eco3_shift_ff.odb: $(ARE_TOP_BUILD)/5_eco3_shift_ff.stamp
	$(call run_top,flow/are_top/eco3_shift.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=FF SHIFT_SDC=$(CURDIR)/constraints/are_top.shift.sdc \
	  ECO_IN=$(ARE_TOP_BUILD)/5_eco3_shift_ss.odb ECO_OUT=$@,5_eco3_shift_ff)

# The route that kept the second round's wires and rerouted the changes did
# not converge (runs 19 and 20), so the last session's database loses every
# signal wire; the crossbar core's densest bins are spread by padding, and
# every net is routed globally (eco3_grt.tcl) and then in detail from those
# guides as the main flow's route does (eco3_route.tcl).
$(ARE_TOP_BUILD)/5_eco3_grt.stamp: $(ARE_TOP_BUILD)/5_eco3_shift_ff.odb $(ARE_TOP_ECO3) $(ARE_TOP_SDC) \
    flow/are_top/eco3_grt.tcl FORCE
	$(call write_stamp,eco3_grt)

$(ARE_TOP_BUILD)/5_eco3_grt.odb: $(ARE_TOP_BUILD)/5_eco3_grt.stamp
	$(call run_top,flow/are_top/eco3_grt.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS,5_eco3_grt)

$(ARE_TOP_BUILD)/5_eco3.stamp: $(ARE_TOP_BUILD)/5_eco3_grt.odb $(ARE_TOP_LATE) flow/are_top/eco3_route.tcl FORCE
	$(call write_stamp,eco3)

# The third round's route serves the fourth round's extraction only (see
# ARE_TOP_ROUTE_END_ITER). The fourth round's route is the one that the
# final stage reads: run 16's route of every net came to 52 markers at its
# tenth iteration, still falling, and run 23's to none at its
# fourteenth, so it may take up to sixteen.
ARE_TOP_ECO3_END_ITER := 0
ARE_TOP_ECO4_END_ITER := 16
$(ARE_TOP_BUILD)/5_eco3.odb: ARE_TOP_THREADS = $(ARE_TOP_ROUTE_THREADS)
$(ARE_TOP_BUILD)/5_eco3.odb: $(ARE_TOP_BUILD)/5_eco3.stamp
	$(call run_top,flow/are_top/eco3_route.tcl,$(ARE_TOP_LATE_ENV) THREADS=$(ARE_TOP_ROUTE_THREADS) \
	  ROUTE_END_ITER=$(ARE_TOP_ECO3_END_ITER),5_eco3)

# The third round's route is extracted, and clock gates whose enable still
# misses setup take their LVT twin, which needs no route (eco3_vt.tcl).
# The final stage reads that database.
$(ARE_TOP_BUILD)/5_eco3_spef.stamp: $(ARE_TOP_BUILD)/5_eco3.odb $(ARE_TOP_LATE) flow/are_top/eco_extract.tcl FORCE
	$(call write_stamp,eco3_spef)

$(ARE_TOP_BUILD)/5_eco3.spef: $(ARE_TOP_BUILD)/5_eco3_spef.stamp
	$(call run_top,flow/are_top/eco_extract.tcl,$(ARE_TOP_LATE_ENV) EXTRACT_DB=$(ARE_TOP_BUILD)/5_eco3.odb EXTRACT_SPEF=$@,5_eco3_spef)

$(ARE_TOP_BUILD)/5_eco3_vt.stamp: $(ARE_TOP_BUILD)/5_eco3.odb $(ARE_TOP_BUILD)/5_eco3.spef $(ARE_TOP_ECO3) $(ARE_TOP_SDC) \
    flow/are_top/eco3_vt.tcl FORCE
	$(call write_stamp,eco3_vt ECO_SECOND_CORNER=FF)

$(ARE_TOP_BUILD)/5_eco3_vt.odb: $(ARE_TOP_BUILD)/5_eco3_vt.stamp
	$(call run_top,flow/are_top/eco3_vt.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS ECO_SECOND_CORNER=FF,5_eco3_vt)

# Fourth round on the third round's routed database and its extracted
# wires (eco4.tcl): slew, setup and hold repair, link input delay cells,
# and taps beside cells that the spread left far from one. Every net is
# then routed again, globally (eco4_grt.tcl) and in detail
# (route_all.tcl), as the third round's were. The final stage reads it.
eco4-are_top: $(ARE_TOP_BUILD)/5_eco4.odb

$(ARE_TOP_BUILD)/5_eco4_edit.stamp: $(ARE_TOP_BUILD)/5_eco3_vt.odb $(ARE_TOP_BUILD)/5_eco3.spef $(ARE_TOP_ECO3) \
    $(ARE_TOP_SDC) flow/are_top/taps.tcl flow/are_top/eco4.tcl FORCE
	$(call write_stamp,eco4_edit ECO_SECOND_CORNER=FF)

$(ARE_TOP_BUILD)/5_eco4_edit.odb: $(ARE_TOP_BUILD)/5_eco4_edit.stamp
	$(call run_top,flow/are_top/eco4.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS ECO_SECOND_CORNER=FF,5_eco4_edit)

$(ARE_TOP_BUILD)/5_eco4_grt.stamp: $(ARE_TOP_BUILD)/5_eco4_edit.odb $(ARE_TOP_ECO3) $(ARE_TOP_SDC) \
    flow/are_top/eco4_grt.tcl FORCE
	$(call write_stamp,eco4_grt)

$(ARE_TOP_BUILD)/5_eco4_grt.odb: $(ARE_TOP_BUILD)/5_eco4_grt.stamp
	$(call run_top,flow/are_top/eco4_grt.tcl,$(ARE_TOP_ECO3_ENV) ECO_CORNER=SS,5_eco4_grt)

$(ARE_TOP_BUILD)/5_eco4.stamp: $(ARE_TOP_BUILD)/5_eco4_grt.odb $(ARE_TOP_LATE) flow/are_top/route_all.tcl FORCE
	$(call write_stamp,eco4 $(ARE_TOP_ECO4_END_ITER))

$(ARE_TOP_BUILD)/5_eco4.odb: ARE_TOP_THREADS = $(ARE_TOP_ROUTE_THREADS)
$(ARE_TOP_BUILD)/5_eco4.odb: $(ARE_TOP_BUILD)/5_eco4.stamp
	$(call run_top,flow/are_top/route_all.tcl,$(ARE_TOP_LATE_ENV) THREADS=$(ARE_TOP_ROUTE_THREADS) \
	  ROUTE_STAGE_IN=5_eco4_grt ROUTE_STAGE_OUT=5_eco4 ROUTE_END_ITER=$(ARE_TOP_ECO4_END_ITER),5_eco4)

# A fifth round on run 23's route (eco5.tcl, eco_feed.tcl and
# eco_route_held.py, runs 24 to 27) never routed clean. Its scripts stay in
# the tree, outside this build, and run by the rules of commit edef4b7.

# The final stage reads the fourth round's route.
ARE_TOP_FINAL_SOURCE ?= 5_eco4

$(ARE_TOP_BUILD)/6_final.stamp: $(ARE_TOP_BUILD)/$(ARE_TOP_FINAL_SOURCE).odb $(ARE_TOP_LATE) flow/common/scan_trace.tcl \
    flow/are_top/final.tcl FORCE
	$(call write_stamp,final $(ARE_TOP_FINAL_SOURCE))

$(ARE_TOP_BUILD)/6_final.odb $(ARE_TOP_BUILD)/6_final.def $(ARE_TOP_BUILD)/6_final.v \
    $(ARE_TOP_BUILD)/6_final.spef &: $(ARE_TOP_BUILD)/6_final.stamp
	$(call run_top,flow/are_top/final.tcl,$(ARE_TOP_LATE_ENV) FINAL_SOURCE=$(ARE_TOP_FINAL_SOURCE),6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The six partitions take the routed partition's own GDS, and every cell
# the kit's. The partition's register file macro has no GDS, so its cell
# stays empty and is allowed to.
ARE_TOP_KIT := $(FLOW_HOME)/platforms/asap7
ARE_TOP_GDS_LEFS := $(ARE_TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(ARE_TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ARE_TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ARE_TOP_KIT)/lef/fakeregfile_128x64.lef $(abspath $(ARE_PORT_LEF))
ARE_TOP_CELL_GDS := $(ARE_TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ARE_TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds
ARE_TOP_PORT_GDS := $(BUILD_ROOT)/are_port/6_final.gds

gds-are_top: $(ARE_TOP_BUILD)/6_final.gds

$(ARE_TOP_BUILD)/klayout.lyt: $(ARE_TOP_KIT)/KLayout/asap7.lyt $(ARE_PORT_LEF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ARE_TOP_GDS_LEFS) --reference-dir $(ARE_TOP_BUILD)

$(ARE_TOP_BUILD)/6_final.gds: $(ARE_TOP_BUILD)/6_final.def $(ARE_TOP_BUILD)/klayout.lyt $(ARE_TOP_PORT_GDS) \
    flow/are_top/stream.py
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=are_top -rd in_def=$< \
	  -rd cell_files="$(ARE_TOP_CELL_GDS)" -rd block_files="$(ARE_TOP_PORT_GDS)" \
	  -rd out_file=$(ARE_TOP_BUILD)/6_final.new.gds -rd tech_file=$(ARE_TOP_BUILD)/klayout.lyt \
	  -r flow/are_top/stream.py > $(ARE_TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ARE_TOP_BUILD)/logs/6_gds.log; exit 1; }
	@mv $(ARE_TOP_BUILD)/6_final.new.gds $@
	@grep -E 'ERROR|WARNING' $(ARE_TOP_BUILD)/logs/6_gds.log || true

# ----------------------------------------------------------------------------
# Routed timing, clock arrivals and picture
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times it, on the final parasitics
ARE_TOP_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(ARE_TOP_BUILD)/reports/6_final_$(mode)_$(corner).timing.rpt))

timing-are_top: $(ARE_TOP_TIMING)

$(ARE_TOP_BUILD)/reports/6_final_%.timing.rpt: $(ARE_TOP_BUILD)/6_final.odb $(ARE_TOP_BUILD)/6_final.spef \
    flow/are_top/timing.tcl constraints/are_top.func.sdc constraints/are_top.shift.sdc
	$(call run_top,flow/are_top/timing.tcl,TIMING_DB=$(ARE_TOP_BUILD)/6_final.odb TIMING_SPEF=$(ARE_TOP_BUILD)/6_final.spef \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_PORT_LIB=$(if $(filter FF,$(word 2,$(subst _, ,$*))),$(abspath $(ARE_PORT_LIB_FF)),$(abspath $(ARE_PORT_LIB))) \
	  TIMING_SDC=$(CURDIR)/constraints/are_top.$(word 1,$(subst _, ,$*)).sdc,6_timing_$*)

# Routed tracks that the wires passing the keep-out take in the bands
# beside it (design review R7), on the final DEF
bands-are_top: $(ARE_TOP_BUILD)/reports/6_final_bands.txt
$(ARE_TOP_BUILD)/reports/6_final_bands.txt: $(ARE_TOP_BUILD)/6_final.def scripts/band_wires.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/band_wires.py $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

route-image-are_top: $(ARE_TOP_BUILD)/6_final.png
$(ARE_TOP_BUILD)/6_final.png: $(ARE_TOP_BUILD)/6_final.odb flow/are_top/route_image.tcl
	$(call run_top,flow/are_top/route_image.tcl,IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen,image_final)
	@test -s $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-are_top: $(ARE_TOP_BUILD)/6_final.odb $(ARE_TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/are_top.toml -j 8 --out $(BUILD_ROOT)/signoff/are_top

# ----------------------------------------------------------------------------
# Grid, congestion and floorplan reports of the placed top
# ----------------------------------------------------------------------------

# The workload's power at SS: 220 mW for the block, 30 mW for each partition.
ARE_TOP_POWER_MW ?= 220
ARE_PORT_POWER_MW ?= 30

# Sign-off reads the bumps as power sources from a committed fragment,
# which this rule writes again after a change of the outline or the grid.
bumps-are_top: signoff/are_top.bumps.toml
signoff/are_top.bumps.toml: $(ARE_TOP_BUILD)/3_place.odb scripts/bump_sources.tcl flow/are_top/bumps.tcl
	TOP_ODB=$< BUMP_TOML=$@ $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl \
	  > $(ARE_TOP_BUILD)/logs/bumps.log 2>&1 || { tail -20 $(ARE_TOP_BUILD)/logs/bumps.log; exit 1; }
	@grep '^BUMPS' $(ARE_TOP_BUILD)/logs/bumps.log

ir-are_top: $(ARE_TOP_BUILD)/3_place.odb
	$(call run_top,flow/are_top/ir.tcl,IR_ODB=$< IR_NETS="VDD VSS" IR_BLOCK_MW=$(ARE_TOP_POWER_MW) \
	  IR_PORT_MW=$(ARE_PORT_POWER_MW),ir)
	@grep -E 'Net  |Worstcase IR|Percentage' $(ARE_TOP_BUILD)/logs/ir.log

congestion-are_top: $(ARE_TOP_BUILD)/3_place.odb
	$(call run_top,flow/are_top/congestion.tcl,,congestion)

image-are_top: $(ARE_TOP_BUILD)/3_place.png
$(ARE_TOP_BUILD)/3_place.png: $(ARE_TOP_BUILD)/3_place.odb flow/are_top/image.tcl flow/are_top/image.py
	$(call run_top,flow/are_top/image.tcl,IMAGE_DB=$< IMAGE_DEF=$(ARE_TOP_BUILD)/3_place.def,image)
	IMAGE_DEF=$(ARE_TOP_BUILD)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(abspath $(ARE_PORT_LEF))" \
	  klayout -z -r flow/are_top/image.py > $(ARE_TOP_BUILD)/logs/image_klayout.log 2>&1
	@test -s $@

check-are_top: $(ARE_TOP_BUILD)/3_place.odb
	$(call run_top,flow/check_top.tcl,CHECK_DB=$<,check_top)

early-are_top: $(ARE_TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/are_top.toml --early $<
