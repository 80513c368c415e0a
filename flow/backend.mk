# Seacoast-REN back end

BACKEND_BUILD ?= build/backend
BACKEND_STAMPS = $(BACKEND_BUILD)/stamps

# The back end reads the flow's global placement and writes only under its own folder, so the
# placement stages can run again while it works.
BACKEND_ORFS = $(ORFS) \
	WORK_HOME=$(CURDIR)/$(BACKEND_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BACKEND_BUILD) \
	LOG_DIR=$(CURDIR)/$(BACKEND_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BACKEND_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BACKEND_BUILD)/objects

# Each stage runs a copy of its script taken when it starts, so that the script can be edited
# while a long stage runs.
define snapshot
$(shell mkdir -p $(BACKEND_BUILD)/scripts && cp flow/scripts/$(1) $(BACKEND_BUILD)/scripts/$(1) && echo $(CURDIR)/$(BACKEND_BUILD)/scripts/$(1))
endef

.PHONY: scan-stitch spares count-spares backend-place cts route-global route eco finish gds backend clock-report \
	scan-shift

scan-stitch: $(BACKEND_BUILD)/3_place_gp_stitched.odb
spares: $(BACKEND_BUILD)/3_place_gp.odb
backend-place: $(BACKEND_BUILD)/3_place.odb
cts: $(BACKEND_BUILD)/4_cts.odb
route-global: $(BACKEND_BUILD)/5_1_grt.odb
route: $(BACKEND_BUILD)/5_route.odb
eco: $(BACKEND_BUILD)/5_3_eco.odb
finish: $(BACKEND_BUILD)/6_final.odb
gds: $(BACKEND_BUILD)/6_final.gds
backend: gds

# Stage keys
# The flow's placement key is read, never remade here, because the flow's folder is not written.
KEY_FILES_stitch = flow/scripts/scan_stitch.tcl
KEY_FILES_spares = flow/scripts/spares.tcl
KEY_FILES_backend_place = flow/scripts/place.tcl flow/constraints/rename.sdc
KEY_FILES_cts = flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/constraints/rename.sdc
KEY_FILES_route_global = flow/scripts/route.tcl
KEY_FILES_route = flow/scripts/route.tcl
KEY_SETTINGS_route = $(ROUTE_END_ITER)
KEY_FILES_eco = flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
	flow/constraints/rename.sdc
KEY_SETTINGS_eco = $(ROUTE_END_ITER) $(ECO_ROUNDS)
KEY_FILES_finish = flow/scripts/finish.tcl

$(BACKEND_STAMPS)/stitch.key: $(STAMPS)/place.key
$(BACKEND_STAMPS)/spares.key: $(BACKEND_STAMPS)/stitch.key
$(BACKEND_STAMPS)/backend_place.key: $(BACKEND_STAMPS)/spares.key
$(BACKEND_STAMPS)/cts.key: $(BACKEND_STAMPS)/backend_place.key
$(BACKEND_STAMPS)/route_global.key: $(BACKEND_STAMPS)/cts.key
$(BACKEND_STAMPS)/route.key: $(BACKEND_STAMPS)/route_global.key
$(BACKEND_STAMPS)/eco.key: $(BACKEND_STAMPS)/route.key
$(BACKEND_STAMPS)/finish.key: $(BACKEND_STAMPS)/eco.key

$(BACKEND_STAMPS)/%.key: FORCE
	@mkdir -p $(BACKEND_STAMPS)
	@new=$@.new.$$$$; (sha256sum $(KEY_FILES_$*) && echo '$(KEY_SETTINGS_$*)' && cat $(filter %.key,$^) /dev/null) | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$*: inputs changed"; fi

# Scan chains on a copy of the global placement
$(BACKEND_BUILD)/3_place_gp_stitched.odb: $(BACKEND_STAMPS)/stitch.key | $(FLOW_BUILD)/3_place_gp.odb
	@mkdir -p $(BACKEND_BUILD)
	cp $(FLOW_BUILD)/3_place_gp.odb $(BACKEND_BUILD)/3_place_gp_unstitched.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,scan_stitch.tcl) RUN_LOG_NAME_STEM=3_scan_stitch

