# Hand-off views of the signed-off block, from the flow's final database (paths from flow.mk)

VIEWS_DIR = $(abspath build/views)
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC = $(abspath flow/l1d.sdc)
VIEWS = l1d.gds l1d.lef l1d.v l1d_physical.v l1d.spef l1d_slow.lib l1d_fast.lib l1d.sdc

# Each step is an openroad session of its own, so that a timing view sees one corner only.
VIEWS_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=4 \
	LOG_DIR=$(VIEWS_DIR)/logs RUN_SCRIPT=$(abspath flow/views.tcl) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) run

.PHONY: views

views:
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SDC) $(PLATFORM_CONFIG); do \
		if [ ! -f $$input ]; then echo "views: $$input is missing"; exit 1; fi; \
	done
	rm -rf $(addprefix $(VIEWS_DIR)/,$(VIEWS) logs)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/l1d.gds
	$(VIEWS_SESSION) VIEWS_STEP=layout RUN_LOG_NAME_STEM=layout
	$(VIEWS_SESSION) VIEWS_STEP=slow RUN_LOG_NAME_STEM=slow
	$(VIEWS_SESSION) VIEWS_STEP=fast RUN_LOG_NAME_STEM=fast
	$(VIEWS_SESSION) VIEWS_STEP=sdc RUN_LOG_NAME_STEM=sdc
	@if grep -E "\[ERROR|\[WARNING [A-Z]+-[0-9]+\].* not found" $(VIEWS_DIR)/logs/*.log; then \
		echo "views: the tools reported the errors above"; exit 1; fi
	@for view in $(VIEWS); do \
		if [ ! -s $(VIEWS_DIR)/$$view ]; then echo "views: $$view was not written"; exit 1; fi; \
	done
