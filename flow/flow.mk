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

.PHONY: platform synth floorplan place cts route gds flow-ci check-floorplan eco eco-round flow-clean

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

# ECO rounds on the routed database. Each round extracts its input, repairs what
# fails (flow/eco.tcl), routes the change and writes the flow variant
# eco_roundN, finished and streamed by ORFS like the base run. The next round
# judges that database on fresh parasitics, and the rounds end with one that
# finds nothing to repair. Its input, unchanged, is copied to ECO_RESULTS for
# signoff -D results=... A round that still repairs after ECO_ROUNDS fails.
ECO_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS ?= $(FLOW_WORK)/results/asap7/l1d/eco
ECO_ROUNDS ?= 3
# the round times clock pin slew at the typical corner as well
ECO_CORNERS = CORNERS="slow fast typical" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

eco: $(PLATFORM_CONFIG)
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/results/asap7/l1d/eco_round*
	odb=$(abspath $(ECO_ODB)); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(MAKE) --no-print-directory eco-round ECO_ROUND=$$round ECO_ROUND_ODB=$$odb || exit 1; \
		if [ -f $(FLOW_WORK)/results/asap7/l1d/eco_round$$round/unchanged.txt ]; then break; fi; \
		if [ $$round -eq $(ECO_ROUNDS) ]; then echo "eco: round $$round still repaired"; exit 1; fi; \
		odb=$(FLOW_WORK)/results/asap7/l1d/eco_round$$round/6_final.odb; \
	done; \
	mkdir -p $(ECO_RESULTS) && \
	for view in odb gds v def spef sdc; do cp $${odb%.odb}.$$view $(ECO_RESULTS)/; done && \
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

ECO_ROUND_RESULTS = $(FLOW_WORK)/results/asap7/l1d/eco_round$(ECO_ROUND)

eco-round: $(PLATFORM_CONFIG)
	mkdir -p $(ECO_ROUND_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=eco_round$(ECO_ROUND)_extract \
		RESULTS_DIR=$(dir $(ECO_ROUND_ODB)) ECO_ODB=$(ECO_ROUND_ODB) ECO_SPEF=$(ECO_ROUND_RESULTS)/eco_in.spef
	$(ORFS) $(ECO_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco_round$(ECO_ROUND) \
		RESULTS_DIR=$(dir $(ECO_ROUND_ODB)) ECO_ODB=$(ECO_ROUND_ODB) ECO_SPEF=$(ECO_ROUND_RESULTS)/eco_in.spef \
		ECO_OUT=$(ECO_ROUND_RESULTS)/6_1_fill.odb ECO_UNCHANGED=$(ECO_ROUND_RESULTS)/unchanged.txt
	if [ ! -f $(ECO_ROUND_RESULTS)/unchanged.txt ]; then \
		cp $(basename $(ECO_ROUND_ODB)).sdc $(ECO_ROUND_RESULTS)/6_1_fill.sdc && \
		$(ORFS) FLOW_VARIANT=eco_round$(ECO_ROUND) do-6_report do-gds && \
		cp $(basename $(ECO_ROUND_ODB)).sdc $(ECO_ROUND_RESULTS)/6_final.sdc; \
	fi

flow-clean:
	rm -rf $(FLOW_WORK)