# Spare cell groups, fixed in place after the chains are stitched
$(BACKEND_BUILD)/3_place_gp.odb: $(BACKEND_STAMPS)/spares.key | $(BACKEND_BUILD)/3_place_gp_stitched.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,spares.tcl) RUN_LOG_NAME_STEM=3_spares

# The spare count reads the spares stage's database unless SPARES_DB names another.
SPARES_DB ?= $(CURDIR)/$(BACKEND_BUILD)/3_place_gp.odb
count-spares:
	SPARES_DB=$(SPARES_DB) openroad -exit -no_init $(CURDIR)/scripts/count_spares.tcl

# Detailed placement, by the flow's own placement script
$(BACKEND_BUILD)/3_place.odb: $(BACKEND_STAMPS)/backend_place.key | $(BACKEND_BUILD)/3_place_gp.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,place.tcl) RUN_LOG_NAME_STEM=3_place PLACE_STEP=detailed

# Clock tree and repair at both corners
$(BACKEND_BUILD)/4_cts.odb: $(BACKEND_STAMPS)/cts.key | $(BACKEND_BUILD)/3_place.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,cts.tcl) RUN_LOG_NAME_STEM=4_cts \
		CLOCK_BALANCE_TCL=$(call snapshot,clock_balance.tcl)

# Routing
# The global step stops at 5_1_grt.odb, so that overflow and slack can be judged before the
# detailed router is started.
$(BACKEND_BUILD)/5_1_grt.odb: $(BACKEND_STAMPS)/route_global.key | $(BACKEND_BUILD)/4_cts.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,route.tcl) RUN_LOG_NAME_STEM=5_1_grt ROUTE_STEP=global

$(BACKEND_BUILD)/5_route.odb: $(BACKEND_STAMPS)/route.key | $(BACKEND_BUILD)/5_1_grt.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,route.tcl) RUN_LOG_NAME_STEM=5_route ROUTE_STEP=detailed \
		ROUTE_END_ITER=$(ROUTE_END_ITER)

