# RELEASE 1.4 SOURCES
# Release 1.3's patched sources with eco/burstcap.patch applied
BURSTCAP_SRC = build/burstcap/src
BURSTCAP_PATCH = eco/burstcap.patch

.PHONY: burstcap_src
burstcap_src: linkfix_src
	$(call patched_copy,burstcap_src,$(LINKFIX_SRC),$(LINKFIX_BASE),$(BURSTCAP_PATCH),$(BURSTCAP_SRC),eco/patched.mk eco/burstcap.mk)

# RELEASE 1.4 LAYOUT
# An ECO on release 1.3's routed database: the burst length cap's counter and gates go in
# free sites beside link_rx, and only their nets and the nets whose pins they change are
# routed. The stages write to build/burstcap, and the last ECO stage writes
# 5_5_clock_eco.odb there for the frozen finishing and GDS scripts.
BURSTCAP_BUILD = build/burstcap
BURSTCAP_START = build/linkfix/5_5_clock_eco.odb
BURSTCAP_RUN = BUILD=$(BURSTCAP_BUILD) ECO_START=$(BURSTCAP_START)
BURSTCAP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|rtl/|$(BURSTCAP_SRC)/rtl/|g')

.PHONY: burstcap_synth burstcap_eco burstcap_route burstcap_repair burstcap_finish burstcap_gds burstcap burstcap_views burstcap_signoff

burstcap_synth burstcap_eco burstcap_route burstcap_repair burstcap_finish burstcap_gds: BUILD = $(BURSTCAP_BUILD)

# The reference of the equivalence check
burstcap_synth: burstcap_src
	@mkdir -p $(BURSTCAP_BUILD)/synth
	@cp design.json $(BURSTCAP_BUILD)/synth/design.json
	@ln -sfn ../src/rtl $(BURSTCAP_BUILD)/synth/rtl
	$(call stage,burstcap_synth,flow/synth.tcl design.json $(BURSTCAP_RTL),$(BURSTCAP_BUILD)/synth/1_synth.v,env -C $(BURSTCAP_BUILD)/synth BUILD=. yosys -c $(CURDIR)/flow/synth.tcl)

burstcap_eco: linkfix
	$(call stage,burstcap_eco,eco/burstcap.tcl eco/clock_blockages.tcl $(BURSTCAP_START) build/linkfix/reports/scan_chains.rpt,$(BURSTCAP_BUILD)/5_6_burstcap.odb,env $(BURSTCAP_RUN) CHAIN_REPORT=build/linkfix/reports/scan_chains.rpt openroad -no_init -no_splash -exit eco/burstcap.tcl)

burstcap_route: burstcap_eco
	$(call stage,burstcap_route,eco/held_route.py eco/route.sh $(BURSTCAP_BUILD)/5_6_burstcap.odb $(BURSTCAP_START),$(BURSTCAP_BUILD)/5_8_routed.odb,env $(BURSTCAP_RUN) ECO_EDITED=$(BURSTCAP_BUILD)/5_6_burstcap.odb bash eco/route.sh)

burstcap_repair: burstcap_route
	$(call stage,burstcap_repair,eco/repair.tcl $(BURSTCAP_BUILD)/5_8_routed.odb $(wildcard constraints/*.sdc),$(BURSTCAP_BUILD)/5_5_clock_eco.odb,env $(BURSTCAP_RUN) openroad -no_init -no_splash -exit eco/repair.tcl)

burstcap_finish: burstcap_repair
	$(call stage,burstcap_finish,flow/finish.tcl $(BURSTCAP_BUILD)/5_5_clock_eco.odb $(FUNC_SDC),$(BURSTCAP_BUILD)/6_final.odb,openroad -no_init -exit flow/finish.tcl)

burstcap_gds: burstcap_finish
	$(call stage,burstcap_gds,flow/gds.py $(BURSTCAP_BUILD)/6_final.def,$(BURSTCAP_BUILD)/6_final.gds,$(KLAYOUT_PYTHON) flow/gds.py $(BURSTCAP_BUILD)/6_final.def $(BURSTCAP_BUILD)/6_final.gds)

burstcap: burstcap_synth burstcap_gds

burstcap_views: burstcap
	BUILD=$(BURSTCAP_BUILD) THREADS=$(THREADS) bash scripts/views.sh

# SIGNOFF_ARGS="--release" or "--record" as for the earlier releases
burstcap_signoff: burstcap burstcap_views
	BUILD=$(BURSTCAP_BUILD) THREADS=$(THREADS) CONFIG=signoff/cryolite_sbe_burstcap.toml DESIGN=$(BURSTCAP_SRC)/design.json \
		SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh
