# Seacoast-REN build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
STAMPS = $(FLOW_BUILD)/stamps

export SIGNOFF_MODE = func
export TMPDIR = /tmp

# The platform overwrites DONT_USE_CELLS, so the whole list is given on the command line.
# DFFHQx4 is barred because it has no scan twin. AO221x1, AO33x2 and OA33x2 are barred because
# the detailed router left 1.2 to 1.9 markers at each of them after its first pass in run B7,
# against about 0.1 for each pin of the other logic cells (runs/backend_fifth_pass.rst).
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
	AO221x1_ASAP7_75t_* AO33x2_ASAP7_75t_* OA33x2_ASAP7_75t_*

# Each run of the flow's own make is serial (-j1), also where `make signoff` runs parts of the
# project side by side.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD) \
	LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan pdn scan place-global place flow-ci check-floorplan ci FORCE
.DELETE_ON_ERROR:

all: place

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
place-global: $(FLOW_BUILD)/3_place_gp.odb
place: $(FLOW_BUILD)/3_place.odb

# CI runs the flow through placement. The constraints, endpoints and supplies are checked in the
# stages themselves. The floorplan check needs the legalized database, because global placement
# still leaves cells over the macros and their halos.
flow-ci: place
	$(MAKE) --no-print-directory check-floorplan

# Stage keys
# A stage is redone only when the hash of its inputs changes. Each key holds the hash of the stage's
# own files and settings and of the key before it, so a change upstream reaches every later stage.
# A key is written to a file of its own first and replaces the old key only if it differs, so that
# makes running side by side, which may hash the same key at once, never leave a partial key.
KEY_FILES_synth = $(sort $(wildcard rtl/*.sv)) flow/config.mk
KEY_SETTINGS_synth = $(DONT_USE_CELLS) $(FLOW_HOME) $(shell yosys -V)
KEY_FILES_floorplan = flow/scripts/floorplan.tcl
KEY_SETTINGS_floorplan = $(shell openroad -version)
KEY_FILES_pdn = flow/scripts/pdn.tcl
KEY_FILES_scan = flow/scripts/scan.tcl
KEY_FILES_place = flow/scripts/place.tcl flow/constraints/rename.sdc

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key
$(STAMPS)/pdn.key: $(STAMPS)/floorplan.key
$(STAMPS)/scan.key: $(STAMPS)/pdn.key
$(STAMPS)/place.key: $(STAMPS)/scan.key

$(STAMPS)/%.key: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; (sha256sum $(KEY_FILES_$*) && echo '$(KEY_SETTINGS_$*)' && cat $(filter %.key,$^) /dev/null) | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$*: inputs changed"; fi

# Synthesis
# ORFS judges its own inputs by date, so its results are removed before a run.
$(FLOW_BUILD)/1_synth.odb: $(STAMPS)/synth.key
	rm -f $(FLOW_BUILD)/1_* $(FLOW_BUILD)/clock_period.txt $(FLOW_BUILD)/mem.json
	$(ORFS) synth

# Team stages
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.key | $(FLOW_BUILD)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn.key | $(FLOW_BUILD)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.key | $(FLOW_BUILD)/3_pdn.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan.tcl RUN_LOG_NAME_STEM=3_scan

$(FLOW_BUILD)/3_place_gp.odb: $(STAMPS)/place.key | $(FLOW_BUILD)/3_scan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place.tcl RUN_LOG_NAME_STEM=3_place_gp PLACE_STEP=global

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place.key | $(FLOW_BUILD)/3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place.tcl RUN_LOG_NAME_STEM=3_place PLACE_STEP=detailed

# Floorplan and scan targets on the placed database
CHECK_DB ?= $(CURDIR)/$(FLOW_BUILD)/3_place.odb
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CHECK_DB)

# Back end after placement
include flow/backend.mk
include eco/eco.mk

# Continuous integration
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh
