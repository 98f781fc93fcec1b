# Release 1.2: the 950 MHz grade, release 1.1's function re-implemented from synthesis at 1.050 ns

GRADE_SOURCE := build/l1d_950
GRADE_WORK := $(abspath build/flow_950)
GRADE_RESULTS := $(GRADE_WORK)/results/asap7/l1d/base
GRADE_LOGS := $(GRADE_WORK)/logs/asap7/l1d/base
GRADE_REPORTS := $(GRADE_WORK)/reports/asap7/l1d/base
GRADE_CONFIG := signoff/l1d_950.toml
GRADE_CHECKS := build/checks_950
GRADE_SIGNOFF_ARGS ?=

# threads of every flow step of the grade; results repeat exactly only at the same count
GRADE_CORES ?= 7
GRADE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath grade/config.mk) WORK_HOME=$(GRADE_WORK) NUM_CORES=$(GRADE_CORES)

.PHONY: grade-source grade-proof grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds grade-trial

# Release 1.1's RTL, testbench, model and cases, which the grade's design file names,
# and beside them the copy that the grade synthesizes, with its timing patch
grade-source:
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)/release_1_1
	cp -r rtl tb model tests $(GRADE_SOURCE)/release_1_1/
	patch -p1 -s -d $(GRADE_SOURCE)/release_1_1 < eco/tlb_flush.patch
	cp -r $(GRADE_SOURCE)/release_1_1/. $(GRADE_SOURCE)/
	patch -p1 -s -d $(GRADE_SOURCE) < grade/late_inputs.patch

# The grade's RTL against release 1.1's: every register's next state, every output and every macro and clock-gate
# pin. The proof must also fail on a copy in which the store-stream throttle leaves out a store's own buffer row.
GRADE_PROOF := build/grade_proof
grade-proof: grade-source
	rm -rf $(GRADE_PROOF)
	mkdir -p $(GRADE_PROOF)/wrong
	grade/prove_rtl.sh $(GRADE_SOURCE)/release_1_1/rtl $(GRADE_SOURCE)/rtl $(GRADE_PROOF)/grade
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_PROOF)/wrong/
	sed -i "s/ + {2'b0, tc_store_row} + 3'd1) >= / + {2'b0, tc_store_row}) >= /" $(GRADE_PROOF)/wrong/rtl/l1d_pipeline.sv
	! cmp -s $(GRADE_SOURCE)/rtl/l1d_pipeline.sv $(GRADE_PROOF)/wrong/rtl/l1d_pipeline.sv
	status=0; grade/prove_rtl.sh $(GRADE_SOURCE)/release_1_1/rtl $(GRADE_PROOF)/wrong/rtl $(GRADE_PROOF)/wrong_proof \
		> $(GRADE_PROOF)/wrong.log 2>&1 || status=$$?; \
	grep -q "model found: FAIL" $(GRADE_PROOF)/wrong_proof/prove.log && test $$status -eq 1 && \
	echo "grade-proof: the proof fails on the wrong copy, as it must"

grade-synth: grade-source $(PLATFORM_CONFIG)
	$(GRADE_ORFS) synth
	python3 flow/cell_count.py $(GRADE_REPORTS)/synth_stat.txt

grade-floorplan: $(PLATFORM_CONFIG)
	$(GRADE_ORFS) floorplan

grade-place: $(PLATFORM_CONFIG)
	$(GRADE_ORFS) place

grade-cts: $(PLATFORM_CONFIG)
	$(GRADE_ORFS) cts

grade-route: $(PLATFORM_CONFIG)
	$(GRADE_ORFS) route

# placed trial: each path class's worst path at the grade's period
grade-trial: grade-synth
	$(GRADE_ORFS) floorplan
	$(GRADE_ORFS) place
	CHECK_BUILD=$(abspath $(GRADE_CHECKS)) python3 scripts/stage_margins.py --period-ps 1050 \
		--results $(GRADE_RESULTS) --stages placed --classes

# CI: the grade's function checks, and its flow through global placement with the
# constraint and supply checks and signoff's early check on the placed database
.PHONY: ci-grade
ci-grade: grade-synth
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff/ci-grade
	$(GRADE_ORFS) floorplan
	$(GRADE_ORFS) $(GRADE_RESULTS)/3_3_place_gp.odb
	$(GRADE_ORFS) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=ci_check \
		ODB_FILE=$(GRADE_RESULTS)/3_3_place_gp.odb
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(GRADE_LOGS)/ci_check.log; then \
		echo "ci-grade: the constraints name objects that do not exist"; exit 1; fi
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-grade-early

# every stage in turn, then the ECO round on the routed database
GRADE_ECO_RESULTS := $(GRADE_WORK)/results/asap7/l1d/eco

.PHONY: grade-gds grade-eco grade signoff-grade signoff-grade-run checks-grade

grade-gds: grade-synth
	$(GRADE_ORFS) floorplan
	$(GRADE_ORFS) place
	$(GRADE_ORFS) cts
	$(GRADE_ORFS) route
	$(GRADE_ORFS) finish

grade-eco:
	$(MAKE) eco ECO_ORFS='$(GRADE_ORFS)' ECO_ODB=$(GRADE_RESULTS)/6_final.odb ECO_RESULTS=$(GRADE_ECO_RESULTS)

grade: grade-gds
	$(MAKE) grade-eco

# The grade's sign-off, own checks and views on its built database, once release 1.1's
# database, the start of its frozen table, is at hand
signoff-grade:
	status=0; \
	$(MAKE) signoff-grade-run || status=1; \
	$(MAKE) checks-grade || status=1; \
	$(MAKE) views VIEWS_CONFIG=$(abspath grade/config.mk) VIEWS_ODB=$(GRADE_ECO_RESULTS)/6_final.odb \
		VIEWS_GDS=$(GRADE_ECO_RESULTS)/6_final.gds VIEWS_DIR=$(abspath build/views_950) && \
	$(MAKE) views-check VIEWS_CONFIG=$(abspath grade/config.mk) VIEWS_ODB=$(GRADE_ECO_RESULTS)/6_final.odb \
		VIEWS_DIR=$(abspath build/views_950) VIEWS_REPORT=$(abspath build/signoff/l1d_950/report.json) || status=1; \
	$(MAKE) check-supply-pins SUPPLY_LEF=$(abspath build/views_950/l1d.lef) \
		SUPPLY_REFERENCE_LEF=$(abspath build/views_tlb_flush/l1d.lef) || status=1; \
	exit $$status

signoff-grade-run:
	signoff run $(GRADE_CONFIG) -j 8 -D results=$(GRADE_ECO_RESULTS) $(GRADE_SIGNOFF_ARGS)

# own checks at the grade's period, on its routed database and its own RTL
checks-grade:
	L1D_PERIOD_PS=1050 $(MAKE) -k check-reset-netlist check-vt check-scan check-skew check-rc check-margins \
		CHECK_BUILD=$(abspath $(GRADE_CHECKS)) CHECK_RESULTS=$(GRADE_RESULTS) CHECK_PERIOD_PS=1050 \
		CHECK_ROUTED=$(GRADE_ECO_RESULTS)/6_final.odb
	CHECK_BUILD=$(abspath $(GRADE_CHECKS)) python3 scripts/four_state_reset.py --rtl $$(echo $(GRADE_SOURCE)/rtl/*.sv)
