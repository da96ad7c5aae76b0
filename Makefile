FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow

.PHONY: part-synth part-floorplan part-place part-abstract part-route part-views top-synth top-floorplan top-place \
	top-route signoff signoff-part signoff-top own-checks ci-flow check-floorplan handoff handoff-check FORCE

# Each level runs the flow in its own folders under build/flow, one stage target at a
# time, since the flow's stage targets do not depend on each other.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(2) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
constraints = constraints/longlife.tcl $(wildcard constraints/$(1)_*.sdc)
part_scripts = $(addprefix flow/scripts/,clock_trunk.tcl clock_balance.tcl part_clock.tcl post_cts.tcl global_route.tcl \
	pre_route.tcl)
top_scripts = $(addprefix flow/scripts/,clock_trunk.tcl clock_balance.tcl top_clock.tcl post_cts.tcl global_route.tcl pre_route.tcl top_antennas.tcl \
	top_final.tcl trunk_wires.tcl trunk_route.tcl)
flow_scripts = $(filter-out %/place_report.tcl %/open_placed.tcl %/ci_checks.tcl %/abstract.tcl %/stage_report.tcl %/route_eco.tcl %/hold_eco.tcl %/routed_session.tcl \
	%/eco_dump.tcl %/eco_top.tcl $(part_scripts) $(top_scripts),$(wildcard flow/scripts/*.tcl))

report = $(call orfs,$(1),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl \
	RUN_LOG_NAME_STEM=$(2)_report CHECK_STAGE=$(2) > /dev/null && \
	head -n 2 $(BUILD)/$(1)/reports/$(2)_timing.rpt

# A stage runs again only when the content of its inputs, or the stage before it, changed.
# $(1) level, $(2) stage, $(3) inputs, $(4) stage before, $(5) result, $(6) command
define stage
$(BUILD)/$(1)/$(2).hash: FORCE $(if $(4),$(BUILD)/$(1)/$(4).hash)
	@mkdir -p $$(@D)
	@hash=$$$$(cat $(3) $(if $(4),$(BUILD)/$(1)/$(4).hash) | sha1sum | cut -d' ' -f1); \
	if [ "$$$$hash" = "$$$$(cat $$@ 2>/dev/null)" ] && [ -f $(BUILD)/$(1)/results/$(5) ]; then \
		echo "$(1) $(2): inputs unchanged"; \
	else \
		rm -f $$@ && $(6) && echo $$$$hash > $$@; \
	fi
endef

# partition
part_inputs = designs/gsel_part.json $(call rtl_files,gsel_part) flow/gsel_part/config.mk $(call constraints,gsel_part)
$(eval $(call stage,gsel_part,synth,$(part_inputs),,1_synth.odb,$$(call orfs,gsel_part) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,gsel_part,floorplan,flow/gsel_part/config.mk $(flow_scripts),synth,2_floorplan.odb,$$(call orfs,gsel_part) do-floorplan))
$(eval $(call stage,gsel_part,place,flow/gsel_part/config.mk $(flow_scripts),floorplan,3_3_place_gp.odb,$$(call orfs,gsel_part) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,gsel_part,legalize,flow/gsel_part/config.mk $(flow_scripts),place,3_5_place_dp.odb,$$(call orfs,gsel_part) do-3_4_place_resized do-3_5_place_dp))

part-synth: $(BUILD)/gsel_part/synth.hash
part-floorplan: $(BUILD)/gsel_part/floorplan.hash

# Global placement alone, then with the placement repair and legalization after it.
part-place: $(BUILD)/gsel_part/legalize.hash
	$(call report,gsel_part,3_3_place_gp)
	$(call report,gsel_part,3_5_place_dp)

# Timing and physical views of the partition, one corner a session: from the placed
# partition for the top's synthesis and placement, from the routed one for the rest.
abstract = $(call orfs,gsel_part) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	RUN_LOG_NAME_STEM=abstract_$(1)_$(2) ABSTRACT_CORNER=$(1) CHECK_STAGE=$(2) \
	ABSTRACT_DIR=$(CURDIR)/$(BUILD)/gsel_part/$(3) > /dev/null
views = $(call abstract,slow,$(1),$(2)) && $(call abstract,typ,$(1),$(2)) && $(call abstract,fast,$(1),$(2))
$(eval $(call stage,gsel_part,abstract,flow/scripts/abstract.tcl scripts/view_setup.tcl,legalize,../views_placed/gsel_part.lef,\
	$$(call views,3_5_place_dp,views_placed)))

part-abstract: $(BUILD)/gsel_part/abstract.hash

# Clock tree, routing and GDS from the legalized placement. Every stage saves its database.
stage_report = $(call orfs,$(1),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl \
	RUN_LOG_NAME_STEM=$(2)_report CHECK_STAGE=$(2) > /dev/null && \
	head -n 2 $(BUILD)/$(1)/reports/$(2)_timing.rpt
# Hold is repaired once more on the routed database from extracted parasitics, which
# writes the filled database that the final report takes. That result is kept as
# 6_routed for the last ECO, so that the ECO can run again from it.
finish = rm -f $(BUILD)/$(1)/results/6_1_fill.odb && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco > /dev/null && \
	test -f $(BUILD)/$(1)/results/6_1_fill.odb && \
	$(call orfs,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	cp $(BUILD)/$(1)/results/6_final.odb $(BUILD)/$(1)/results/6_routed.odb && \
	cp $(BUILD)/$(1)/results/6_final.spef $(BUILD)/$(1)/results/6_routed.spef
# The last hold misses, left by routing every net again, are mended on the final database
# with only the touched nets routed again. The GDS comes from its result.
hold_eco = rm -f $(BUILD)/$(1)/results/6_1_fill.odb && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_eco.tcl RUN_LOG_NAME_STEM=6_hold_eco > /dev/null && \
	test -f $(BUILD)/$(1)/results/6_1_fill.odb && \
	$(call orfs,$(1)) do-6_report do-gds
part_backend = flow/gsel_part/backend.mk $(part_scripts) $(call constraints,gsel_part)
$(eval $(call stage,gsel_part,cts,$(part_backend),legalize,4_cts.odb,\
	$$(call orfs,gsel_part) do-3_place do-3_place.sdc do-4_1_cts do-4_cts))
$(eval $(call stage,gsel_part,grt,$(part_backend),cts,5_1_grt.odb,$$(call orfs,gsel_part) do-5_1_grt))
$(eval $(call stage,gsel_part,route,$(part_backend),grt,5_route.odb,\
	$$(call orfs,gsel_part) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,gsel_part,final,$(part_backend) flow/scripts/route_eco.tcl flow/scripts/routed_session.tcl flow/scripts/trunk_wires.tcl,route,6_routed.odb,$$(call finish,gsel_part)))
$(eval $(call stage,gsel_part,eco,flow/scripts/hold_eco.tcl flow/scripts/routed_session.tcl flow/scripts/trunk_wires.tcl,final,6_final.gds,$$(call hold_eco,gsel_part)))
$(eval $(call stage,gsel_part,views,flow/scripts/abstract.tcl scripts/view_setup.tcl,eco,../views/gsel_part.lef,\
	$$(call views,6_final,views)))

part-route: $(BUILD)/gsel_part/eco.hash
	$(call stage_report,gsel_part,4_1_cts)
	$(call stage_report,gsel_part,5_1_grt)
	$(call stage_report,gsel_part,6_final)

part-views: $(BUILD)/gsel_part/views.hash

# top level, with the partition as a hard macro
placed_views = PARTITION_VIEWS=$(CURDIR)/$(BUILD)/gsel_part/views_placed
top_inputs = designs/gsel_top.json $(call rtl_files,gsel_top) flow/gsel_top/config.mk $(call constraints,gsel_top) \
	$(BUILD)/gsel_part/abstract.hash
$(BUILD)/gsel_top/synth.hash: $(BUILD)/gsel_part/abstract.hash
$(eval $(call stage,gsel_top,synth,$(top_inputs),,1_synth.odb,$$(call orfs,gsel_top,$(placed_views)) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,gsel_top,floorplan,flow/gsel_top/config.mk $(flow_scripts),synth,2_floorplan.odb,$$(call orfs,gsel_top,$(placed_views)) do-floorplan))
$(eval $(call stage,gsel_top,place,flow/gsel_top/config.mk $(flow_scripts),floorplan,3_3_place_gp.odb,$$(call orfs,gsel_top,$(placed_views)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,gsel_top,legalize,flow/gsel_top/config.mk $(flow_scripts),place,3_5_place_dp.odb,$$(call orfs,gsel_top,$(placed_views)) do-3_4_place_resized do-3_5_place_dp))

top-synth: $(BUILD)/gsel_top/synth.hash
top-floorplan: $(BUILD)/gsel_top/floorplan.hash

# Global placement alone, then with the placement repair and legalization after it.
top-place: $(BUILD)/gsel_top/legalize.hash
	$(call report,gsel_top,3_3_place_gp,$(placed_views))
	$(call report,gsel_top,3_5_place_dp,$(placed_views))

# From the clock tree on, the top is timed against the views of the routed partition,
# whose GDS is merged into its own.
top_backend = flow/gsel_top/backend.mk $(top_scripts) $(call constraints,gsel_top) $(BUILD)/gsel_part/views.hash
$(BUILD)/gsel_top/cts.hash: $(BUILD)/gsel_part/views.hash
$(eval $(call stage,gsel_top,cts,$(top_backend),legalize,4_cts.odb,\
	$$(call orfs,gsel_top) do-3_place do-3_place.sdc do-4_1_cts do-4_cts))
# The clock trunk is routed alone first and rewrites 4_cts.odb from 4_1_cts.odb.
$(eval $(call stage,gsel_top,grt,$(top_backend),cts,5_1_grt.odb,\
	$$(call orfs,gsel_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_route.tcl RUN_LOG_NAME_STEM=4_2_trunk_route > /dev/null && \
	$$(call orfs,gsel_top) do-5_1_grt))
$(eval $(call stage,gsel_top,route,$(top_backend),grt,5_route.odb,\
	$$(call orfs,gsel_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,gsel_top,final,$(top_backend) flow/scripts/route_eco.tcl flow/scripts/routed_session.tcl flow/scripts/trunk_wires.tcl,route,6_routed.odb,$$(call finish,gsel_top)))
$(eval $(call stage,gsel_top,eco,flow/scripts/hold_eco.tcl flow/scripts/routed_session.tcl flow/scripts/trunk_wires.tcl,final,6_final.gds,$$(call hold_eco,gsel_top)))

top-route: $(BUILD)/gsel_top/eco.hash
	$(call stage_report,gsel_top,4_1_cts)
	$(call stage_report,gsel_top,5_1_grt)
	$(call stage_report,gsel_top,6_final)

# Every level from a clean checkout to GDS, then sign-off of each level and the
# project's own checks. The partition's sign-off runs beside the top's flow, and the own
# checks beside the top's sign-off. The top's sign-off waits for the partition's, whose
# report its levels check reads when it starts. SIGNOFF_ARGS=--record keeps the figures.
signoff:
	rm -f build/signoff/gsel_part.failed
	$(MAKE) --no-print-directory -k -j3 signoff-part signoff-top own-checks
	test ! -f build/signoff/gsel_part.failed

# A failed partition sign-off is noted, so that the top's still runs.
signoff-part: part-views
	mkdir -p build/signoff
	signoff run signoff/gsel_part.toml --out build/signoff/gsel_part $(SIGNOFF_ARGS) || touch build/signoff/gsel_part.failed

signoff-top: top-route signoff-part
	signoff run signoff/gsel_top.toml --out build/signoff/gsel_top $(SIGNOFF_ARGS)

own-checks: part-route top-route
	scripts/own_checks.sh

# The partition through global placement, held to its constraints, macros, supplies and
# floorplan targets. A report without its verdict line counts as a failure.
ci-flow: $(BUILD)/gsel_part/place.hash
	$(call report,gsel_part,3_3_place_gp)
	rm -f $(BUILD)/gsel_part/reports/ci_checks.rpt
	$(call orfs,gsel_part) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks CHECK_STAGE=3_3_place_gp > /dev/null || true
	@cat $(BUILD)/gsel_part/reports/ci_checks.rpt 2>/dev/null; \
	test "$$(tail -n 1 $(BUILD)/gsel_part/reports/ci_checks.rpt 2>/dev/null)" = "verdict: PASS" || \
		{ echo "ci-flow: checks failed or did not finish"; exit 1; }
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	CHECK_DB=$(BUILD)/gsel_part/results/3_3_place_gp.odb CHECK_CONFIG=flow/gsel_part/config.mk \
		openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
	@if [ -f $(BUILD)/gsel_top/results/3_5_place_dp.odb ]; then \
		CHECK_DB=$(BUILD)/gsel_top/results/3_5_place_dp.odb CHECK_CONFIG=flow/gsel_top/config.mk \
		openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl; fi

# continuous integration: function checks, four-state runs, partition placement, early sign-off
ci:
	scripts/ci.sh

.PHONY: ci cases

# test inputs and expected outputs from the reference model
cases:
	python3 model/gen_part_cases.py
	python3 model/gen_top_cases.py

include flow/handoff.mk
