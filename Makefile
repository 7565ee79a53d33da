# Lacebark-DM build

LEVEL ?= dm_tile
SET ?=
VARIANT ?=
export LEVEL SET VARIANT

BUILD := build/$(LEVEL)$(VARIANT:%=/%)
LOGS := $(BUILD)/logs
STAMP := flow/common/stamp.sh

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place image cts route eco finish final-image views check ci-flow ci-check FORCE

all: place image

#
# Physical flow. Each stage runs again only when the hash of its inputs
# changes: scripts, settings, constraints, the previous stage's output and SET.
#

SETUP := flow/common/setup.tcl flow/$(LEVEL)/setup.tcl
OPEN := $(SETUP) flow/common/open.tcl flow/common/checks.tcl $(wildcard constraints/$(LEVEL).*.sdc)
RTL := $(wildcard rtl/*.sv)

# The top places the tile's views, and streams the tile's GDS into its own
TILE_VIEWS := $(if $(filter dm_top,$(LEVEL)),build/dm_tile/dm_tile.lef build/dm_tile/dm_tile_ss.lib)
BLOCK_GDS := $(if $(filter dm_top,$(LEVEL)),build/dm_tile/6_final.gds)

# $(call run,LOG,COMMAND)
run = mkdir -p $(LOGS) && ($(2)) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
image: $(BUILD)/3_place.png

$(BUILD)/1_synth.hash: FORCE
	@$(STAMP) $@ $(SETUP) flow/common/synth.tcl $(RTL) "SET=$(SET)" "$$(yosys -V)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call run,1_synth,yosys -c flow/common/synth.tcl)

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/floorplan.tcl flow/common/scan_replace.tcl \
	  flow/common/pins.tcl flow/common/power.tcl flow/$(LEVEL)/floorplan.tcl \
	  $(wildcard flow/$(LEVEL)/power.tcl) $(TILE_VIEWS) \
	  "SET=$(SET)" "$$(openroad -version)"

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run,2_floorplan,openroad -no_init -no_splash -exit flow/common/floorplan.tcl)

$(BUILD)/3_place.hash: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/place.tcl flow/common/scan_stitch.tcl \
	  "SET=$(SET)" "$$(openroad -version)"

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(call run,3_place,openroad -no_init -no_splash -exit flow/common/place.tcl)

$(BUILD)/3_image.hash: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/common/image.tcl flow/common/image.py "$$(klayout -v)"

$(BUILD)/3_place.png: $(BUILD)/3_image.hash
	$(call run,3_image,openroad -no_init -no_splash -exit flow/common/image.tcl)

# Clock tree, routing and the ECO stage repair at both corners
REPAIR := CORNERS="SS FF"

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb

$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/cts.tcl flow/common/scan_reorder.tcl \
	  flow/$(LEVEL)/clock.tcl $(wildcard flow/$(LEVEL)/clock_pad.tcl) "SET=$(SET)" "$$(openroad -version)"

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(call run,4_cts,$(REPAIR) openroad -no_init -no_splash -exit flow/common/cts.tcl)

$(BUILD)/5_route.hash: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/route.tcl flow/common/reroute.tcl \
	  $(wildcard flow/$(LEVEL)/route.tcl) "SET=$(SET)" "$$(openroad -version)"

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(call run,5_route,$(REPAIR) openroad -no_init -no_splash -exit flow/common/route.tcl)

# The ECO stage sits between routing and finishing, so that the finished
# files are always the released ones. With nothing open it passes the
# routed database on unchanged.
eco: $(BUILD)/7_eco.odb
finish: $(BUILD)/6_final.gds

$(BUILD)/7_eco.hash: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/eco.tcl flow/common/reroute.tcl \
	  flow/$(LEVEL)/eco.tcl $(wildcard flow/$(LEVEL)/clock_pad.tcl) "SET=$(SET)" "$$(openroad -version)"

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.hash
	$(call run,7_eco,$(REPAIR) openroad -no_init -no_splash -exit flow/common/eco.tcl)

$(BUILD)/6_final.hash: $(BUILD)/7_eco.odb FORCE
	@$(STAMP) $@ $< $(OPEN) flow/common/finish.tcl flow/common/reroute.tcl \
	  flow/common/stream.py $(BLOCK_GDS) "SET=$(SET)" "$$(openroad -version)" "$$(klayout -v)"

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef \
  $(BUILD)/6_final.gds &: $(BUILD)/6_final.hash
	$(call run,6_final,openroad -no_init -no_splash -exit flow/common/finish.tcl)

# Picture of the finished layout (metals M3 to M7), for the documents
final-image: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/common/gds_image.py
	$(call run,6_image,klayout -zz -r flow/common/gds_image.py -rd gds=$(BUILD)/6_final.gds -rd png=$@ -rd width=2400 -rd lowest=3)

# Abstract and timing view of a hardened level, for the level above
views: $(BUILD)/$(LEVEL).lef

ifeq ($(LEVEL),dm_top)
$(TILE_VIEWS): FORCE
	$(MAKE) views LEVEL=dm_tile VARIANT= SET=
endif

$(BUILD)/6_views.hash: $(BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(OPEN) flow/common/abstract.tcl \
	  "$$(openroad -version)"

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_ss.lib $(BUILD)/$(LEVEL)_tt.lib $(BUILD)/$(LEVEL)_ff.lib &: \
  $(BUILD)/6_views.hash
	$(call run,6_views_ss,CORNER=SS openroad -no_init -no_splash -exit flow/common/abstract.tcl)
	$(call run,6_views_tt,CORNER=TT openroad -no_init -no_splash -exit flow/common/abstract.tcl)
	$(call run,6_views_ff,CORNER=FF openroad -no_init -no_splash -exit flow/common/abstract.tcl)

#
# Continuous integration
#

# Floorplan and scan targets of a placed level. The ECO of the top has only
# its finished database, which is judged instead, and nothing is built.
ifneq ($(and $(TOP_ECO),$(filter dm_top,$(LEVEL))),)
check:
	@mkdir -p build/checks-$(TOP_ECO)/targets
	TOP_ECO=$(TOP_ECO) openroad -no_init -no_splash -exit scripts/check_targets.tcl \
	  > build/checks-$(TOP_ECO)/targets/$(LEVEL).log 2>&1 \
	  || { tail -40 build/checks-$(TOP_ECO)/targets/$(LEVEL).log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' build/checks-$(TOP_ECO)/targets/$(LEVEL).log
else
check: place
	$(call run,check,openroad -no_init -no_splash -exit scripts/check_targets.tcl)
	@grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check.log
endif

ci-flow:
	$(MAKE) place LEVEL=dm_tile

ci-check: ci-flow
	$(MAKE) check LEVEL=dm_tile

#
# Tests and sign-off
#

.PHONY: ci model-test cases

# Every landing: model tests, bench and mutants at both levels, the tile
# through placement with its target check, and the early sign-off runs
ci:
	bash scripts/ci.sh

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

# Test vectors from the reference model (tests/cases is committed)
cases:
	python3 -m model.gen_cases --out tests/cases

#
# The project's own sign-off scripts (doc/signoff.rst). SOURCE selects the
# netlists and parasitics: signoff (default, the sign-off runs' own), final,
# or a stage such as 3_place. TOP_ECO selects the top's release: empty for
# 1.0, or an ECO's name (stat_stalls for 1.1), whose top is read from
# build/dm_top/TOP_ECO and build/signoff/dm_top_TOP_ECO with the 1.0 tiles.
# The results then go to build/checks-TOP_ECO instead of build/checks.
#

.PHONY: flat-export flat-timing check-clock-tree check-slvt sim-reset-x sim-scan sim-backpressure own-checks

STAGE ?= 6_final
TOP_ECO ?=
export TOP_ECO

flat-export:
	LEVEL=dm_tile STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/flat_export.tcl
	LEVEL=dm_top STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/flat_export.tcl

flat-timing:
	tclsh scripts/flat_timing.tcl

check-clock-tree:
	tclsh scripts/check_clock_tree.tcl

check-slvt:
	openroad -no_init -no_splash -exit scripts/check_slvt.tcl

sim-reset-x:
	bash scripts/sim_reset_x.sh

sim-scan:
	bash scripts/sim_scan_shift.sh

# Back-pressure and starvation on the RTL (with the mutant-argument
# assertions over the whole bench list) and on the final netlists
sim-backpressure:
	SOURCE=rtl bash scripts/sim_backpressure.sh
	SOURCE=final bash scripts/sim_backpressure.sh

own-checks: flat-timing check-clock-tree check-slvt sim-reset-x sim-scan sim-backpressure

#
# Release: both levels from a clean checkout to GDS, the sign-off runs and the
# project's own scripts (scripts/signoff.sh runs every step and fails if any did)
#

.PHONY: signoff

signoff:
	bash scripts/signoff.sh

#
# Hand-off views of both levels for the integration team, from the final
# databases, and the integrator's load test of them (doc/integration.rst)
#

.PHONY: handoff

# TOP_ECO names the ECO whose folder build/dm_top/TOP_ECO gives the top
# (stat_stalls for release 1.1); left empty, the hand-off is release 1.0
TOP_ECO ?=
HANDOFF_DIR ?= build/handoff$(TOP_ECO:%=-%)

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) TOP_ECO=$(TOP_ECO) bash scripts/handoff.sh

#
# Release 1.1: the STAT_STALLS counter as an ECO on the released top. The
# patches in eco/stat_stalls go to a copy of rtl/, tb/ and flow/ in the ECO's
# folder, the top is synthesized again from that copy with the 1.0 script,
# and the ECO script changes the 1.0 final database. The 1.0 finish and view
# scripts then run on the ECO's folder (VARIANT).
#

.PHONY: eco-sources eco-synth

ECO ?= stat_stalls
ECO_DIR := build/dm_top/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
eco_env := LEVEL=dm_top VARIANT=$(ECO) SET=
ECO_SETUP := flow/common/setup.tcl flow/dm_top/setup.tcl

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/0_sources.hash: FORCE
	@$(STAMP) $@ $(wildcard eco/$(ECO)/*.patch) $(RTL) $(wildcard rtl/macros/*) $(wildcard tb/*.sv) \
	  $(wildcard flow/common/*) $(wildcard flow/dm_top/*)

$(ECO_SRC)/patched: $(ECO_DIR)/0_sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb flow $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/$(ECO)/rtl.patch
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/$(ECO)/tb.patch
	touch $@

$(ECO_DIR)/1_synth.hash: $(ECO_SRC)/patched FORCE
	@$(STAMP) $@ $(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/flow/common/synth.tcl "$$(yosys -V)"

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.hash
	mkdir -p $(ECO_LOGS)
	cd $(ECO_SRC) && LEVEL=dm_top VARIANT= SET= yosys -c flow/common/synth.tcl > $(CURDIR)/$(ECO_LOGS)/1_synth.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(ECO_LOGS)/1_synth.log; exit 1; }
	cp $(ECO_SRC)/build/dm_top/1_synth.v $@
	cp $(ECO_SRC)/build/dm_top/reports/1_synth_stat.rpt $(ECO_DIR)/1_synth_stat.rpt

# The patch: registers whose inputs changed, and their new cones
$(ECO_DIR)/eco_edits.hash: $(ECO_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(RTL) $(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SETUP) eco/netlists.tcl eco/cones.py "$$(yosys -V)"

$(ECO_DIR)/eco_edits.tcl: $(ECO_DIR)/eco_edits.hash
	mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	$(eco_env) OLD_ROOT=. NEW_ROOT=$(ECO_SRC) NETLIST=$(ECO_DIR)/1_synth.v \
	  OLD_GENERIC=$(ECO_DIR)/old_generic.json NEW_GENERIC=$(ECO_DIR)/new_generic.json \
	  NEW_MAPPED=$(ECO_DIR)/new_mapped.json yosys -c eco/netlists.tcl > $(ECO_LOGS)/eco_0_netlists.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/eco_0_netlists.log; exit 1; }
	python3 eco/cones.py $(ECO_DIR)/old_generic.json $(ECO_DIR)/new_generic.json $(ECO_DIR)/new_mapped.json \
	  $(ECO)_eco $@ $(ECO_DIR)/reports/eco_cones.rpt
	head -3 $(ECO_DIR)/reports/eco_cones.rpt

# The 1.0 top, built as usual
.PHONY: eco-start
eco-start:
	$(MAKE) finish LEVEL=dm_top VARIANT= SET=

# Transfer, placement, clock leaves, scan and the incremental route, then
# the repair rounds; each on the database of the one before
ECO_OPEN := $(ECO_SETUP) flow/common/open.tcl flow/common/checks.tcl flow/common/reroute.tcl \
  $(wildcard constraints/dm_top.*.sdc) eco/functional.tcl eco/$(ECO)/setup.tcl

$(ECO_DIR)/eco_3_route.hash: $(ECO_DIR)/eco_edits.tcl eco-start FORCE
	@$(STAMP) $@ $< build/dm_top/6_final.odb $(ECO_OPEN) eco/$(ECO)/transfer.tcl "$$(openroad -version)"

$(ECO_DIR)/eco_3_route.odb: $(ECO_DIR)/eco_3_route.hash
	$(eco_env) openroad -no_init -no_splash -exit eco/$(ECO)/transfer.tcl > $(ECO_LOGS)/eco_1_transfer.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/eco_1_transfer.log; exit 1; }

$(ECO_DIR)/7_eco.hash: $(ECO_DIR)/eco_3_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_OPEN) eco/$(ECO)/repair.tcl flow/dm_top/eco.tcl "$$(openroad -version)"

$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco.hash
	$(eco_env) CORNERS="SS FF" openroad -no_init -no_splash -exit eco/$(ECO)/repair.tcl > $(ECO_LOGS)/eco_4_repair.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/eco_4_repair.log; exit 1; }

# Finish and views with the 1.0 scripts, on the ECO's folder
$(ECO_DIR)/6_final.hash: $(ECO_DIR)/7_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_OPEN) flow/common/finish.tcl flow/common/stream.py build/dm_tile/6_final.gds \
	  "$$(openroad -version)" "$$(klayout -v)"

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
  $(ECO_DIR)/6_final.gds &: $(ECO_DIR)/6_final.hash
	$(eco_env) openroad -no_init -no_splash -exit flow/common/finish.tcl > $(ECO_LOGS)/6_final.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/6_final.log; exit 1; }

$(ECO_DIR)/6_views.hash: $(ECO_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_OPEN) flow/common/abstract.tcl \
	  "$$(openroad -version)"

$(ECO_DIR)/dm_top.lef $(ECO_DIR)/dm_top_ss.lib $(ECO_DIR)/dm_top_tt.lib $(ECO_DIR)/dm_top_ff.lib &: \
  $(ECO_DIR)/6_views.hash
	for corner in SS TT FF; do \
	  $(eco_env) CORNER=$$corner openroad -no_init -no_splash -exit flow/common/abstract.tcl \
	    > $(ECO_LOGS)/6_views_$$corner.log 2>&1 || { tail -40 $(ECO_LOGS)/6_views_$$corner.log; exit 1; }; \
	done

$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.gds flow/common/gds_image.py
	klayout -zz -r flow/common/gds_image.py -rd gds=$< -rd png=$@ -rd width=2400 -rd lowest=3 > $(ECO_LOGS)/6_image.log 2>&1

.PHONY: eco eco-edits eco-image
eco-edits: $(ECO_DIR)/eco_edits.tcl
eco: $(ECO_DIR)/dm_top.lef
eco-image: $(ECO_DIR)/6_final.png
