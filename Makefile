# Zumbrota-L1D: build, checks and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/l1d.toml

.PHONY: all ci ci-function ci-flow ci-model signoff signoff-run model proofs deps clean

all: signoff

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# continuous integration: function checks beside the flow through global placement
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-model proofs

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

# The channels between data columns are hard blockages, which only legalization honours,
# so the floorplan check reads the detailed placement.
ci-flow: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-early
	$(ORFS) place
	$(MAKE) check-floorplan CHECKED_ODB=$(FLOW_RESULTS)/3_place.odb

ci-model:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider model tests/test_supply_pins.py tests/test_metal_rules.py

# Whole build from a clean checkout to GDS and through the ECO round, then sign-off,
# the block's own checks, the views with their read-back and the supply pins against
# the earlier releases', all on the ECO round's database. A failed sign-off run still
# gives the own checks and the views before make fails.
signoff: gds
	$(MAKE) eco
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) checks CHECK_ROUTED=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) views VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds && \
	$(MAKE) views-check VIEWS_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) check-supply-pins || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RESULTS ?= $(ECO_RESULTS)
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 -D results=$(SIGNOFF_RESULTS) $(SIGNOFF_ARGS)

# Unbounded proof that the request queue never accepts into a live entry. The harness
# must also fail on the room test at five (mutant 21), which sby ends with status 2.
FORMAL_BUILD ?= build/formal
proofs:
	tests/formal/prove_request_queue.sh $(FORMAL_BUILD) rtl
	status=0; tests/formal/prove_request_queue.sh $(FORMAL_BUILD) mutant21 free > $(FORMAL_BUILD)/mutant21.log 2>&1 || status=$$?; \
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/mutant21.log && test $$status -eq 2

# Murphi models of the ordering rules, outside CI
model:
	$(MAKE) -C model

# tools that the checks and models use beyond the installed flow
deps:
	apt-get update -qq
	apt-get install -y -qq python3-pytest rumur xvfb imagemagick

clean:
	rm -rf build/flow build/signoff build/checks build/model build/views
