# ---------------------------------------------------------------------------
# Makefile : jet finder flow, tests and continuous integration
# ---------------------------------------------------------------------------
SHELL    := /bin/bash
THREADS  ?= 6
OPENROAD := openroad -no_init -no_splash -exit
TIMER    := /usr/bin/time -f "%e s, %M kB"

TILE     := build/jet_tile
TOP      := build/jet_finder
VIEW_DB  ?= $(TILE)/placed.odb
TILE_RTL := rtl/jet_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/clock_gate.v
TOP_RTL  := $(filter-out rtl/jet_tile.v rtl/tile_%.v,$(sort $(wildcard rtl/*.v)))

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-place tile-views tile-scan tile-cts tile-route tile-finish top top-synth top-floorplan top-pdn top-place \
        clean-tile clean-top cases check-model function-tile function-top mutants-tile mutants-top early-tile early-top \
        check-floorplan check-sram-resets check-supplies pictures ci FORCE

all: top

tile: tile-views

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which changes only with their
# contents (flow/stamp.sh).
$(TILE)/synth.stamp: FORCE
	@flow/stamp.sh $@ $(TILE_RTL) flow/synth.tcl flow/launch_flops.v

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/tile_floorplan.tcl constraints/jet_tile.func.sdc

$(TILE)/pdn.stamp: $(TILE)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_pdn.tcl

$(TILE)/place.stamp: $(TILE)/pdn.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_place.tcl constraints/jet_tile.func.sdc

$(TILE)/views.stamp: $(VIEW_DB) FORCE
	@flow/stamp.sh $@ $< flow/tile_views.tcl constraints/jet_tile.func.sdc

$(TOP)/synth.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_RTL) rtl/jet_tile.v flow/synth.tcl flow/launch_flops.v

# ---------------------------------------------------------------------------
# Tile stages
# ---------------------------------------------------------------------------
tile-synth: $(TILE)/synth.v
$(TILE)/synth.v: $(TILE)/synth.stamp
	DESIGN=jet_tile BUILD_DIR=$(TILE) RTL_FILES="$(TILE_RTL)" \
	    $(TIMER) -o $(TILE)/synth.time yosys -q -l $(TILE)/synth.log -c flow/synth.tcl

tile-floorplan: $(TILE)/floorplan.odb
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/floorplan.time $(OPENROAD) -log $(TILE)/floorplan.log flow/tile_floorplan.tcl

tile-pdn: $(TILE)/pdn.odb
$(TILE)/pdn.odb: $(TILE)/pdn.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/pdn.time $(OPENROAD) -log $(TILE)/pdn.log flow/tile_pdn.tcl

tile-place: $(TILE)/placed.odb
$(TILE)/placed.odb: $(TILE)/place.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/place.time $(OPENROAD) -log $(TILE)/place.log flow/tile_place.tcl

# One session a corner; the slow session also writes the abstract. Views
# come from the placed database until a later stage gives a better one.
VIEWS := $(TILE)/views/jet_tile.lef $(foreach corner,slow typ fast,$(TILE)/views/jet_tile_$(corner).lib)
tile-views: $(VIEWS)
$(TILE)/views/jet_tile_slow.lib $(TILE)/views/jet_tile.lef &: $(TILE)/views.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) CORNER=slow VIEW_DB=$(VIEW_DB) \
	    $(TIMER) -o $(TILE)/views_slow.time $(OPENROAD) -log $(TILE)/views_slow.log flow/tile_views.tcl
$(TILE)/views/jet_tile_%.lib: $(TILE)/views.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) CORNER=$* VIEW_DB=$(VIEW_DB) \
	    $(TIMER) -o $(TILE)/views_$*.time $(OPENROAD) -log $(TILE)/views_$*.log flow/tile_views.tcl

# ---------------------------------------------------------------------------
# Tile stages after placement (not yet the source of the views)
# ---------------------------------------------------------------------------
$(TILE)/scan.stamp: $(TILE)/placed.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_scan.tcl constraints/jet_tile.func.sdc

$(TILE)/cts.stamp: $(TILE)/scan.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_cts.tcl constraints/jet_tile.func.sdc

$(TILE)/route.stamp: $(TILE)/cts.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_route.tcl constraints/jet_tile.func.sdc

$(TILE)/finish.stamp: $(TILE)/routed.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_finish.tcl flow/tile_gds.py constraints/jet_tile.func.sdc

tile-scan: $(TILE)/scan.odb
$(TILE)/scan.odb: $(TILE)/scan.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/scan.time $(OPENROAD) -log $(TILE)/scan.log flow/tile_scan.tcl

tile-cts: $(TILE)/cts.odb
$(TILE)/cts.odb: $(TILE)/cts.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/cts.time $(OPENROAD) -log $(TILE)/cts.log flow/tile_cts.tcl

tile-route: $(TILE)/routed.odb
$(TILE)/routed.odb: $(TILE)/route.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/route.time $(OPENROAD) -log $(TILE)/route.log flow/tile_route.tcl

tile-finish: $(TILE)/final.odb
$(TILE)/final.odb $(TILE)/final.gds &: $(TILE)/finish.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) \
	    $(TIMER) -o $(TILE)/finish.time $(OPENROAD) -log $(TILE)/finish.log flow/tile_finish.tcl

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# Top-level synthesis
# ---------------------------------------------------------------------------
# The tiles stay black boxes, from the ports of their RTL.
top-synth: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP)/synth.stamp
	DESIGN=jet_finder BUILD_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOX_FILES=rtl/jet_tile.v \
	    $(TIMER) -o $(TOP)/synth.time yosys -q -l $(TOP)/synth.log -c flow/synth.tcl

# ---------------------------------------------------------------------------
# Top-level stages
# ---------------------------------------------------------------------------
TOP_ENV := TOP_NETLIST=$(TOP)/synth.v TILE_LEF=$(TILE)/views/jet_tile.lef TILE_SLOW_LIB=$(CURDIR)/$(TILE)/views/jet_tile_slow.lib \
           TOP_SDC=constraints/jet_finder.func.sdc TOP_FLOORPLAN_ODB=$(TOP)/floorplan.odb TOP_PDN_ODB=$(TOP)/pdn.odb \
           TOP_PLACED_ODB=$(TOP)/placed.odb TOP_REPORT_DIR=$(TOP) THREADS=$(THREADS)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE)/views/jet_tile.lef FORCE
	@flow/stamp.sh $@ $(TOP)/synth.v $(TILE)/views/jet_tile.lef flow/top_floorplan.tcl

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/top_pdn.tcl

$(TOP)/place.stamp: $(TOP)/pdn.odb $(TILE)/views/jet_tile_slow.lib FORCE
	@flow/stamp.sh $@ $(TOP)/pdn.odb $(TILE)/views/jet_tile_slow.lib flow/top_place.tcl constraints/jet_finder.func.sdc

top: top-place

top-floorplan: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(TIMER) -o $(TOP)/floorplan.time $(OPENROAD) -log $(TOP)/floorplan.log flow/top_floorplan.tcl

top-pdn: $(TOP)/pdn.odb
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(TOP_ENV) $(TIMER) -o $(TOP)/pdn.time $(OPENROAD) -log $(TOP)/pdn.log flow/top_pdn.tcl

top-place: $(TOP)/placed.odb
$(TOP)/placed.odb: $(TOP)/place.stamp
	$(TOP_ENV) $(TIMER) -o $(TOP)/place.time $(OPENROAD) -log $(TOP)/place.log flow/top_place.tcl

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Committed layout pictures, reduced from the placement stages' images
# ---------------------------------------------------------------------------
pictures: $(TILE)/placed.odb $(TOP)/placed.odb
	convert $(TILE)/placed.png -resize 500x -colors 64 runs/jet_tile_placed.png
	convert $(TOP)/place.png -resize 800x -colors 64 runs/jet_finder_placed.png

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------
check-model:
	python3 model/check_model.py

# The committed cases must equal what the model writes now.
cases:
	rm -rf build/cases
	python3 model/make_cases.py build/cases
	diff -r -x README.rst build/cases tests/cases

# ---------------------------------------------------------------------------
# Sign-off runs used while working and in CI
# ---------------------------------------------------------------------------
SIGNOFF := signoff run -j $(THREADS)
UNSTITCHED ?= 1

function-top:
	$(SIGNOFF) signoff/jet_finder.toml --only lock,design,bench --out build/so/jet_finder.function

function-tile:
	$(SIGNOFF) signoff/jet_tile.toml --only lock,design,bench --out build/so/jet_tile.function

mutants-top:
	$(SIGNOFF) signoff/jet_finder.toml --only mutants --out build/so/jet_finder.mutants

mutants-tile:
	$(SIGNOFF) signoff/jet_tile.toml --only mutants --out build/so/jet_tile.mutants

early-tile: $(TILE)/placed.odb
	$(SIGNOFF) signoff/jet_tile.toml --early $(TILE)/placed.odb --out build/so/jet_tile.early

early-top: $(TOP)/synth.v $(TILE)/views/jet_tile_slow.lib
	$(SIGNOFF) signoff/jet_finder.toml --early $(TOP)/synth.v --out build/so/jet_finder.early

check-floorplan: $(TOP)/placed.odb $(TILE)/floorplan.odb
	UNSTITCHED=$(UNSTITCHED) TOP_PLACED_ODB=$(TOP)/placed.odb TOP_FLOORPLAN_ODB=$(TOP)/floorplan.odb TILE_FLOORPLAN_ODB=$(TILE)/floorplan.odb \
	    TOP_LIMITS=signoff/jet_finder.limits.toml TILE_LIMITS=signoff/jet_tile.limits.toml \
	    $(OPENROAD) flow/check_floorplan.tcl

# Every supply pin on its net and each grid in one piece, at both levels
check-supplies: $(TILE)/placed.odb $(TOP)/placed.odb
	CHECK_ODB=$(TILE)/placed.odb $(OPENROAD) flow/check_supplies.tcl
	CHECK_ODB=$(TOP)/placed.odb $(OPENROAD) flow/check_supplies.tcl

# Registers behind SRAM pins and aclk-to-clk request data carry no live clear
check-sram-resets: $(TOP)/synth.v $(TILE)/views/jet_tile.lef
	TOP_NETLIST=$(TOP)/synth.v TILE_LEF=$(TILE)/views/jet_tile.lef $(OPENROAD) flow/check_sram_resets.tcl

ci: check-model cases function-top function-tile mutants-top mutants-tile tile early-tile top-synth early-top check-sram-resets top check-floorplan check-supplies