# Timing ECO on the routed database
# The ECO runs in rounds of flow/scripts/eco.tcl, each on the database and extraction that the one
# before it wrote, until a round's own extraction finds no miss ("clean") or ECO_ROUNDS rounds have
# run. The last round's database is the stage's. Where the last round is still "unmet", the stage
# says so and goes on, so that sign-off judges the database and reports each miss with its figure.
ECO_ROUNDS ?= 3
$(BACKEND_BUILD)/5_3_eco.odb: $(BACKEND_STAMPS)/eco.key | $(BACKEND_BUILD)/5_route.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,eco_extract.tcl) RUN_LOG_NAME_STEM=5_3_eco_extract
	rm -f $(BACKEND_BUILD)/5_3_eco_round*
	round=1; while :; do \
	  $(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_round$$round \
	    ECO_ROUND=$$round ECO_ROUTE_TCL=$(call snapshot,eco_route.tcl) ROUTE_END_ITER=$(ROUTE_END_ITER) || exit 1; \
	  verdict=$$(cat $(BACKEND_BUILD)/5_3_eco_round$$round.status) || exit 1; \
	  case "$$verdict" in clean|unmet) ;; *) echo "eco: round $$round wrote no verdict"; exit 1;; esac; \
	  if [ "$$verdict" = clean ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	  round=$$((round + 1)); \
	done; \
	echo "eco: $$round rounds, the last one $$verdict"; \
	if [ "$$verdict" = unmet ]; then \
	  echo "eco: UNMET after $$round rounds; the misses are in $(BACKEND_BUILD)/reports/5_3_eco_round$${round}_electrical.rpt"; \
	fi; \
	cp $(BACKEND_BUILD)/5_3_eco_round$$round.odb $@

# Faults of the ECO's later rounds
# Each slows the driver of the pin nearest its slew limit in round 1's database
# (tests/faults/eco_slow_driver.tcl) and runs round 2 on it, in a folder of its own under
# ECO_FAULT_BUILD. In eco-fault-repaired round 2 must mend the miss and end "clean"; in
# eco-fault-held the slowed cell and its net are marked do-not-touch, and round 2 must end "unmet".
# Each takes one detailed route of the ECO's touched nets.
ECO_FAULT_BUILD ?= build/eco_fault
.PHONY: eco-fault-repaired eco-fault-held
eco-fault-repaired: ECO_FAULT_HOLD = 0
eco-fault-repaired: ECO_FAULT_EXPECT = clean
eco-fault-held: ECO_FAULT_HOLD = 1
eco-fault-held: ECO_FAULT_EXPECT = unmet
eco-fault-repaired eco-fault-held: $(BACKEND_BUILD)/5_3_eco.odb
	rm -rf $(ECO_FAULT_BUILD)/$@
	mkdir -p $(ECO_FAULT_BUILD)/$@/scripts
	cp flow/scripts/eco.tcl flow/scripts/eco_route.tcl tests/faults/eco_slow_driver.tcl $(ECO_FAULT_BUILD)/$@/scripts/
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_FAULT_BUILD)/$@ RESULTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@ \
		LOG_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/logs REPORTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/reports \
		OBJECTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/objects \
		run RUN_SCRIPT=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/scripts/eco_slow_driver.tcl RUN_LOG_NAME_STEM=fault \
		ECO_FAULT_DB=$(CURDIR)/$(BACKEND_BUILD)/5_3_eco_round1.odb \
		ECO_FAULT_SPEF=$(CURDIR)/$(BACKEND_BUILD)/objects/5_3_eco_round1.spef ECO_FAULT_HOLD=$(ECO_FAULT_HOLD)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_FAULT_BUILD)/$@ RESULTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@ \
		LOG_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/logs REPORTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/reports \
		OBJECTS_DIR=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/objects \
		run RUN_SCRIPT=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_round2 \
		ECO_ROUND=2 ECO_ROUTE_TCL=$(CURDIR)/$(ECO_FAULT_BUILD)/$@/scripts/eco_route.tcl ROUTE_END_ITER=$(ROUTE_END_ITER)
	@verdict=$$(cat $(ECO_FAULT_BUILD)/$@/5_3_eco_round2.status) || exit 1; \
	  if [ "$$verdict" = $(ECO_FAULT_EXPECT) ]; then echo "$@: PASS, round 2 $$verdict"; \
	  else echo "$@: FAIL, round 2 $$verdict where $(ECO_FAULT_EXPECT) was expected"; exit 1; fi

# Final database, netlist and parasitics
$(BACKEND_BUILD)/6_final.odb: $(BACKEND_STAMPS)/finish.key | $(BACKEND_BUILD)/5_3_eco.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(call snapshot,finish.tcl) RUN_LOG_NAME_STEM=6_final

# GDS
# KLayout finds the LEFs through the .lyt, whose paths count from the DEF's folder. The .lyt and
# the DEF are therefore both made under the back end's folder, by the flow's own GDS target, and
# the folder is given by its real path, because build/ is a link and a relative path through it
# would lead elsewhere.
BACKEND_REAL = $(realpath $(BACKEND_BUILD))
$(BACKEND_BUILD)/6_final.gds: $(BACKEND_BUILD)/6_final.odb
	$(BACKEND_ORFS) WORK_HOME=$(BACKEND_REAL) RESULTS_DIR=$(BACKEND_REAL) LOG_DIR=$(BACKEND_REAL)/logs \
		REPORTS_DIR=$(BACKEND_REAL)/reports OBJECTS_DIR=$(BACKEND_REAL)/objects do-gds

# Reports
CLOCK_REPORT_DB ?= $(CURDIR)/$(BACKEND_BUILD)/6_final.odb
clock-report:
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_slow \
		CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=slow
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fast \
		CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=fast

