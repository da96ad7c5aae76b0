# Final databases of make signoff, and the hand-off folder. HANDOFF_TOP=gsel_top_eco takes
# the top from the ECO's results, with the same partition, into build/handoff_eco.
HANDOFF_RESULTS ?= $(BUILD)
HANDOFF_TOP ?= gsel_top
HANDOFF_DIR ?= build/handoff$(if $(filter-out gsel_top,$(HANDOFF_TOP)),_$(patsubst gsel_top_%,%,$(HANDOFF_TOP)))
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME)
handoff_openroad = nice openroad -exit -no_splash -threads 4
handoff_sta = nice sta -no_splash -exit -threads 4
handoff_logs = $(HANDOFF_DIR)/logs

# Each session logs to its own file, and its last line is shown with the time taken.
# $(1) log name, $(2) command
handoff_run = mkdir -p $(handoff_logs) && start=$$(date +%s) && \
	{ $(2) > $(handoff_logs)/$(1).log 2>&1; status=$$?; \
	echo "$$(tail -n 1 $(handoff_logs)/$(1).log) ($$(( $$(date +%s) - start )) s)"; exit $$status; }

handoff_results = $(HANDOFF_RESULTS)/$(if $(filter gsel_top,$(1)),$(HANDOFF_TOP),$(1))/results
handoff_database = $(call handoff_results,$(1))/6_final.odb
handoff_constraints = constraints/longlife.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# $(1) level, $(2) views that the level takes from the partition
define handoff_level
$(1)_dir = $(HANDOFF_DIR)/$(1)

# SPEF, timing view and insertion delay, one corner a session
$$($(1)_dir)/$(1)_%.lib $$($(1)_dir)/$(1)_%.spef $$($(1)_dir)/$(1)_%_insertion.rpt &: \
		$(call handoff_database,$(1)) scripts/handoff_corner.tcl scripts/view_setup.tcl $(call handoff_constraints,$(1)) $(2)
	@$$(call handoff_run,$(1)_$$*,$(handoff_env) HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_LEVEL=$(1) \
		HANDOFF_CORNER=$$* $(handoff_openroad) scripts/handoff_corner.tcl)

# The reference register of every port budget is resolved with all three corners' parasitics.
$$($(1)_dir)/$(1)_%.sdc: $(call handoff_database,$(1)) scripts/handoff_sdc.tcl $(call handoff_constraints,$(1)) \
		$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_dir)/$(1)_$$(corner).spef) $(subst %,typ,$(2)) $(subst %,slow,$(2)) \
		$(subst %,fast,$(2))
	@$$(call handoff_run,$(1)_sdc_$$*,$(handoff_env) HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_LEVEL=$(1) \
		HANDOFF_MODE=$$* $(handoff_openroad) scripts/handoff_sdc.tcl)

$$($(1)_dir)/$(1).lef $$($(1)_dir)/$(1).v $$($(1)_dir)/$(1)_physical.v &: $(call handoff_database,$(1)) \
		scripts/handoff_physical.tcl
	@$$(call handoff_run,$(1)_physical,$(handoff_env) HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_LEVEL=$(1) \
		$(handoff_openroad) scripts/handoff_physical.tcl)

$$($(1)_dir)/$(1).gds: $(call handoff_results,$(1))/6_final.gds $(call handoff_results,gsel_part)/6_final.gds \
		scripts/handoff_gds.py
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(1)_gds,python3 scripts/handoff_gds.py $(1) $(HANDOFF_DIR) \
		--gds $(call handoff_results,$(1))/6_final.gds --partition-gds $(call handoff_results,gsel_part)/6_final.gds)

# The report is a deliverable whatever its verdict, which is appended to it. A failing
# trunk stands in signoff/pending.
$$($(1)_dir)/$(1)_trunk.rpt: $(call handoff_database,$(1)) scripts/check_trunk.tcl
	@mkdir -p $(HANDOFF_DIR)/trunk $(handoff_logs)
	@rm -f $(HANDOFF_DIR)/trunk/trunk_$(1).rpt
	@CHECK_DB=$(abspath $(call handoff_database,$(1))) CHECK_OUT=$(abspath $(HANDOFF_DIR)/trunk) \
		$(handoff_openroad) scripts/check_trunk.tcl > $(handoff_logs)/$(1)_trunk.log 2>&1; \
	verdict=$$$$(grep '^check_trunk: ' $(handoff_logs)/$(1)_trunk.log | tail -n 1); \
	test -f $(HANDOFF_DIR)/trunk/trunk_$(1).rpt && test -n "$$$$verdict" || \
		{ echo "handoff: no trunk report of $(1), see $(handoff_logs)/$(1)_trunk.log"; exit 1; }; \
	{ cat $(HANDOFF_DIR)/trunk/trunk_$(1).rpt; echo; echo "$$$$verdict"; } > $$@; \
	echo "$$$$verdict"

$$($(1)_dir)/$(1)_tables.rst: $(call handoff_database,$(1)) scripts/handoff_tables.tcl \
		$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_dir)/$(1)_$$(corner)_insertion.rpt)
	@$$(call handoff_run,$(1)_tables,$(handoff_env) HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_LEVEL=$(1) \
		$(handoff_openroad) scripts/handoff_tables.tcl)

$(1)_views = $$(addprefix $$($(1)_dir)/$(1),.gds .lef .v _physical.v _trunk.rpt _tables.rst \
	$$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc))
endef

# The top's timing view holds the partitions through the partition's view of the same corner.
$(eval $(call handoff_level,gsel_part))
$(eval $(call handoff_level,gsel_top,$(HANDOFF_DIR)/gsel_part/gsel_part_%.lib))

handoff: $(gsel_part_views) $(gsel_top_views)
	@for level in gsel_part gsel_top; do for corner in $(HANDOFF_CORNERS); do \
		sed -n '2,$$p' $(HANDOFF_DIR)/$$level/$${level}_$${corner}_insertion.rpt | sed "s/^/$$level $$corner: /"; done; done

# Each view is read back as a user takes it: the LEF and Liberty in openroad with the kit's
# LEFs, the netlist, its SDCs and SPEFs against the kit's Liberty. Every check runs, and
# a missing verdict counts as a failure.
handoff_checks = abstract:openroad netlist:sta physical:openroad sdc_func:sta sdc_shift:sta \
	spef_slow:openroad spef_typ:openroad spef_fast:openroad

handoff-check:
	@mkdir -p $(handoff_logs); status=0; \
	for level in gsel_part gsel_top; do \
		database=$(call handoff_database,gsel_part); \
		[ $$level = gsel_top ] && database=$(call handoff_database,gsel_top); \
		for check in $(handoff_checks); do \
			view=$${check%%:*}; tool=$${check##*:}; log=$(handoff_logs)/check_$${level}_$$view.log; \
			if [ $$tool = sta ]; then command="$(handoff_sta)"; else command="$(handoff_openroad)"; fi; \
			$(handoff_env) HANDOFF_DATABASE=$$database HANDOFF_LEVEL=$$level HANDOFF_VIEW=$$view $$command \
				scripts/handoff_check.tcl > $$log 2>&1; \
			result=$$?; verdict=$$(grep '^handoff_check: ' $$log | tail -n 1); \
			if [ -z "$$verdict" ]; then verdict="handoff_check: FAIL $$level $$view gave no verdict, see $$log"; fi; \
			echo "$$verdict"; \
			case "$$verdict" in "handoff_check: PASS "*) [ $$result -eq 0 ] || status=1 ;; *) status=1 ;; esac; \
		done; \
		python3 scripts/handoff_gds.py --check $$level $(HANDOFF_DIR) || status=1; \
		report=$(HANDOFF_DIR)/$$level/$${level}_trunk.rpt; \
		if tail -n 1 $$report 2>/dev/null | grep -q '^check_trunk: '; then \
			echo "handoff_check: PASS $$level trunk $$(basename $$report) complete, $$(tail -n 1 $$report | sed 's/, report .*//')"; \
		else echo "handoff_check: FAIL $$level trunk $$(basename $$report) missing or without its verdict"; status=1; fi; \
	done; \
	exit $$status
