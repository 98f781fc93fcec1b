# Physical flow targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/l1d/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/l1d/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/l1d/base
PLATFORM_CONFIG := build/platform/asap7/config.mk

# threads of every flow step; results repeat exactly only at the same count
FLOW_CORES ?= 8
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: platform synth floorplan place cts route gds flow-ci check-floorplan eco flow-clean

$(PLATFORM_CONFIG): flow/platform.py $(wildcard flow/cells/*.txt)
	python3 flow/platform.py --out $(dir $@)

platform: $(PLATFORM_CONFIG)

synth: $(PLATFORM_CONFIG)
	$(ORFS) synth
	python3 flow/cell_count.py $(FLOW_REPORTS)/synth_stat.txt

floorplan: $(PLATFORM_CONFIG)
	$(ORFS) floorplan

place: $(PLATFORM_CONFIG)
	$(ORFS) place

cts: $(PLATFORM_CONFIG)
	$(ORFS) cts

route: $(PLATFORM_CONFIG)
	$(ORFS) route

# every stage in turn, so that a clean checkout builds to GDS
gds: $(PLATFORM_CONFIG)
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) place
	$(ORFS) cts
	$(ORFS) route
	$(ORFS) finish

# CI: through global placement, then the placed database is held to its constraints
flow-ci: $(PLATFORM_CONFIG)
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=ci_check \
		ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(FLOW_LOGS)/ci_check.log; then \
		echo "flow-ci: the constraints name objects that do not exist"; exit 1; fi

CHECKED_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan: $(PLATFORM_CONFIG)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
		ODB_FILE=$(abspath $(CHECKED_ODB)) SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt

# ECO round on the routed database. Its result is the flow variant "eco",
# finished and streamed by ORFS like the base run, for signoff -D results=...
# When nothing fails on extracted parasitics, the base run's results are copied
# unchanged.
ECO_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS ?= $(FLOW_WORK)/results/asap7/l1d/eco
# the grade runs the same round with its own flow settings
ECO_ORFS ?= $(ORFS)

eco: $(PLATFORM_CONFIG)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=eco_extract \
		RESULTS_DIR=$(dir $(abspath $(ECO_ODB))) ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF=$(ECO_RESULTS)/eco_in.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
		RESULTS_DIR=$(dir $(abspath $(ECO_ODB))) ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF=$(ECO_RESULTS)/eco_in.spef \
		ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_UNCHANGED=$(ECO_RESULTS)/unchanged.txt
	if [ -f $(ECO_RESULTS)/unchanged.txt ]; then \
		for view in odb gds v def spef; do cp $(basename $(ECO_ODB)).$$view $(ECO_RESULTS)/; done; \
	else \
		cp $(basename $(ECO_ODB)).sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		$(ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	fi
	cp $(basename $(ECO_ODB)).sdc $(ECO_RESULTS)/6_final.sdc
	cp $(dir $(ECO_ODB))1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

flow-clean:
	rm -rf $(FLOW_WORK)