# Scan enable timing in shift, a corner a session: setup and hold at every scan flop's SE pin and
# every clock gate's test enable
SCAN_ENABLE_DB ?= $(CURDIR)/$(BACKEND_BUILD)/6_final.odb
.PHONY: scan-enable-timing
scan-enable-timing:
	for corner in slow typ fast; do \
	  $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_timing.tcl RUN_LOG_NAME_STEM=scan_enable_$$corner \
	    SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_CORNER=$$corner || exit 1; \
	done

# Power by group, from sign-off's power check of the final database. The cells are listed from the
# same database, so the ECO'd level is given with BACKEND_BUILD=build/eco/backend and
# POWER_GROUPS_FROM=build/signoff/rename_eco.
POWER_GROUPS_FROM ?= build/signoff/rename
POWER_GROUPS_DB ?= $(BACKEND_BUILD)/6_final.odb
.PHONY: power-groups
power-groups:
	@mkdir -p $(BACKEND_BUILD)/reports
	POWER_GROUPS_DB=$(POWER_GROUPS_DB) POWER_GROUPS_CELLS=$(BACKEND_BUILD)/reports/power_groups_cells.tsv \
		openroad -no_init -exit scripts/power_groups.tcl
	python3 scripts/power_groups.py $(POWER_GROUPS_FROM) $(BACKEND_BUILD)/reports/power_groups_cells.tsv

# The tree stage orders each chain's flops by leaf, and writes the chains as they then stand.
scan-shift: $(BACKEND_BUILD)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh $(BACKEND_BUILD)/6_final.v $(BACKEND_BUILD)/reports/4_cts_scan_chains.rpt

