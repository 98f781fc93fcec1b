# The block's own checks of what signoff does not measure

CHECK_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),build/flow/results/asap7/l1d/base)
CHECK_PLACED ?= $(CHECK_RESULTS)/3_place.odb
CHECK_ROUTED ?= $(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(dir $(CHECK_ROUTED))6_final.v
CHECK_GDS ?= $(dir $(CHECK_ROUTED))6_final.gds
CHECK_RC ?= $(firstword $(wildcard flow/parasitics.tcl) $(FLOW_HOME)/platforms/asap7/setRC.tcl)
CHECK_PERIOD_PS ?= 1176

# CHECK_BUILD, when given, takes the checks' outputs to another folder
ifdef CHECK_BUILD
export CHECK_BUILD
endif

.PHONY: checks check-vt check-skew check-margins check-rc check-scan check-reset check-reset-netlist check-outline check-metal

# each check runs up to four threads, so they run one after another
checks:
	$(MAKE) -k check-reset check-reset-netlist check-vt check-outline check-scan check-skew check-margins check-rc check-metal

check-vt:
	python3 scripts/vt_mix.py $(CHECK_ROUTED)

check-skew:
	python3 scripts/clock_skew.py $(CHECK_ROUTED) --rc $(CHECK_RC)

check-margins:
	python3 scripts/stage_margins.py --results $(CHECK_RESULTS) --route $(CHECK_ROUTED) --rc $(CHECK_RC) \
		--period-ps $(CHECK_PERIOD_PS)

# A fresh fit first, then the estimate that the flow used, when the flow has its own
check-rc:
	python3 scripts/rc_correlation.py $(CHECK_ROUTED)
	$(if $(wildcard flow/parasitics.tcl),python3 scripts/rc_correlation.py $(CHECK_ROUTED) --rc flow/parasitics.tcl --out build/checks/rc_correlation_flow)

check-scan:
	python3 scripts/scan_shift_sim.py $(CHECK_ROUTED)

check-reset:
	python3 scripts/four_state_reset.py

check-reset-netlist:
	python3 scripts/four_state_reset.py --netlist $(CHECK_NETLIST)

check-outline:
	python3 scripts/outline.py $(CHECK_PLACED) --netlist $(CHECK_RESULTS)/1_2_yosys.v

check-metal:
	python3 scripts/metal_rules.py $(CHECK_GDS)

# Supply pins of the block's LEF against those of release 1.0, on which the chip grid lands
SUPPLY_LEF ?= build/views/l1d.lef
SUPPLY_REFERENCE_LEF ?= tests/cases/supply_pins/l1d_release.lef

.PHONY: check-supply-pins
check-supply-pins:
	python3 scripts/supply_pins.py $(SUPPLY_LEF) $(SUPPLY_REFERENCE_LEF)

# layout pictures for the run records
PICTURE_ODB ?= $(CHECK_PLACED)
PICTURE_PNG ?= build/checks/layout.png
PICTURE_ROUTING ?= 0
PICTURE_HIGHLIGHT ?=
PICTURE_AREA ?=

.PHONY: picture
picture:
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_ROUTING=$(PICTURE_ROUTING) \
		PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' PICTURE_AREA='$(PICTURE_AREA)' \
		xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
