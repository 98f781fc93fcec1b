# Hand-off views of the signed-off block, from the flow's final database (paths from flow.mk)

VIEWS_DIR ?= $(abspath build/views)
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC = $(abspath flow/l1d.sdc)
VIEWS_CONFIG ?= $(abspath flow/config.mk)
VIEWS_MODES = func shift
VIEWS = l1d.gds l1d.lef l1d.v l1d_physical.v l1d.spef l1d_slow.lib l1d_fast.lib \
	$(foreach mode,$(VIEWS_MODES),l1d_$(mode).sdc)
VIEWS_CORES ?= 4

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in scan shift,
# while the gate's clock arc carries the kit's condition on ENA and SE, and every register
# behind it goes untimed. The sessions read copies of the kit's sequential libraries
# with that condition taken off the clock arc.
VIEWS_LIBERTY = $(VIEWS_DIR)/work/liberty
VIEWS_SEQUENTIAL = $(wildcard $(dir $(PLATFORM_CONFIG))lib/NLDM/*_SEQ_*.lib)
define views_liberty
	@if [ -z "$(VIEWS_SEQUENTIAL)" ]; then echo "views: no sequential libraries in the platform"; exit 1; fi
	rm -rf $(VIEWS_LIBERTY)
	mkdir -p $(VIEWS_LIBERTY)
	for library in $(VIEWS_SEQUENTIAL); do \
		sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' \
			$$library > $(VIEWS_LIBERTY)/$$(basename $$library) || exit 1; \
	done
endef

# Each step is an openroad session of its own, so that a timing view sees one corner only.
# The sessions write nothing but their logs and the views.
VIEWS_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_CONFIG) NUM_CORES=$(VIEWS_CORES) \
	WORK_HOME=$(VIEWS_DIR)/work RESULTS_DIR=$(VIEWS_DIR)/work REPORTS_DIR=$(VIEWS_DIR)/work \
	OBJECTS_DIR=$(VIEWS_DIR)/work LOG_DIR=$(VIEWS_DIR)/logs \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBERTY=$(VIEWS_LIBERTY) run

.PHONY: views views-check

views:
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SDC) $(PLATFORM_CONFIG); do \
		if [ ! -f $$input ]; then echo "views: $$input is missing"; exit 1; fi; \
	done
	rm -rf $(VIEWS_DIR)/l1d* $(VIEWS_DIR)/logs $(VIEWS_DIR)/check
	mkdir -p $(VIEWS_DIR)/logs
	$(views_liberty)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/l1d.gds
	$(VIEWS_SESSION) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_STEP=layout RUN_LOG_NAME_STEM=layout
	$(VIEWS_SESSION) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_STEP=slow RUN_LOG_NAME_STEM=slow
	$(VIEWS_SESSION) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_STEP=fast RUN_LOG_NAME_STEM=fast
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_SESSION) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
			VIEWS_STEP=sdc VIEWS_MODE=$$mode RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done
	@if grep -E "\[ERROR|\[WARNING [A-Z]+-[0-9]+\].* not found" $(VIEWS_DIR)/logs/*.log; then \
		echo "views: the tools reported the errors above"; exit 1; fi
	@for view in $(VIEWS); do \
		if [ ! -s $(VIEWS_DIR)/$$view ]; then echo "views: $$view was not written"; exit 1; fi; \
	done

# Read-back of every view by the tool that consumes it, against the database it came
# from and the timing of the sign-off run that judged that database.
VIEWS_REPORT ?= $(abspath build/signoff/l1d/report.json)
VIEWS_CHECK = $(VIEWS_SESSION) RUN_SCRIPT=$(abspath scripts/views_readback.tcl) \
	LOG_DIR=$(VIEWS_DIR)/check VIEWS_ODB=$(VIEWS_ODB)

views-check:
	@for input in $(addprefix $(VIEWS_DIR)/,$(VIEWS)) $(VIEWS_ODB) $(VIEWS_REPORT); do \
		if [ ! -s $$input ]; then echo "views-check: $$input is missing"; exit 1; fi; \
	done
	rm -rf $(VIEWS_DIR)/check
	mkdir -p $(VIEWS_DIR)/check
	$(views_liberty)
	failed=; \
	klayout -b -r scripts/views_gds_pins.py -rd gds=$(VIEWS_DIR)/l1d.gds \
		-rd layers=$(dir $(abspath $(PLATFORM_CONFIG)))KLayout/asap7.lyp \
		-rd out=$(VIEWS_DIR)/check/gds_pins.txt || failed="$$failed gds"; \
	$(VIEWS_CHECK) VIEWS_CHECK=layout RUN_LOG_NAME_STEM=layout || failed="$$failed layout"; \
	for mode in $(VIEWS_MODES); do \
		for corner in slow fast; do \
			$(VIEWS_CHECK) VIEWS_CHECK=timing VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				RUN_LOG_NAME_STEM=timing_$${mode}_$$corner || failed="$$failed timing_$${mode}_$$corner"; \
		done; \
	done; \
	python3 scripts/views_timing.py $(VIEWS_DIR)/check --report $(VIEWS_REPORT) --modes $(VIEWS_MODES) \
		|| failed="$$failed signoff_timing"; \
	$(VIEWS_CHECK) VIEWS_CHECK=budgets RUN_LOG_NAME_STEM=budgets || failed="$$failed budgets"; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL:$$failed"; exit 1; fi; \
	echo "views-check: PASS"