# Hand-off views
# Each corner's Liberty is written in a session of its own, since a second corner loaded would
# lend it its delays. The GDS and the SPEF are the back end's own. VIEWS_FROM names the folder of
# the final database (the ECO's views come from its own folder).
VIEWS_FROM ?= $(BACKEND_BUILD)
VIEWS_BUILD ?= build/views
VIEWS_DB = $(CURDIR)/$(VIEWS_FROM)/6_final.odb
VIEWS_ORFS = $(ORFS) \
	WORK_HOME=$(CURDIR)/$(VIEWS_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(VIEWS_BUILD) \
	LOG_DIR=$(CURDIR)/$(VIEWS_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(VIEWS_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(VIEWS_BUILD)/objects
.PHONY: views
views: $(VIEWS_BUILD)/rename.lef $(VIEWS_BUILD)/rename_slow.lib $(VIEWS_BUILD)/rename_typ.lib \
	$(VIEWS_BUILD)/rename_fast.lib \
	$(VIEWS_BUILD)/rename_shift.sdc $(VIEWS_BUILD)/rename.gds $(VIEWS_BUILD)/rename_slow.spef \
	$(VIEWS_BUILD)/rename_fast.spef

$(VIEWS_BUILD)/rename.lef: $(VIEWS_FROM)/6_final.odb
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_abstract \
		VIEWS_STEP=abstract VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(CURDIR)/$(VIEWS_BUILD)

$(VIEWS_BUILD)/rename_%.lib: $(VIEWS_FROM)/6_final.odb
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) \
		VIEWS_DIR=$(CURDIR)/$(VIEWS_BUILD) VIEWS_SPEF=$(CURDIR)/$(VIEWS_FROM)/6_final_$*.spef

# The platform has one extraction rule set, so the typical corner reads the same parasitics as
# the slow one (the finish stage writes them once for each of its two corners).
$(VIEWS_BUILD)/rename_typ.lib: $(VIEWS_FROM)/6_final.odb
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_typ \
		VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=typ VIEWS_DB=$(VIEWS_DB) \
		VIEWS_DIR=$(CURDIR)/$(VIEWS_BUILD) VIEWS_SPEF=$(CURDIR)/$(VIEWS_FROM)/6_final_slow.spef

$(VIEWS_BUILD)/rename_shift.sdc: $(VIEWS_FROM)/6_final.odb
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_shift \
		VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=slow VIEWS_DB=$(VIEWS_DB) \
		VIEWS_DIR=$(CURDIR)/$(VIEWS_BUILD) VIEWS_SPEF=$(CURDIR)/$(VIEWS_FROM)/6_final_slow.spef

$(VIEWS_BUILD)/rename_%.spef: $(VIEWS_FROM)/6_final.odb
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FROM)/6_final_$*.spef $@

$(VIEWS_BUILD)/rename.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

# Sign-off
# The whole sign-off run on the final database, then the project's own checks of what sign-off
# does not measure: the floorplan targets and chains, the clock arrivals, the scan shift and the
# four-state reset. The ECO is then made on the final database and signed off the same way.
# SIGNOFF_FLAGS is handed to both sign-off runs: --release applies the release bars, --record
# writes runs/signoff.csv (the two cannot be given together). `make release` is the release run:
# the same with --release, then the hand-off views of both levels.
# `make signoff-frozen` stops after the frozen level.
#
# `make signoff` is one make of up to SIGNOFF_JOBS parts side by side, where a part does not wait
# on another: the ECO'd RTL is synthesized beside the frozen level's stages, and once the frozen
# level's final database is written, the ECO layout and the ECO's sign-off run take ECO_CORES
# threads (NUM_CORES less SIDE_CORES) while the frozen level's sign-off run and then the own
# checks of both levels take SIDE_CORES. Every stage up to the frozen level's final database runs
# on NUM_CORES threads, as in a serial make.
SIGNOFF_OUT ?= build/signoff/rename
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)
CHECK_CORES ?= $(NUM_CORES)
SIGNOFF_JOBS ?= 4
SIDE_CORES ?= 4
.PHONY: signoff signoff-parts signoff-frozen signoff-frozen-run frozen-checks eco-checks own-checks release
signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-parts ZERO_DEST_IN=$(BACKEND_BUILD) \
		SIGNOFF_CORES=$(SIDE_CORES) CHECK_CORES=$(SIDE_CORES) ECO_CORES=$$(( $(NUM_CORES) - $(SIDE_CORES) ))

signoff-parts: signoff-frozen-run frozen-checks eco-signoff-run eco-checks

# The own checks of the ECO'd database (eco-checks, in the ECO's make file) follow these on the
# same threads.
frozen-checks: signoff-frozen-run
	$(MAKE) --no-print-directory own-checks

signoff-frozen: signoff-frozen-run
	$(MAKE) --no-print-directory own-checks

# The recorded faults of the floorplan check turn a macro and move a pin in the flow's own placed
# database, so it is built too (the back end starts from the global placement).
signoff-frozen-run: gds $(FLOW_BUILD)/3_place.odb
	signoff run signoff/rename.toml -D flow=$(FLOW_BUILD) -D backend=$(BACKEND_BUILD) -j $(SIGNOFF_CORES) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views ZERO_DEST_IN=$(BACKEND_BUILD)

own-checks: $(BACKEND_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CURDIR)/$(BACKEND_BUILD)/6_final.odb \
		NUM_CORES=$(CHECK_CORES)
	$(MAKE) --no-print-directory clock-report NUM_CORES=$(CHECK_CORES)
	$(MAKE) --no-print-directory scan-enable-timing NUM_CORES=$(CHECK_CORES)
	$(MAKE) --no-print-directory scan-shift NUM_CORES=$(CHECK_CORES)
	bash scripts/fourstate.sh

# Layout picture of the final database (placement density, macros and outline)
.PHONY: picture
picture: $(BACKEND_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(CURDIR)/$(BACKEND_BUILD)/6_final.odb \
		PICTURE_PNG=$(CURDIR)/$(BACKEND_BUILD)/reports/6_final.png openroad -no_init -exit scripts/layout_picture.tcl
