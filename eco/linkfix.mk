# RELEASE 1.3 SOURCES
# Release 1.2's patched sources with eco/linkfix.patch applied
LINKFIX_SRC = build/linkfix/src
LINKFIX_BASE = rtl model tb tests/cases design.json
LINKFIX_PATCH = eco/linkfix.patch

.PHONY: linkfix_src
linkfix_src: clipped_src
	$(call patched_copy,linkfix_src,$(CLIPPED_SRC),$(LINKFIX_BASE),$(LINKFIX_PATCH),$(LINKFIX_SRC),eco/patched.mk eco/linkfix.mk)

# RELEASE 1.3 LAYOUT
# A metal change on release 1.2's layout: spare cells of release 1.2's islands take the new
# logic, and only the changed nets are routed again. The stages write to build/linkfix, and
# the last one writes 5_5_clock_eco.odb there for the frozen finishing and GDS scripts.
LINKFIX_BUILD = build/linkfix
LINKFIX_START = build/clipped/5_5_clock_eco.odb
LINKFIX_RUN = BUILD=$(LINKFIX_BUILD) ECO_START=$(LINKFIX_START)
LINKFIX_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|rtl/|$(LINKFIX_SRC)/rtl/|g')

.PHONY: linkfix_synth linkfix_eco linkfix_route linkfix_repair linkfix_finish linkfix_gds linkfix linkfix_views linkfix_signoff

linkfix_synth linkfix_eco linkfix_route linkfix_repair linkfix_finish linkfix_gds: BUILD = $(LINKFIX_BUILD)

# The reference of the equivalence check
linkfix_synth: linkfix_src
	@mkdir -p $(LINKFIX_BUILD)/synth
	@cp design.json $(LINKFIX_BUILD)/synth/design.json
	@ln -sfn ../src/rtl $(LINKFIX_BUILD)/synth/rtl
	$(call stage,linkfix_synth,flow/synth.tcl design.json $(LINKFIX_RTL),$(LINKFIX_BUILD)/synth/1_synth.v,env -C $(LINKFIX_BUILD)/synth BUILD=. yosys -c $(CURDIR)/flow/synth.tcl)

linkfix_eco: clipped
	$(call stage,linkfix_eco,eco/linkfix.tcl $(LINKFIX_START) build/clipped/reports/scan_chains.rpt,$(LINKFIX_BUILD)/5_6_linkfix.odb,env $(LINKFIX_RUN) CHAIN_REPORT=build/clipped/reports/scan_chains.rpt openroad -no_init -no_splash -exit eco/linkfix.tcl)

linkfix_route: linkfix_eco
	$(call stage,linkfix_route,eco/held_route.py eco/route.sh $(LINKFIX_BUILD)/5_6_linkfix.odb $(LINKFIX_START),$(LINKFIX_BUILD)/5_8_routed.odb,env $(LINKFIX_RUN) ECO_EDITED=$(LINKFIX_BUILD)/5_6_linkfix.odb bash eco/route.sh)

linkfix_repair: linkfix_route
	$(call stage,linkfix_repair,eco/repair.tcl $(LINKFIX_BUILD)/5_8_routed.odb $(wildcard constraints/*.sdc),$(LINKFIX_BUILD)/5_5_clock_eco.odb,env $(LINKFIX_RUN) openroad -no_init -no_splash -exit eco/repair.tcl)

linkfix_finish: linkfix_repair
	$(call stage,linkfix_finish,flow/finish.tcl $(LINKFIX_BUILD)/5_5_clock_eco.odb $(FUNC_SDC),$(LINKFIX_BUILD)/6_final.odb,openroad -no_init -exit flow/finish.tcl)

linkfix_gds: linkfix_finish
	$(call stage,linkfix_gds,flow/gds.py $(LINKFIX_BUILD)/6_final.def,$(LINKFIX_BUILD)/6_final.gds,$(KLAYOUT_PYTHON) flow/gds.py $(LINKFIX_BUILD)/6_final.def $(LINKFIX_BUILD)/6_final.gds)

linkfix: linkfix_synth linkfix_gds

linkfix_views: linkfix
	BUILD=$(LINKFIX_BUILD) THREADS=$(THREADS) bash scripts/views.sh

# SIGNOFF_ARGS="--release" or "--record" as for the earlier releases
linkfix_signoff: linkfix linkfix_views
	BUILD=$(LINKFIX_BUILD) THREADS=$(THREADS) CONFIG=signoff/cryolite_sbe_linkfix.toml DESIGN=$(LINKFIX_SRC)/design.json \
		SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh
