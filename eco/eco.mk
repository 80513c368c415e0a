# Seacoast-REN ECO build

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH ?= $(ECO_BUILD)/synth
ECO_COPIED = rtl model tb sim tests
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_KEY_FILES = design.json $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f))

.PHONY: eco-src eco-check

eco-src: $(ECO_BUILD)/src.done

# Hash the sources and patches
$(ECO_BUILD)/src.key: FORCE
	@mkdir -p $(ECO_BUILD)
	@new=$@.new.$$$$; sha256sum $(ECO_KEY_FILES) | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "eco-src: inputs changed"; fi

# Copy the sources and apply the patches in name order
# The bench and sign-off read design.json's paths from the repository root, so the copy's paths
# under the copied folders are given the copy's prefix. The specification and flow files stay where
# they are.
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -N --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch failed"; exit 1; }; \
	done
	jq --arg prefix '$(ECO_SRC)/' \
	  'walk(if type == "string" and (split("/")[0] | IN($$ARGS.positional[])) then $$prefix + . else . end)' \
	  $(ECO_SRC)/design.json --args $(ECO_COPIED) > $(ECO_SRC)/design.json.new
	mv -f $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	touch $@

# Function checks of the ECO copy
eco-check: eco-src
	signoff run signoff/rename_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out $(ECO_BUILD)/signoff

# Layout ECO on a routed database
# ZERO_DEST_IN names the folder of the routed database (6_final.odb, with the finish stage's SPEF
# for each corner) and ZERO_DEST_OUT the ECO's own folder. The global step edits, places, repairs
# and routes globally. The detailed step routes the touched nets in detail, fills the rows and
# writes the database and the netlist.
ZERO_DEST_IN ?= build/backend
ZERO_DEST_OUT ?= build/eco/backend
ECO_CORES ?= $(NUM_CORES)
ZERO_DEST_ORFS = $(ORFS) NUM_CORES=$(ECO_CORES) \
	WORK_HOME=$(CURDIR)/$(ZERO_DEST_OUT) \
	RESULTS_DIR=$(CURDIR)/$(ZERO_DEST_OUT) \
	LOG_DIR=$(CURDIR)/$(ZERO_DEST_OUT)/logs \
	REPORTS_DIR=$(CURDIR)/$(ZERO_DEST_OUT)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ZERO_DEST_OUT)/objects
ZERO_DEST_SCRIPT = $(CURDIR)/$(ZERO_DEST_OUT)/scripts/eco_zero_dest.tcl

.PHONY: eco-layout eco-layout-global eco-count

eco-layout-global: $(ZERO_DEST_OUT)/7_1_zero_dest_grt.odb
eco-layout: $(ZERO_DEST_OUT)/7_zero_dest.odb

# Run copies of the scripts taken at the start of each step, so that they can be edited during a
# long route. The global step does not use the router's script, so only the detailed step
# depends on it.
$(ZERO_DEST_OUT)/7_1_zero_dest_grt.odb: $(ZERO_DEST_IN)/6_final.odb $(ZERO_DEST_IN)/6_final_slow.spef \
		$(ZERO_DEST_IN)/6_final_fast.spef flow/scripts/eco_zero_dest.tcl
	mkdir -p $(ZERO_DEST_OUT)/scripts
	cp flow/scripts/eco_zero_dest.tcl $(ZERO_DEST_OUT)/scripts/
	$(ZERO_DEST_ORFS) run RUN_SCRIPT=$(ZERO_DEST_SCRIPT) RUN_LOG_NAME_STEM=7_1_zero_dest_grt \
		ZERO_DEST_STEP=global ZERO_DEST_DB=$(abspath $(ZERO_DEST_IN))/6_final.odb

$(ZERO_DEST_OUT)/7_zero_dest.odb: $(ZERO_DEST_OUT)/7_1_zero_dest_grt.odb flow/scripts/eco_route.tcl
	cp flow/scripts/eco_route.tcl $(ZERO_DEST_OUT)/scripts/
	$(ZERO_DEST_ORFS) run RUN_SCRIPT=$(ZERO_DEST_SCRIPT) RUN_LOG_NAME_STEM=7_zero_dest \
		ZERO_DEST_STEP=detailed ECO_ROUTE_TCL=$(CURDIR)/$(ZERO_DEST_OUT)/scripts/eco_route.tcl \
		ROUTE_END_ITER=$(ROUTE_END_ITER)

# Count the instances that the ECO touched against the frozen database
# COUNT_DB may name the global step's database while the detailed route is still to run.
COUNT_FROZEN_DB ?= $(ZERO_DEST_IN)/6_final.odb
COUNT_DB ?= $(ZERO_DEST_OUT)/7_zero_dest.odb
eco-count:
	COUNT_FROZEN_DB=$(COUNT_FROZEN_DB) COUNT_DB=$(COUNT_DB) openroad -no_init -no_splash -exit scripts/count_touched.tcl

