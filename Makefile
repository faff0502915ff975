BUILD ?= build/flow
THREADS ?= 4
FUNC_SDC ?= constraints/func.sdc
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
export BUILD THREADS FUNC_SDC

OPENROAD = openroad -no_init -exit
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps

.PHONY: all synth floorplan pdn place scan cts global_route detail_route eco clock_eco finish gds check_floorplan clean_flow
all: gds check_floorplan

# STAGE RUNNER
# A stage reruns only when the content of its inputs or its command changes. The stamp
# holds a hash of both, so a build folder restored with new file dates is not rebuilt.
# $(1) stage name, $(2) input files, $(3) checkpoint, $(4) command
define stage
	@mkdir -p $(LOGS) $(BUILD)/reports $(STAMPS)
	@cat $(2) > /dev/null || exit 1; \
	hash=$$( { echo '$(4)'; cat $(2); } | sha1sum | cut -c1-40 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha1 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		rm -f $(STAMPS)/$(1).sha1; \
		if ! $(4) > $(LOGS)/$(1).log 2>&1; then \
			tail -n 20 $(LOGS)/$(1).log; \
			echo "$(1): failed"; \
			exit 1; \
		fi; \
		echo $$hash > $(STAMPS)/$(1).sha1; \
	fi
endef

# FLOW STAGES
synth:
	$(call stage,synth,flow/synth.tcl design.json $(RTL_FILES) $(FUNC_SDC),$(BUILD)/1_synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(BUILD)/1_synth.v $(FUNC_SDC),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,flow/pdn.tcl $(BUILD)/2_floorplan.odb,$(BUILD)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/place.tcl flow/port_cells.tcl $(BUILD)/3_pdn.odb $(FUNC_SDC),$(BUILD)/4_2_dpl.odb,$(OPENROAD) flow/place.tcl)
	$(call stage,placed_image,flow/placed_image.py $(BUILD)/4_2_dpl.def,$(BUILD)/reports/placed.png,$(KLAYOUT_PYTHON) flow/placed_image.py $(BUILD)/4_2_dpl.def $(BUILD)/reports/placed.png)

scan: place
	$(call stage,scan,flow/scan.tcl $(BUILD)/4_2_dpl.odb,$(BUILD)/4_3_scan.odb,$(OPENROAD) flow/scan.tcl)

cts: scan
	$(call stage,cts,flow/cts.tcl flow/port_cells.tcl flow/port_hold.tcl $(BUILD)/4_3_scan.odb $(wildcard constraints/*.sdc),$(BUILD)/5_1_cts.odb,$(OPENROAD) flow/cts.tcl)

global_route: cts
	$(call stage,global_route,flow/global_route.tcl $(BUILD)/5_1_cts.odb $(FUNC_SDC),$(BUILD)/5_2_grt.odb,$(OPENROAD) flow/global_route.tcl)

detail_route: global_route
	$(call stage,detail_route,flow/detail_route.tcl $(BUILD)/5_2_grt.odb,$(BUILD)/5_3_route.odb,$(OPENROAD) flow/detail_route.tcl)

eco: detail_route
	$(call stage,eco,flow/eco.tcl flow/port_hold.tcl $(BUILD)/5_3_route.odb $(wildcard constraints/*.sdc),$(BUILD)/5_4_eco.odb,$(OPENROAD) flow/eco.tcl)

clock_eco: eco
	$(call stage,clock_eco,flow/clock_eco.tcl $(BUILD)/5_4_eco.odb,$(BUILD)/5_5_clock_eco.odb,$(OPENROAD) flow/clock_eco.tcl)

finish: clock_eco
	$(call stage,finish,flow/finish.tcl $(BUILD)/5_5_clock_eco.odb $(FUNC_SDC),$(BUILD)/6_final.odb,$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,gds,flow/gds.py $(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds)

# CHECKS
check_floorplan: place
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py $(BUILD)/4_2_dpl.odb

clean_flow:
	rm -rf $(BUILD)

# SCAN SHIFT SIMULATION
# NETLIST=file checks another netlist against the chain report of BUILD.
.PHONY: scan_sim
scan_sim:
	$(PYTHON) scripts/scan_shift_sim.py $(if $(NETLIST),--netlist $(NETLIST))

# VERIFICATION AND SIGN-OFF
.PHONY: ci bench xprop signoff
bench:
	signoff run signoff/cryolite_sbe.toml --only lock,design,bench --out build/signoff_bench -j $(THREADS)

xprop:
	BUILD=build/xprop bash scripts/xprop_sim.sh

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# SIGNOFF_ARGS="--release --record" makes it the release run
signoff: gds views
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

# POWER=table of the instances' power, by default the one that sign-off writes
POWER ?= build/signoff/cryolite_sbe/power/instances.tsv
.PHONY: clock_report
clock_report:
	@mkdir -p $(BUILD)/reports
	ODB=$(BUILD)/6_final.odb SPEF_SLOW=$(BUILD)/6_final_slow.spef POWER=$(POWER) BUDGET=signoff/clock_budget.tcl \
		OUT=$(BUILD)/reports/clock_report.rpt openroad -no_init -no_splash -exit scripts/clock_report.tcl

# HAND-OFF VIEWS
.PHONY: views pad_list
views: gds
	BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/views.sh

# RUN=name puts the run's name in the list's first line.
pad_list: finish
	openroad -no_init -no_splash -exit -python scripts/pad_list.py $(BUILD)/6_final.odb doc/interface.rst doc/pad_list.csv $(if $(RUN),--run $(RUN))

# PICTURES
# RUN=name puts the run's name in the title line.
.PHONY: layout_picture
layout_picture: finish
	@mkdir -p $(BUILD)/reports
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/6_final.def $(BUILD)/reports/layout.png $(if $(RUN),--run $(RUN))

# RELEASE 1.2
include eco/patched.mk
include eco/clipped.mk
include eco/layout.mk

# RELEASE 1.3
include eco/linkfix.mk

# RELEASE 1.4
include eco/burstcap.mk
