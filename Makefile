# ============================================================================
# Makefile  Build, test and sign-off of Abaco-ARE
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 6
PYTHON  ?= python3
CI_LOGS := build/ci

.PHONY: all test ci ci-function ci-flow docs unit signoff signoff-are_port signoff-are_top help

all: place-are_port place-are_top

include flow/flow.mk
include flow/are_top.mk
include model/model.mk
include flow/ir_reports.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Landing checks (README: make test)
# ----------------------------------------------------------------------------

test: ci

ci:
	scripts/run_checks.sh $(CI_LOGS) \
	  "docs=$(PYTHON) scripts/check_docs.py doc/*.rst" \
	  "unit-status=tests/unit/run.sh status" \
	  "function-are_port=signoff run signoff/are_port.toml --only lock,design,bench,mutants -j 12 --out $(CI_LOGS)/signoff-are_port" \
	  "function-are_top=signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants -j 12 --out $(CI_LOGS)/signoff-are_top" \
	  "place-are_port=$(MAKE) --no-print-directory place-are_port" \
	  "floorplan-check-are_port=$(MAKE) --no-print-directory check-floorplan-are_port" \
	  "early-are_port=$(MAKE) --no-print-directory early-are_port" \
	  "early-are_top=$(MAKE) --no-print-directory early-synth-are_top"

# The top is judged early on its synthesized netlist in CI, which places
# only the partition. Synthesis and sign-off then read the placed
# partition's views, named to sign-off with -D views=.
.PHONY: early-synth-are_top
early-synth-are_top:
	$(MAKE) --no-print-directory ARE_PORT_LEF=$(ARE_PORT_EARLY)/are_port.lef \
	  ARE_PORT_LIB=$(ARE_PORT_EARLY)/are_port_ss.lib $(ARE_PORT_EARLY_FILES) $(ARE_TOP_BUILD)/1_synth.v
	signoff run signoff/are_top.toml -D views=$(abspath $(ARE_PORT_EARLY)) --early $(ARE_TOP_BUILD)/1_synth.v \
	  --out build/signoff/are_top.early

# ----------------------------------------------------------------------------
# Sign-off of every level and the project's own checks (outside CI, hours)
# ----------------------------------------------------------------------------

# every step runs, so one run shows all that is open; make fails at the end
# if any failed. The project's own checks read the final files of both
# levels, so they follow the top.
signoff:
	scripts/run_checks.sh build/signoff-logs \
	  "signoff-are_port=$(MAKE) --no-print-directory signoff-are_port" \
	  "place-are_top=$(MAKE) --no-print-directory place-are_top check-are_top" \
	  "signoff-are_top=$(MAKE) --no-print-directory signoff-are_top" \
	  "drc_blackbox_pins=$(PYTHON) scripts/drc_blackbox_pins.py build/signoff/are_top/drc/violations.txt build/are_top/6_final.gds M4.W.3" \
	  "slvt_share=$(PYTHON) scripts/slvt_share.py build/signoff/are_port/layout/final.v build/signoff/are_top/layout/final.v" \
	  "peak_activity=$(PYTHON) scripts/peak_activity.py --partition build/signoff/are_port --top build/signoff/are_top --out build/peak" \
	  "ir_peak=$(PYTHON) scripts/ir_peak.py --ratio-file build/peak/peak_ratio.txt --partition build/signoff/are_port --top build/signoff/are_top" \
	  "ir_reports=$(MAKE) --no-print-directory ir-reports" \
	  "four_state=scripts/four_state.sh build/signoff/are_top/layout/final.v build/signoff/are_port/layout/final.v" \
	  "scan_shift=scripts/scan_shift.sh" \
	  "mbist_netlist=scripts/mbist_netlist.sh build/signoff/are_top/layout/final.v build/signoff/are_port/layout/final.v" \
	  "flat_timing=sta -no_init -no_splash -exit scripts/flat_timing.tcl" \
	  "band_wires=$(MAKE) --no-print-directory bands-are_top"

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst

help:
	@echo "make test            landing checks (what CI runs)"
	@echo "make place-are_port  partition through global placement"
	@echo "make place-are_top   top through global placement"
	@echo "make model           Murphi models of the slot protocol (outside CI)"
	@echo "make ir-reports      IR drop of both levels at 1.25 x peak (PEAK_RATIO=x), maps, track shares"
	@echo "make handoff         GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"
