# Release 1.1: the TLB_FLUSH change, made on release 1.0's routed database

TLB_FLUSH_SOURCE := build/tlb_flush
TLB_FLUSH_START := $(ECO_RESULTS)/6_final.odb
TLB_FLUSH_RESULTS := $(FLOW_WORK)/results/asap7/l1d/tlb_flush
TLB_FLUSH_LOGS := $(FLOW_WORK)/logs/asap7/l1d/tlb_flush
TLB_FLUSH_REPORTS := $(FLOW_WORK)/reports/asap7/l1d/tlb_flush
TLB_FLUSH_CONFIG := signoff/l1d_tlb_flush.toml
TLB_FLUSH_CHECKS := build/checks_tlb_flush
TLB_FLUSH_SIGNOFF_ARGS ?=

.PHONY: tlb-flush-source tlb-flush signoff-tlb-flush signoff-tlb-flush-run checks-tlb-flush ci-tlb-flush

# the RTL, testbench, reference model and cases with the change applied
tlb-flush-source:
	rm -rf $(TLB_FLUSH_SOURCE)
	mkdir -p $(TLB_FLUSH_SOURCE)
	cp -r rtl tb model tests $(TLB_FLUSH_SOURCE)/
	patch -p1 -s -d $(TLB_FLUSH_SOURCE) < eco/tlb_flush.patch

# The patched RTL is synthesized on its own, for the equivalence check, and the
# change is made on release 1.0's database, then finished and streamed by ORFS.
tlb-flush: tlb-flush-source $(PLATFORM_CONFIG)
	rm -rf $(TLB_FLUSH_RESULTS) $(TLB_FLUSH_LOGS) $(TLB_FLUSH_REPORTS)
	$(ORFS) FLOW_VARIANT=tlb_flush VERILOG_FILES="$$(echo $(abspath $(TLB_FLUSH_SOURCE))/rtl/*.sv)" synth
	mkdir -p $(TLB_FLUSH_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath eco/tlb_flush.tcl) RUN_LOG_NAME_STEM=tlb_flush FLOW_VARIANT=tlb_flush \
		RESULTS_DIR=$(dir $(abspath $(TLB_FLUSH_START))) ECO_ODB=$(abspath $(TLB_FLUSH_START)) \
		ECO_ROUTE_TCL=$(abspath flow/eco_route.tcl) ECO_REPORT_PREFIX=$(TLB_FLUSH_REPORTS)/route \
		ECO_OUT=$(TLB_FLUSH_RESULTS)/6_1_fill.odb
	cp $(basename $(TLB_FLUSH_START)).sdc $(TLB_FLUSH_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=tlb_flush do-6_report do-gds
	cp $(basename $(TLB_FLUSH_START)).sdc $(TLB_FLUSH_RESULTS)/6_final.sdc

# the change and its sign-off, own checks and views, after release 1.0's
signoff-tlb-flush:
	$(MAKE) tlb-flush
	status=0; \
	$(MAKE) signoff-tlb-flush-run || status=1; \
	$(MAKE) checks-tlb-flush || status=1; \
	$(MAKE) views VIEWS_ODB=$(TLB_FLUSH_RESULTS)/6_final.odb VIEWS_GDS=$(TLB_FLUSH_RESULTS)/6_final.gds \
		VIEWS_DIR=$(abspath build/views_tlb_flush) && \
	$(MAKE) views-check VIEWS_ODB=$(TLB_FLUSH_RESULTS)/6_final.odb VIEWS_DIR=$(abspath build/views_tlb_flush) \
		VIEWS_REPORT=$(abspath build/signoff/l1d_tlb_flush/report.json) || status=1; \
	exit $$status

signoff-tlb-flush-run:
	signoff run $(TLB_FLUSH_CONFIG) -j 8 $(TLB_FLUSH_SIGNOFF_ARGS)

# Scan shift through every chain and the four-state reset on the final netlist,
# with the rest of the own checks that apply to a routed database
checks-tlb-flush:
	$(MAKE) -k check-reset-netlist check-vt check-scan check-skew check-rc \
		CHECK_BUILD=$(abspath $(TLB_FLUSH_CHECKS)) CHECK_RESULTS=$(TLB_FLUSH_RESULTS) \
		CHECK_ROUTED=$(TLB_FLUSH_RESULTS)/6_final.odb
	CHECK_BUILD=$(abspath $(TLB_FLUSH_CHECKS)) python3 scripts/four_state_reset.py --rtl $$(echo $(TLB_FLUSH_SOURCE)/rtl/*.sv)

# CI: the change's function checks and model tests on the patched copy
ci-tlb-flush: tlb-flush-source
	signoff run $(TLB_FLUSH_CONFIG) --only lock,design,bench,mutants -j 6 --out build/signoff/ci-tlb-flush
	/usr/bin/python3 -m pytest -q -p no:cacheprovider $(TLB_FLUSH_SOURCE)/model
