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

# release 1.1's RTL, testbench, model and cases, with the grade's timing patch on the RTL
grade-source:
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb model tests $(GRADE_SOURCE)/
	patch -p1 -s -d $(GRADE_SOURCE) < eco/tlb_flush.patch
	patch -p1 -s -d $(GRADE_SOURCE) < grade/late_inputs.patch

# The grade's RTL against release 1.1's: every register's next state, every output and every macro and clock-gate
# pin. The proof must also fail on a copy in which the store-stream throttle leaves out a store's own buffer row.
GRADE_PROOF := build/grade_proof
grade-proof: grade-source
	rm -rf $(GRADE_PROOF)
	mkdir -p $(GRADE_PROOF)/release_1_1 $(GRADE_PROOF)/wrong
	cp -r rtl tb model tests $(GRADE_PROOF)/release_1_1/
	patch -p1 -s -d $(GRADE_PROOF)/release_1_1 < eco/tlb_flush.patch
	grade/prove_rtl.sh $(GRADE_PROOF)/release_1_1/rtl $(GRADE_SOURCE)/rtl $(GRADE_PROOF)/grade
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_PROOF)/wrong/
	sed -i "s/ + {2'b0, tc_store_row} + 3'd1) >= / + {2'b0, tc_store_row}) >= /" $(GRADE_PROOF)/wrong/rtl/l1d_pipeline.sv
	! cmp -s $(GRADE_SOURCE)/rtl/l1d_pipeline.sv $(GRADE_PROOF)/wrong/rtl/l1d_pipeline.sv
	status=0; grade/prove_rtl.sh $(GRADE_PROOF)/release_1_1/rtl $(GRADE_PROOF)/wrong/rtl $(GRADE_PROOF)/wrong_proof \
		> $(GRADE_PROOF)/wrong.log 2>&1 || status=$$?; \
	grep -q "model found: FAIL" $(GRADE_PROOF)/wrong_proof/prove.log && test $$status -eq 1 && \
	echo "grade-proof: the proof fails on the wrong copy, as it must"

# Yosys sees LVT cells alone; the database that it hands on carries SLVT masters too.
grade-synth: grade-source $(PLATFORM_CONFIG)
	$(GRADE_ORFS) ASAP7_USE_VT=LVT $(GRADE_RESULTS)/1_2_yosys.v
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
