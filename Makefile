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
	@$(STAMP) $@ $< $(OPEN) flow/common/place.tcl flow/common/spares.tcl flow/$(LEVEL)/spares.tcl \
	  flow/common/scan_stitch.tcl "SET=$(SET)" "$$(openroad -version)"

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
	  flow/$(LEVEL)/eco.tcl $(wildcard flow/$(LEVEL)/clock_pad.tcl flow/$(LEVEL)/clock_mean.tcl) \
	  "SET=$(SET)" "$$(openroad -version)"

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

# Floorplan and scan targets of a placed level
check: place
	$(call run,check,openroad -no_init -no_splash -exit scripts/check_targets.tcl)
	@grep -E '^(PASS|FAIL|NOTE)' $(LOGS)/check.log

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
# or a stage such as 3_place. The results go to build/checks.
#

.PHONY: flat-export flat-timing check-clock-tree check-slvt check-spares check-spares-faults sim-reset-x sim-scan \
  sim-backpressure own-checks

STAGE ?= 6_final

flat-export:
	LEVEL=dm_tile STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/flat_export.tcl
	LEVEL=dm_top STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/flat_export.tcl

flat-timing:
	tclsh scripts/flat_timing.tcl

check-clock-tree:
	tclsh scripts/check_clock_tree.tcl

check-slvt:
	openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# Spare islands of both levels' databases, and the check's own planted faults
check-spares:
	LEVEL=dm_tile STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/check_spares.tcl
	LEVEL=dm_top STAGE=$(STAGE) openroad -no_init -no_splash -exit scripts/check_spares.tcl

check-spares-faults:
	LEVEL=$(LEVEL) STAGE=$(STAGE) bash scripts/check_spares_faults.sh

# The islands' places for doc/floorplan.rst and doc/integration.rst
.PHONY: spare-list
spare-list:
	LEVEL=dm_tile OUT=doc/spares_dm_tile.rst openroad -no_init -no_splash -exit scripts/spare_list.tcl
	LEVEL=dm_top OUT=doc/spares_dm_top.rst openroad -no_init -no_splash -exit scripts/spare_list.tcl

sim-reset-x:
	bash scripts/sim_reset_x.sh

sim-scan:
	bash scripts/sim_scan_shift.sh

# Back-pressure and starvation on the RTL (with the mutant-argument
# assertions over the whole bench list) and on the final netlists
sim-backpressure:
	SOURCE=rtl bash scripts/sim_backpressure.sh
	SOURCE=final bash scripts/sim_backpressure.sh

own-checks: flat-timing check-clock-tree check-slvt check-spares sim-reset-x sim-scan sim-backpressure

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

.PHONY: handoff handoff-faults

HANDOFF_DIR ?= build/handoff

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/handoff.sh

# The load test on two planted faults in a copy of a passing hand-off folder
handoff-faults:
	HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/handoff_faults.sh