# Final database, parasitics and GDS of the ECO
# The ECO's routed database goes through the back end's own finishing stage and GDS target.
ZERO_DEST_REAL = $(realpath $(ZERO_DEST_OUT))
.PHONY: eco-finish eco-gds eco-views eco-own-checks eco-signoff
eco-finish: $(ZERO_DEST_OUT)/6_final.odb
eco-gds: $(ZERO_DEST_OUT)/6_final.gds

$(ZERO_DEST_IN)/6_final_slow.spef $(ZERO_DEST_IN)/6_final_fast.spef: $(ZERO_DEST_IN)/6_final.odb ;

$(ZERO_DEST_OUT)/6_final.odb: $(ZERO_DEST_OUT)/7_zero_dest.odb flow/scripts/finish.tcl
	cp $(ZERO_DEST_OUT)/7_zero_dest.odb $(ZERO_DEST_OUT)/5_3_eco.odb
	$(ZERO_DEST_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/finish.tcl RUN_LOG_NAME_STEM=6_final

$(ZERO_DEST_OUT)/6_final.gds: $(ZERO_DEST_OUT)/6_final.odb
	$(ORFS) WORK_HOME=$(ZERO_DEST_REAL) RESULTS_DIR=$(ZERO_DEST_REAL) LOG_DIR=$(ZERO_DEST_REAL)/logs \
		REPORTS_DIR=$(ZERO_DEST_REAL)/reports OBJECTS_DIR=$(ZERO_DEST_REAL)/objects do-gds

# Hand-off views of the ECO
eco-views: $(ZERO_DEST_OUT)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ZERO_DEST_OUT) VIEWS_BUILD=$(ECO_BUILD)/views

# Own checks of the ECO
# The scan chains are those of the frozen database, since the ECO adds no flop.
eco-own-checks: $(ZERO_DEST_OUT)/6_final.odb
	$(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(ZERO_DEST_OUT) \
		CHECK_DB=$(CURDIR)/$(ZERO_DEST_OUT)/6_final.odb NUM_CORES=$(CHECK_CORES)
	$(MAKE) --no-print-directory clock-report BACKEND_BUILD=$(ZERO_DEST_OUT) \
		CLOCK_REPORT_DB=$(CURDIR)/$(ZERO_DEST_OUT)/6_final.odb NUM_CORES=$(CHECK_CORES)
	$(MAKE) --no-print-directory scan-enable-timing BACKEND_BUILD=$(ZERO_DEST_OUT) \
		SCAN_ENABLE_DB=$(CURDIR)/$(ZERO_DEST_OUT)/6_final.odb NUM_CORES=$(CHECK_CORES)
	SCAN_SHIFT_DIR=$(ECO_BUILD)/scan_shift FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh \
		$(ZERO_DEST_OUT)/6_final.v $(ZERO_DEST_IN)/reports/4_cts_scan_chains.rpt
	$(MAKE) --no-print-directory eco-count COUNT_DB=$(ZERO_DEST_OUT)/6_final.odb

# In `make signoff`, the own checks of the ECO follow those of the frozen level.
eco-checks: frozen-checks $(ZERO_DEST_OUT)/6_final.odb
	$(MAKE) --no-print-directory eco-own-checks

# Sign-off of the ECO
ECO_SIGNOFF_OUT ?= build/signoff/rename_eco
.PHONY: eco-signoff-run
eco-signoff: eco-signoff-run
	$(MAKE) --no-print-directory eco-own-checks

eco-signoff-run: $(ZERO_DEST_OUT)/6_final.gds $(ECO_SYNTH)/1_2_yosys.v
	signoff run signoff/rename_eco.toml -D frozen=$(ZERO_DEST_IN) -D eco=$(ZERO_DEST_OUT) -D synth=$(ECO_SYNTH) \
		-j $(ECO_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# Synthesis of the ECO'd RTL, for sign-off's equivalence check against the ECO'd layout
# The file list is read when the recipe runs, after the copy has been made. The frozen synthesis's
# key brings in the flow settings and the cells barred, which both syntheses share.
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/1_2_yosys.v

$(ECO_SYNTH)/1_2_yosys.v: $(ECO_BUILD)/src.done $(STAMPS)/synth.key
	rm -f $(ECO_SYNTH)/1_* $(ECO_SYNTH)/clock_period.txt $(ECO_SYNTH)/mem.json
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_SYNTH) RESULTS_DIR=$(CURDIR)/$(ECO_SYNTH) \
		LOG_DIR=$(CURDIR)/$(ECO_SYNTH)/logs REPORTS_DIR=$(CURDIR)/$(ECO_SYNTH)/reports \
		OBJECTS_DIR=$(CURDIR)/$(ECO_SYNTH)/objects \
		VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" synth
