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

# ----------------------------------------------------------------------------
# Landing checks (README: make test)
# ----------------------------------------------------------------------------

test: ci

ci:
	scripts/run_checks.sh $(CI_LOGS) \
	  "docs=$(PYTHON) scripts/check_docs.py doc/*.rst" \
	  "function-are_port=signoff run signoff/are_port.toml --only lock,design,bench,mutants -j 12 --out $(CI_LOGS)/signoff-are_port" \
	  "function-are_top=signoff run signoff/are_top.toml --only lock,design,bench,mutants -j 12 --out $(CI_LOGS)/signoff-are_top" \
	  "place-are_port=$(MAKE) --no-print-directory place-are_port" \
	  "floorplan-check-are_port=$(MAKE) --no-print-directory check-floorplan-are_port" \
	  "early-are_port=$(MAKE) --no-print-directory early-are_port" \
	  "early-are_top=$(MAKE) --no-print-directory early-synth-are_top"

# The top is judged early on its synthesized netlist in CI, which places
# only the partition.
.PHONY: early-synth-are_top
early-synth-are_top: $(ARE_TOP_BUILD)/1_synth.v $(ARE_PORT_LEF) $(ARE_PORT_LIB_TT) $(ARE_PORT_LIB_FF)
	signoff run signoff/are_top.toml --early $(ARE_TOP_BUILD)/1_synth.v --out build/signoff/are_top.early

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
