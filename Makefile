# ---------------------------------------------------------------------------
# Makefile : jet finder flow, tests and continuous integration
# ---------------------------------------------------------------------------
SHELL    := /bin/bash
# Every release was placed, clock-treed and routed at 8 threads, and those
# results change with the thread count
RELEASE_THREADS := 8
THREADS  ?= $(RELEASE_THREADS)
ifneq ($(THREADS),$(RELEASE_THREADS))
    $(warning THREADS=$(THREADS): placement, clock tree and routing results of this run are not the release's, which were built at $(RELEASE_THREADS) threads)
endif
OPENROAD := openroad -no_init -no_splash -exit
TIMER    := /usr/bin/time -f "%e s, %M kB"

TILE     := build/jet_tile
TOP      := build/jet_finder
# The tile's views come from its final database once it exists, else from
# the placed one (CI)
VIEW_DB   ?= $(if $(wildcard $(TILE)/final.odb),$(TILE)/final.odb,$(TILE)/placed.odb)
VIEW_SPEF ?= $(if $(wildcard $(TILE)/final.odb),$(TILE)/final,)
TILE_RTL := rtl/jet_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/clock_gate.v
TOP_RTL  := $(filter-out rtl/jet_tile.v rtl/tile_%.v,$(sort $(wildcard rtl/*.v)))

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-place tile-views tile-scan tile-cts tile-route tile-eco tile-finish top top-synth top-floorplan top-pdn top-place \
        top-scan top-cts top-route top-eco top-finish \
        clean-tile clean-top cases check-model function-tile function-top mutants-tile mutants-top early-tile early-top \
        coverage-top coverage-tile check-floorplan check-sram-resets check-supplies check-layout pin-offsets flat-timing tile-model power-sources handoff signoff \
        pictures fourstate scan-tile scan-top ci FORCE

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
	@flow/stamp.sh $@ $< flow/tile_floorplan.tcl flow/spare_cells.tcl constraints/jet_tile.func.sdc

$(TILE)/pdn.stamp: $(TILE)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_pdn.tcl

$(TILE)/place.stamp: $(TILE)/pdn.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_place.tcl constraints/jet_tile.func.sdc

$(TILE)/views.stamp: $(VIEW_DB) FORCE
	@flow/stamp.sh $@ $< $(if $(VIEW_SPEF),$(VIEW_SPEF).spef) flow/tile_views.tcl constraints/jet_tile.func.sdc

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
	BUILD_DIR=$(TILE) THREADS=$(THREADS) CORNER=slow VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) \
	    $(TIMER) -o $(TILE)/views_slow.time $(OPENROAD) -log $(TILE)/views_slow.log flow/tile_views.tcl
$(TILE)/views/jet_tile_%.lib: $(TILE)/views.stamp
	BUILD_DIR=$(TILE) THREADS=$(THREADS) CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) \
	    $(TIMER) -o $(TILE)/views_$*.time $(OPENROAD) -log $(TILE)/views_$*.log flow/tile_views.tcl

# ---------------------------------------------------------------------------
# Tile stages after placement (not yet the source of the views)
# ---------------------------------------------------------------------------
$(TILE)/scan.stamp: $(TILE)/placed.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_scan.tcl flow/scan_chains.tcl constraints/jet_tile.func.sdc

$(TILE)/cts.stamp: $(TILE)/scan.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_cts.tcl flow/clock_balance.tcl flow/delay_cells.tcl constraints/jet_tile.func.sdc

$(TILE)/route.stamp: $(TILE)/cts.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_route.tcl flow/detail_route.tcl constraints/jet_tile.func.sdc

$(TILE)/eco.stamp: $(TILE)/routed.odb FORCE
	@flow/stamp.sh $@ $< flow/eco.sh flow/extract.tcl flow/eco.tcl flow/detail_route.tcl flow/delay_cells.tcl flow/scale_spef.py \
	    constraints/jet_tile.func.sdc

$(TILE)/finish.stamp: $(TILE)/eco.odb FORCE
	@flow/stamp.sh $@ $< flow/tile_finish.tcl flow/write_gds.py flow/scale_spef.py constraints/jet_tile.func.sdc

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

tile-eco: $(TILE)/eco.odb
$(TILE)/eco.odb: $(TILE)/eco.stamp
	THREADS=$(THREADS) $(TIMER) -o $(TILE)/eco.time flow/eco.sh jet_tile $(TILE) $(TILE)/routed.odb $(TILE)/eco.odb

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
	@flow/stamp.sh $@ $(TOP)/synth.v $(TILE)/views/jet_tile.lef flow/top_floorplan.tcl flow/spare_cells.tcl

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/top_pdn.tcl

$(TOP)/place.stamp: $(TOP)/pdn.odb $(TILE)/views/jet_tile_slow.lib FORCE
	@flow/stamp.sh $@ $(TOP)/pdn.odb $(TILE)/views/jet_tile_slow.lib flow/top_place.tcl flow/spare_cells.tcl constraints/jet_finder.func.sdc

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

# ---------------------------------------------------------------------------
# Top-level stages after placement
# ---------------------------------------------------------------------------
TOP_LATE_ENV := $(TOP_ENV) TILE_FAST_LIB=$(CURDIR)/$(TILE)/views/jet_tile_fast.lib TILE_GDS=$(TILE)/final.gds \
                TOP_SCAN_ODB=$(TOP)/scan.odb TOP_CTS_ODB=$(TOP)/cts.odb TOP_ROUTED_ODB=$(TOP)/routed.odb \
                TOP_ECO_ODB=$(TOP)/eco.odb

$(TOP)/scan.stamp: $(TOP)/placed.odb FORCE
	@flow/stamp.sh $@ $< flow/top_scan.tcl flow/scan_chains.tcl constraints/jet_finder.func.sdc

$(TOP)/cts.stamp: $(TOP)/scan.odb $(TILE)/views/jet_tile_fast.lib FORCE
	@flow/stamp.sh $@ $< $(TILE)/views/jet_tile_fast.lib flow/top_cts.tcl flow/clock_balance.tcl flow/delay_cells.tcl \
	    constraints/jet_finder.func.sdc

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@flow/stamp.sh $@ $< flow/top_route.tcl flow/detail_route.tcl constraints/jet_finder.func.sdc

$(TOP)/eco.stamp: $(TOP)/routed.odb $(TILE)/views/jet_tile_fast.lib FORCE
	@flow/stamp.sh $@ $< $(TILE)/views/jet_tile_slow.lib $(TILE)/views/jet_tile_fast.lib flow/eco.sh flow/extract.tcl flow/eco.tcl flow/detail_route.tcl flow/clock_balance.tcl \
	    flow/far_leaves.tcl flow/antenna_margin.tcl flow/antenna_margin.py flow/delay_cells.tcl flow/scale_spef.py constraints/jet_finder.func.sdc

$(TOP)/finish.stamp: $(TOP)/eco.odb $(TILE)/final.gds FORCE
	@flow/stamp.sh $@ $< $(TILE)/final.gds flow/top_finish.tcl flow/write_gds.py flow/scale_spef.py constraints/jet_finder.func.sdc

top-scan: $(TOP)/scan.odb
$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(TOP_LATE_ENV) $(TIMER) -o $(TOP)/scan.time $(OPENROAD) -log $(TOP)/scan.log flow/top_scan.tcl

top-cts: $(TOP)/cts.odb
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_LATE_ENV) $(TIMER) -o $(TOP)/cts.time $(OPENROAD) -log $(TOP)/cts.log flow/top_cts.tcl

top-route: $(TOP)/routed.odb
$(TOP)/routed.odb: $(TOP)/route.stamp
	$(TOP_LATE_ENV) $(TIMER) -o $(TOP)/route.time $(OPENROAD) -log $(TOP)/route.log flow/top_route.tcl

top-eco: $(TOP)/eco.odb
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(TOP_LATE_ENV) $(TIMER) -o $(TOP)/eco.time flow/eco.sh jet_finder $(TOP) $(TOP)/routed.odb $(TOP)/eco.odb

top-finish: $(TOP)/final.odb
$(TOP)/final.odb $(TOP)/final.gds &: $(TOP)/finish.stamp
	$(TOP_LATE_ENV) $(TIMER) -o $(TOP)/finish.time $(OPENROAD) -log $(TOP)/finish.log flow/top_finish.tcl

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Committed layout pictures, reduced from the finish stages' images
# ---------------------------------------------------------------------------
# Spare groups are marked in yellow.
pictures: $(TILE)/final.odb $(TOP)/final.odb
	PICTURE_ODB=$(TILE)/final.odb PICTURE_PNG=$(TILE)/final.png PICTURE_WIDTH=500 PICTURE_OUT=runs/jet_tile_final.png \
	    $(OPENROAD) flow/spare_picture.tcl
	PICTURE_ODB=$(TOP)/final.odb PICTURE_PNG=$(TOP)/final.png PICTURE_WIDTH=900 PICTURE_OUT=runs/jet_finder_final.png \
	    $(OPENROAD) flow/spare_picture.tcl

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

# Four-state reset check in Icarus
fourstate:
	RTL_DIR=$(or $(RTL_DIR),rtl) OUT=$(or $(FOURSTATE_OUT),build/fourstate) tests/fourstate/run.sh

# ---------------------------------------------------------------------------
# Tile pin recordings
# ---------------------------------------------------------------------------
# The tile's own bench replays pins recorded from passing runs of the
# four-tile bench. tile-lanes writes the committed recordings again, and
# check-lanes fails when what the RTL and benches give now differs from them.
.PHONY: tile-lanes check-lanes
LANES_OUT  ?= build/lanes
LANES_WORK ?= build/lanes.work

tile-lanes:
	THREADS=$(THREADS) WORK=$(LANES_WORK) tests/lanes/record.sh tests/lanes

check-lanes:
	rm -rf $(LANES_OUT)
	THREADS=$(THREADS) WORK=$(LANES_WORK) tests/lanes/record.sh $(LANES_OUT)
	diff -r -x '*.v' -x '*.sh' -x '*.rst' $(LANES_OUT) tests/lanes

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

coverage-top:
	$(SIGNOFF) signoff/jet_finder.toml --only coverage --out build/so/jet_finder.coverage

coverage-tile:
	$(SIGNOFF) signoff/jet_tile.toml --only coverage --out build/so/jet_tile.coverage

early-tile: $(TILE)/placed.odb
	$(SIGNOFF) signoff/jet_tile.toml --early $(TILE)/placed.odb --out build/so/jet_tile.early

early-top: $(TOP)/synth.v $(TILE)/views/jet_tile_slow.lib
	$(SIGNOFF) signoff/jet_finder.toml --early $(TOP)/synth.v --out build/so/jet_finder.early

# Release 1.0's outline and macro places, written by make macro-positions
MACRO_REFERENCE ?= signoff/start/jet_finder_macros.txt

check-floorplan: $(TOP)/placed.odb $(TILE)/floorplan.odb
	UNSTITCHED=$(UNSTITCHED) TOP_PLACED_ODB=$(TOP)/placed.odb TOP_FLOORPLAN_ODB=$(TOP)/floorplan.odb TILE_FLOORPLAN_ODB=$(TILE)/floorplan.odb \
	    TOP_LIMITS=signoff/jet_finder.limits.toml TILE_LIMITS=signoff/jet_tile.limits.toml MACRO_REFERENCE=$(MACRO_REFERENCE) \
	    $(OPENROAD) flow/check_floorplan.tcl

# Every supply pin on its net and each grid in one piece, at both levels
check-supplies: $(TILE)/placed.odb $(TOP)/placed.odb
	CHECK_ODB=$(TILE)/placed.odb $(OPENROAD) flow/check_supplies.tcl
	CHECK_ODB=$(TOP)/placed.odb $(OPENROAD) flow/check_supplies.tcl

# Registers behind SRAM pins and aclk-to-clk request data carry no live clear
check-sram-resets: $(TOP)/synth.v $(TILE)/views/jet_tile.lef
	TOP_NETLIST=$(TOP)/synth.v TILE_LEF=$(TILE)/views/jet_tile.lef $(OPENROAD) flow/check_sram_resets.tcl

# Spare cell groups of both levels against their floorplan. The default
# databases are stitched, so the chains are demanded; SPARE_CHAINS=0 reports
# them as not checked on a database before scan insertion.
.PHONY: check-spares spares-bad-input
SPARE_TILE_ODB       ?= $(TILE)/scan.odb
SPARE_TOP_ODB        ?= $(TOP)/scan.odb
SPARE_TILE_REFERENCE ?= $(TILE)/floorplan.odb
SPARE_TOP_REFERENCE  ?= $(TOP)/floorplan.odb
SPARE_CHAINS         ?= 1
SPARE_OUT            ?= build/spares
SPARE_TILE_ENV       := SPARE_LEVEL=jet_tile SPARE_GROUPS=30 SPARE_REFERENCE_ODB=$(SPARE_TILE_REFERENCE) SPARE_CHAINS=$(SPARE_CHAINS)
SPARE_TOP_ENV        := SPARE_LEVEL=jet_finder SPARE_GROUPS=45-50 SPARE_REFERENCE_ODB=$(SPARE_TOP_REFERENCE) SPARE_CHAINS=$(SPARE_CHAINS)

check-spares: $(SPARE_TILE_ODB) $(SPARE_TOP_ODB) $(SPARE_TILE_REFERENCE) $(SPARE_TOP_REFERENCE)
	mkdir -p $(SPARE_OUT)
	$(SPARE_TILE_ENV) CHECK_ODB=$(SPARE_TILE_ODB) SPARE_REPORT=$(SPARE_OUT)/jet_tile.rpt $(OPENROAD) flow/check_spares.tcl; \
	tile=$$?; \
	$(SPARE_TOP_ENV) CHECK_ODB=$(SPARE_TOP_ODB) SPARE_REPORT=$(SPARE_OUT)/jet_finder.rpt $(OPENROAD) flow/check_spares.tcl; \
	top=$$?; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ] && \
	    [ "$$(tail -n 1 $(SPARE_OUT)/jet_tile.rpt)" = "SPARE CHECK PASS" ] && \
	    [ "$$(tail -n 1 $(SPARE_OUT)/jet_finder.rpt)" = "SPARE CHECK PASS" ]

# The check must fail on a copy of the tile with one spare input cut, and
# for that reason alone
spares-bad-input: $(SPARE_TILE_ODB) $(SPARE_TILE_REFERENCE)
	mkdir -p $(SPARE_OUT)/bad
	SPARE_BAD_SOURCE=$(SPARE_TILE_ODB) SPARE_BAD_ODB=$(SPARE_OUT)/bad/jet_tile.odb \
	    SPARE_BAD_EDIT="disconnect spare_07_nand2_1_b B" $(OPENROAD) flow/spares_bad_input.tcl
	! $(SPARE_TILE_ENV) CHECK_ODB=$(SPARE_OUT)/bad/jet_tile.odb $(OPENROAD) flow/check_spares.tcl > $(SPARE_OUT)/bad/check.out 2>&1
	grep -q '^FAIL  held inputs .*spare_07_nand2_1_b/B floating' $(SPARE_OUT)/bad/check.out
	[ "$$(grep -c '^FAIL' $(SPARE_OUT)/bad/check.out)" -eq 1 ]
	[ "$$(tail -n 1 $(SPARE_OUT)/bad/check.out)" = "SPARE CHECK FAIL" ]
	@echo "spares-bad-input: the check failed on the floating spare input alone, as it must"

# ---------------------------------------------------------------------------
# Layout targets on the routed databases
# ---------------------------------------------------------------------------
LAYOUT_TILE_ODB ?= $(TILE)/final.odb
LAYOUT_TOP_ODB  ?= $(TOP)/final.odb

check-layout: $(LAYOUT_TILE_ODB) $(LAYOUT_TOP_ODB)
	TILE_ODB=$(LAYOUT_TILE_ODB) TOP_ODB=$(LAYOUT_TOP_ODB) \
	    TILE_LIMITS=signoff/jet_tile.limits.toml TOP_LIMITS=signoff/jet_finder.limits.toml \
	    $(OPENROAD) flow/check_layout.tcl

# The placed top serves until the top is routed, because the tiles and
# their pins are fixed at the floorplan.
PIN_ODB    ?= $(TOP)/placed.odb
PIN_REPORT ?= $(TOP)/pin_offsets.rpt

pin-offsets: $(PIN_ODB)
	CHECK_ODB=$(PIN_ODB) PIN_REPORT=$(PIN_REPORT) $(OPENROAD) flow/report_pin_offsets.tcl

# ---------------------------------------------------------------------------
# Flat timing over both levels
# ---------------------------------------------------------------------------
# Two sta sessions for each corner and mode: the top with the tile's Liberty
# model, whose boundary slacks the flat session sets beside its own, and the
# flat design. A % in a SPEF or Liberty name stands for the corner, and none
# reads no parasitics. The flat session writes the report and fails on a
# missing input, an empty path group, a negative slack, a model more than
# 10 ps optimistic on a boundary path or a latency spread over its limit.
FLAT_OUT          ?= build/flat
FLAT_TOP_NETLIST  ?= $(TOP)/final.v
FLAT_TOP_SPEF     ?= $(TOP)/final_%.spef
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TILE_SPEF    ?= $(TILE)/final_%.spef
FLAT_TILE_LIB     ?= $(TILE)/views/jet_tile_%.lib
FLAT_CORNERS      ?= slow fast
# The typical corner reads the nominal SPEF files: FLAT_CORNERS=typ with
# FLAT_TOP_SPEF=$(TOP)/final.spef and FLAT_TILE_SPEF=$(TILE)/final.spef.
FLAT_MODES        ?= func shift

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        run=$(FLAT_OUT)/flat_$${mode}_$${corner}; \
	        model=$(FLAT_OUT)/model_$${mode}_$${corner}; \
	        rm -f $$run.rpt $$model.txt; \
	        export FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/jet_finder.$$mode.sdc THREADS=$(THREADS) \
	            TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) \
	            TILE_LIBERTY=$(subst %,$$corner,$(FLAT_TILE_LIB)) MODEL_SLACKS=$$model.txt; \
	        $(TIMER) -o $$model.time \
	            sta -no_init -no_splash -exit flow/model_compare.tcl > $$model.log 2>&1 || status=1; \
	        FLAT_REPORT=$$run.rpt TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(subst %,$$corner,$(FLAT_TILE_SPEF)) \
	            $(TIMER) -o $$run.time \
	            sta -no_init -no_splash -exit flow/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	        tail -n 1 $$run.rpt 2>/dev/null | grep -qx "FLAT TIMING PASS" || status=1; \
	        echo "$$mode $$corner: $$(tail -n 1 $$run.rpt 2>/dev/null || echo 'no report, see the log')"; \
	    done; \
	done; \
	exit $$status

# The tile model's verdict in the same reports: a boundary path where the
# model is more than 10 ps optimistic is a miss of the tile's view script
tile-model:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        report=$(FLAT_OUT)/flat_$${mode}_$${corner}.rpt; \
	        grep -qx "TILE MODEL PASS" $$report 2>/dev/null || status=1; \
	        echo "$$mode $$corner: $$(grep -x 'TILE MODEL \(PASS\|FAIL\)' $$report 2>/dev/null || echo 'no verdict, run make flat-timing')"; \
	    done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan flush simulation on stitched netlists
# ---------------------------------------------------------------------------
# A netlist may be given as .v or as a database, which is written out first.
# The top reads the tile's netlist for its four instances. With UNSTITCHED=1
# the top's own chains 16 to 19 are left open and the run ends in SCAN OPEN.
SCAN_TILE_NETLIST ?= $(TILE)/final.v
SCAN_TILE_REPORT  ?= $(TILE)/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(TOP)/final.v
SCAN_TOP_REPORT   ?= $(TOP)/scan_chains.txt
SCAN_OUT          ?= build/scan

scan-tile:
	THREADS=$(THREADS) tests/scan/run_scan.sh --out $(SCAN_OUT)/jet_tile --top jet_tile \
	    --chain-report $(SCAN_TILE_REPORT) $(SCAN_TILE_NETLIST)

scan-top:
	THREADS=$(THREADS) tests/scan/run_scan.sh --out $(SCAN_OUT)/jet_finder --top jet_finder \
	    $(if $(filter 1,$(UNSTITCHED)),--open-chains 16:19,--chain-report $(SCAN_TOP_REPORT)) \
	    $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)


# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, LEF, netlists, SPEF and SDC of both levels, the tile's Liberty of each
# corner and the pin-offset report, with a manifest, for chip integration.
# The target reads the final databases as they stand and builds no stage, so
# a missing file stops it, and a failed hand-off leaves no MANIFEST.
# HANDOFF_TILE and HANDOFF_TOP point it at other builds.
HANDOFF      ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_TILE ?= $(TILE)
HANDOFF_TOP  ?= $(TOP)

HANDOFF_INPUTS = $(foreach build,$(HANDOFF_TILE) $(HANDOFF_TOP),$(addprefix $(build)/,final.odb final.gds final.v final_slow.spef final.spef final_fast.spef)) \
                 $(addprefix $(HANDOFF_TILE)/views/,jet_tile.lef jet_tile_slow.lib jet_tile_typ.lib jet_tile_fast.lib) \
                 $(foreach level,jet_tile jet_finder,constraints/$(level).func.sdc constraints/$(level).shift.sdc)

# The finish stage writes final.spef as the nominal extraction, which serves
# the typical corner. The tile's views are written again from its final
# database and must equal those that the top was built and signed off with.
# Each level's DEF and netlist are written from its final database as
# check-base writes them, and the netlist must equal final.v.
handoff:
	rm -rf $(HANDOFF)/MANIFEST $(HANDOFF)/MANIFEST.new $(HANDOFF)/jet_tile $(HANDOFF)/jet_finder $(HANDOFF_WORK)
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
	    [ -s $$file ] || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF)/jet_tile $(HANDOFF)/jet_finder $(HANDOFF_WORK)
	cp $(HANDOFF_TILE)/final.gds       $(HANDOFF)/jet_tile/jet_tile.gds
	cp $(HANDOFF_TILE)/final.v         $(HANDOFF)/jet_tile/jet_tile.v
	cp $(HANDOFF_TILE)/final_slow.spef $(HANDOFF)/jet_tile/jet_tile_slow.spef
	cp $(HANDOFF_TILE)/final.spef      $(HANDOFF)/jet_tile/jet_tile_typ.spef
	cp $(HANDOFF_TILE)/final_fast.spef $(HANDOFF)/jet_tile/jet_tile_fast.spef
	cp constraints/jet_tile.func.sdc constraints/jet_tile.shift.sdc $(HANDOFF)/jet_tile/
	cp $(HANDOFF_TOP)/final.gds        $(HANDOFF)/jet_finder/jet_finder.gds
	cp $(HANDOFF_TOP)/final.v          $(HANDOFF)/jet_finder/jet_finder.v
	cp $(HANDOFF_TOP)/final_slow.spef  $(HANDOFF)/jet_finder/jet_finder_slow.spef
	cp $(HANDOFF_TOP)/final.spef       $(HANDOFF)/jet_finder/jet_finder_typ.spef
	cp $(HANDOFF_TOP)/final_fast.spef  $(HANDOFF)/jet_finder/jet_finder_fast.spef
	cp constraints/jet_finder.func.sdc constraints/jet_finder.shift.sdc $(HANDOFF)/jet_finder/
	for level in jet_tile jet_finder; do \
	    build=$$([ $$level = jet_tile ] && echo $(HANDOFF_TILE) || echo $(HANDOFF_TOP)); \
	    log=$(HANDOFF_WORK)/$${level}_base.log; \
	    BASE_ODB=$$build/final.odb BASE_DEF=$(HANDOFF)/$$level/$$level.def BASE_NETLIST=$(HANDOFF_WORK)/$$level.v \
	        $(OPENROAD) -log $$log flow/write_base.tcl > /dev/null || { tail -n 5 $$log; exit 1; }; \
	    cmp -s $(HANDOFF_WORK)/$$level.v $$build/final.v || \
	        { echo "handoff: the netlist of $$build/final.odb differs from $$build/final.v"; exit 1; }; \
	done
	for corner in slow typ fast; do \
	    log=$(HANDOFF_WORK)/tile_views_$$corner.log; \
	    BUILD_DIR=$(HANDOFF_WORK) THREADS=$(THREADS) CORNER=$$corner VIEW_DB=$(HANDOFF_TILE)/final.odb VIEW_SPEF=$(HANDOFF_TILE)/final \
	        $(OPENROAD) -log $$log flow/tile_views.tcl > /dev/null || { tail -n 5 $$log; exit 1; }; \
	done
	for view in jet_tile.lef jet_tile_slow.lib jet_tile_typ.lib jet_tile_fast.lib; do \
	    cmp -s $(HANDOFF_WORK)/views/$$view $(HANDOFF_TILE)/views/$$view || \
	        { echo "handoff: $(HANDOFF_TILE)/views/$$view differs from the view of $(HANDOFF_TILE)/final.odb"; exit 1; }; \
	    cp $(HANDOFF_WORK)/views/$$view $(HANDOFF)/jet_tile/; \
	done
	TOP_FINAL_ODB=$(HANDOFF_TOP)/final.odb TOP_LEF=$(HANDOFF)/jet_finder/jet_finder.lef \
	    $(OPENROAD) -log $(HANDOFF_WORK)/top_views.log flow/top_views.tcl > /dev/null
	CHECK_ODB=$(HANDOFF_TOP)/final.odb PIN_REPORT=$(HANDOFF)/jet_finder/jet_finder_pin_offsets.rpt \
	    $(OPENROAD) flow/report_pin_offsets.tcl
	SPARE_ODB=$(HANDOFF_TILE)/final.odb SPARE_LIST=$(HANDOFF)/jet_tile/jet_tile_spares.txt \
	    $(OPENROAD) -log $(HANDOFF_WORK)/tile_spares.log flow/spare_list.tcl > /dev/null
	SPARE_ODB=$(HANDOFF_TOP)/final.odb SPARE_LIST=$(HANDOFF)/jet_finder/jet_finder_spares.txt \
	    $(OPENROAD) -log $(HANDOFF_WORK)/top_spares.log flow/spare_list.tcl > /dev/null
	HANDOFF_DIR=$(HANDOFF) HANDOFF_TILE=$(HANDOFF_TILE) HANDOFF_TOP=$(HANDOFF_TOP) tclsh flow/handoff_manifest.tcl
	if [ -e $(B1)/final.odb ]; then $(MAKE) --no-print-directory handoff-b1; fi

# ---------------------------------------------------------------------------
# Revision B1 hand-off
# ---------------------------------------------------------------------------
# Revision B1 goes out as its top alone, because its tile is the base's,
# in a folder of its own whose manifest names the base's committed
# manifest as its base. make handoff ends with this target once
# $(B1)/final.odb exists. B1 and HANDOFF_B1 point it at another build and
# folder for a trial. The files are named for the level, and the cell in
# them is still jet_finder, so that B1 drops in for the base top.
HANDOFF_B1      ?= build/handoff_b1
HANDOFF_B1_WORK ?= $(HANDOFF_B1).work
HANDOFF_B1_KIT   = $(HANDOFF_B1)/jet_finder_b1

HANDOFF_B1_INPUTS = $(addprefix $(B1)/,final.odb final.gds final.v final_slow.spef final.spef final_fast.spef used_spares.txt) \
                    constraints/jet_finder.func.sdc constraints/jet_finder.shift.sdc $(BASE_MANIFEST)

.PHONY: handoff-b1 handoff-b1-record

# The DEF and netlist are written from the final database as check-base
# writes them, and the netlist must equal final.v.
handoff-b1:
	rm -rf $(HANDOFF_B1)/MANIFEST $(HANDOFF_B1)/MANIFEST.new $(HANDOFF_B1_KIT) $(HANDOFF_B1_WORK)
	@status=0; \
	for file in $(HANDOFF_B1_INPUTS); do \
	    [ -s $$file ] || { echo "handoff-b1: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF_B1_KIT) $(HANDOFF_B1_WORK)
	cp $(B1)/final.gds                  $(HANDOFF_B1_KIT)/jet_finder_b1.gds
	cp $(B1)/final.v                    $(HANDOFF_B1_KIT)/jet_finder_b1.v
	cp $(B1)/final_slow.spef            $(HANDOFF_B1_KIT)/jet_finder_b1_slow.spef
	cp $(B1)/final.spef                 $(HANDOFF_B1_KIT)/jet_finder_b1_typ.spef
	cp $(B1)/final_fast.spef            $(HANDOFF_B1_KIT)/jet_finder_b1_fast.spef
	cp constraints/jet_finder.func.sdc  $(HANDOFF_B1_KIT)/jet_finder_b1.func.sdc
	cp constraints/jet_finder.shift.sdc $(HANDOFF_B1_KIT)/jet_finder_b1.shift.sdc
	BASE_ODB=$(B1)/final.odb BASE_DEF=$(HANDOFF_B1_KIT)/jet_finder_b1.def BASE_NETLIST=$(HANDOFF_B1_WORK)/jet_finder_b1.v \
	    $(OPENROAD) -log $(HANDOFF_B1_WORK)/base.log flow/write_base.tcl > /dev/null || { tail -n 5 $(HANDOFF_B1_WORK)/base.log; exit 1; }
	cmp -s $(HANDOFF_B1_WORK)/jet_finder_b1.v $(B1)/final.v || \
	    { echo "handoff-b1: the netlist of $(B1)/final.odb differs from $(B1)/final.v"; exit 1; }
	TOP_FINAL_ODB=$(B1)/final.odb TOP_LEF=$(HANDOFF_B1_KIT)/jet_finder_b1.lef \
	    $(OPENROAD) -log $(HANDOFF_B1_WORK)/top_views.log flow/top_views.tcl > /dev/null || { tail -n 5 $(HANDOFF_B1_WORK)/top_views.log; exit 1; }
	CHECK_ODB=$(B1)/final.odb PIN_REPORT=$(HANDOFF_B1_KIT)/jet_finder_b1_pin_offsets.rpt \
	    $(OPENROAD) flow/report_pin_offsets.tcl
	SPARE_ODB=$(B1)/final.odb SPARE_USED=$(B1)/used_spares.txt SPARE_LIST=$(HANDOFF_B1_KIT)/jet_finder_b1_spares.txt \
	    $(OPENROAD) -log $(HANDOFF_B1_WORK)/spares.log flow/spare_list.tcl > /dev/null || { tail -n 5 $(HANDOFF_B1_WORK)/spares.log; exit 1; }
	HANDOFF_DIR=$(HANDOFF_B1) HANDOFF_LEVELS=jet_finder_b1 HANDOFF_TOP=$(B1) HANDOFF_BASE=$(BASE_MANIFEST) tclsh flow/handoff_manifest.tcl

# Committed B1 manifest. The record is taken from the hand-off of
# build/jet_finder_b1 alone, whatever B1 says, so that a trial on a
# stand-in top never becomes the record.
HANDOFF_B1_RECORD := handoff/jet_finder_b1/MANIFEST
HANDOFF_B1_SOURCE := build/jet_finder_b1

handoff-b1-record:
	@manifest=$(HANDOFF_B1)/MANIFEST; \
	[ -s $$manifest ] || { echo "handoff-b1-record: $$manifest is missing or empty, run make handoff-b1"; exit 1; }; \
	grep -Eq '^Top database +$(HANDOFF_B1_SOURCE)/final.odb$$' $$manifest || \
	    { echo "handoff-b1-record: $$manifest is not the hand-off of $(HANDOFF_B1_SOURCE)"; exit 1; }; \
	[ $$manifest -nt $(HANDOFF_B1_SOURCE)/final.odb ] || \
	    { echo "handoff-b1-record: $$manifest is older than $(HANDOFF_B1_SOURCE)/final.odb"; exit 1; }
	mkdir -p $(dir $(HANDOFF_B1_RECORD))
	cp $(HANDOFF_B1)/MANIFEST $(HANDOFF_B1_RECORD)

# Committed excerpt of the hand-off's pin-offset report: its header, the first
# pair of each channel and bus, and the totals. HANDOFF_RUN names the run and
# database that the hand-off was built from.
PIN_EXCERPT := runs/pin-offsets.txt

.PHONY: pin-offsets-excerpt
pin-offsets-excerpt:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "pin-offsets-excerpt: HANDOFF_RUN must name the run of the databases"; exit 1; }
	@report=$(HANDOFF)/jet_finder/jet_finder_pin_offsets.rpt; \
	{ echo "# Excerpt of the hand-off's pin-offset report, generated by make pin-offsets-excerpt"; \
	  echo "# Run $(HANDOFF_RUN)"; \
	  echo; \
	  awk 'NR <= 5 { print; next } \
	       $$1 ~ /^u_tile[0-3]-u_tile[0-3]$$/ { bus = $$4; sub(/\[.*/, "", bus); if (!seen[$$1 " " bus]++) print; next } \
	       $$1 == "Pairs" { print "" } \
	       $$1 ~ /^(Pairs|Zero|Offset|Unmatched|Stray|Result)$$/ { print }' $$report; \
	} > $(PIN_EXCERPT).new && grep -q '^Result ' $(PIN_EXCERPT).new && mv $(PIN_EXCERPT).new $(PIN_EXCERPT) || \
	    { rm -f $(PIN_EXCERPT).new; echo "pin-offsets-excerpt: cannot read $$report"; exit 1; }

# ---------------------------------------------------------------------------
# Feed points of the top's supplies for the sign-off IR check
# ---------------------------------------------------------------------------
# The committed file is written from the final top, whose grid follows from
# the floorplan alone.
power-sources: $(TOP)/final.odb
	POWER_ODB=$(TOP)/final.odb POWER_TOML=signoff/jet_finder.power.toml $(OPENROAD) flow/power_sources.tcl

# ---------------------------------------------------------------------------
# Start database of the top's [frozen] table
# ---------------------------------------------------------------------------
# The committed DEF with release 1.0's stored core area from the macro list
TOP_START_ODB := build/start/jet_finder.odb

$(TOP_START_ODB): signoff/start/jet_finder.def signoff/start/jet_finder_macros.txt flow/frozen_start_odb.tcl $(TILE)/views/jet_tile.lef
	mkdir -p $(dir $@)
	START_DEF=signoff/start/jet_finder.def MACRO_REFERENCE=signoff/start/jet_finder_macros.txt TILE_LEF=$(TILE)/views/jet_tile.lef \
	    START_ODB=$@ $(OPENROAD) -log build/start/jet_finder.log flow/frozen_start_odb.tcl > /dev/null
	tail -n 1 build/start/jet_finder.log

# ---------------------------------------------------------------------------
# Antenna rules on the GDS, with the gates and metal inside the macros
# ---------------------------------------------------------------------------
# The sign-off antenna check reads check_antennas on the database, which sees
# neither the gates nor the metal inside the tile and the memories. These
# targets run the kit's antenna deck on the GDS of the tile and of each top,
# held to the ratio without a diode wherever no diode or driver is joined by
# the metal up to the layer (flow/antenna_gds.sh). The bad input is a fixture with one bare
# gate on a long wire and one with a diode beside it, where the check must
# fail and mark the bare gate alone.
ANTENNA         := build/antenna
ANTENNA_THREADS ?= 3

.PHONY: antenna-tile antenna-top antenna-b1 antenna-gds-bad-input
antenna-tile: $(TILE)/final.gds
	flow/antenna_gds.sh $(TILE)/final.gds jet_tile $(ANTENNA)/jet_tile $(ANTENNA_THREADS)

antenna-top: $(TOP)/final.gds
	flow/antenna_gds.sh $(TOP)/final.gds jet_finder $(ANTENNA)/jet_finder $(ANTENNA_THREADS)

antenna-gds-bad-input:
	rm -rf $(ANTENNA)/fixture && mkdir -p $(ANTENNA)/fixture
	klayout -b -r flow/antenna_fixture.py -rd out=$(ANTENNA)/fixture/fixture.gds
	@report=$(ANTENNA)/fixture/antenna.rpt; \
	if flow/antenna_gds.sh $(ANTENNA)/fixture/fixture.gds antenna_fixture $(ANTENNA)/fixture 2 > $(ANTENNA)/fixture/check.log 2>&1; then \
	    cat $(ANTENNA)/fixture/check.log; echo "antenna-gds-bad-input: FAIL, the check passed a bare gate on a 600 um wire"; exit 1; \
	fi; \
	[ -s $$report ] || { tail -n 5 $(ANTENNA)/fixture/check.log; echo "antenna-gds-bad-input: FAIL, the check failed without a report"; exit 1; }; \
	grep '^  marker' $$report; \
	bare=$$(awk '$$1 == "marker" && $$2 == "Ant.b_Metal1" { y = $$4; sub(/\)/, "", y); if (y + 0 < 25) n++ } END { print n + 0 }' $$report); \
	guarded=$$(awk '$$1 == "marker" { y = $$4; sub(/\)/, "", y); if (y + 0 >= 25) n++ } END { print n + 0 }' $$report); \
	if [ $$bare -ge 1 ] && [ $$guarded = 0 ]; then \
	    echo "antenna-gds-bad-input: PASS, the check marked the bare gate at Metal1 and not the gate with a diode"; \
	else \
	    echo "antenna-gds-bad-input: FAIL, $$bare markers at Metal1 on the bare gate and $$guarded on the gate with a diode"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Full sign-off of both levels and of revision B1
# ---------------------------------------------------------------------------
# Both levels to GDS and B1's metal-only fix on the top, then the sign-off
# command on each configuration beside the project's own checks. Each step
# runs even when an earlier one fails, and the target fails if any did. The
# top is built in a second pass, once the tile's final database exists, so
# that its views come from the routed tile. check-base compares the rebuilt
# levels with the base's committed hand-off manifest, and B1's stages
# stop on a difference before they start.
SIGNOFF_STEPS := fourstate scan-tile scan-top flat-timing tile-model check-layout pin-offsets
FINAL_STEPS   := check-floorplan check-supplies check-base
B1_STEPS_ALL  := b1-checks b1-masks b1-masks-bad-input b1-spares-bad-input b1-timing b1-trace b1-trace-bad-input
# The sign-off runs go side by side with the project's checks: the tile's
# first, because both top configurations read its report (the [[macro]]
# entry's report), then the top's and B1's side by side. The antenna rules on
# both tops' GDS run beside them from the start.
SIGNOFF_SIDE  := signoff run -j 4

signoff:
	$(MAKE) tile-finish
	$(MAKE) tile-views top-finish
	$(MAKE) b1-finish
	$(MAKE) power-sources handoff $(TOP_START_ODB)
	@mkdir -p build/so; \
	{ tile=0; top=0; b1=0; \
	  $(SIGNOFF_SIDE) signoff/jet_tile.toml --out build/so/jet_tile.full > build/so/signoff_tile.log 2>&1 || tile=1; \
	  $(SIGNOFF_SIDE) signoff/jet_finder_b1.toml --out build/so/jet_finder_b1.full > build/so/signoff_b1.log 2>&1 & b1_run=$$!; \
	  $(SIGNOFF_SIDE) signoff/jet_finder.toml --out build/so/jet_finder.full > build/so/signoff_top.log 2>&1 || top=1; \
	  wait $$b1_run || b1=1; \
	  exit $$((tile | top | b1)); } & runs=$$!; \
	mkdir -p $(ANTENNA); \
	$(MAKE) antenna-top > $(ANTENNA)/antenna_top.log 2>&1 & antenna_top=$$!; \
	$(MAKE) antenna-b1 > $(ANTENNA)/antenna_b1.log 2>&1 & antenna_b1=$$!; \
	status=0; \
	for step in $(B1_STEPS_ALL); do \
	    $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step PIN_ODB=$(TOP)/final.odb UNSTITCHED=0 || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	$(MAKE) check-spares SPARE_TILE_ODB=$(TILE)/final.odb SPARE_TOP_ODB=$(TOP)/final.odb SPARE_OUT=build/spares_final || \
	    { echo "signoff: check-spares failed"; status=1; }; \
	for step in $(FINAL_STEPS); do \
	    $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	$(MAKE) antenna-tile || { echo "signoff: antenna-tile failed"; status=1; }; \
	$(MAKE) antenna-gds-bad-input || { echo "signoff: antenna-gds-bad-input failed"; status=1; }; \
	wait $$antenna_top || { echo "signoff: antenna-top failed"; status=1; }; \
	wait $$antenna_b1 || { echo "signoff: antenna-b1 failed"; status=1; }; \
	wait $$runs || { echo "signoff: the sign-off of jet_tile, jet_finder or jet_finder_b1 failed"; status=1; }; \
	tail -n 1 $(ANTENNA)/antenna_top.log $(ANTENNA)/antenna_b1.log; \
	cat build/so/signoff_tile.log build/so/signoff_top.log build/so/signoff_b1.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Revision B1: decode errors as a metal-only fix on revision B's top (releases 2.1 and 2.2)
# ---------------------------------------------------------------------------
# Revision B's RTL and scripts stay as they are. B1's RTL, model, case and
# testbench changes are a patch that b1-source applies to a copy, and the
# ECO stages start from the top's final database, the base.
B1       := build/jet_finder_b1
B1_SRC   := build/b1/src
B1_PATCH := eco/decode_errors.patch
B1_RTL   := $(addprefix $(B1_SRC)/,$(TOP_RTL))

.PHONY: b1-source b1-check b1-synth function-b1 mutants-b1 coverage-b1 b1-old-rtl

# The copy is made beside the old one and only changed files move, so that
# a run that reads the copy meanwhile never finds it gone
b1-source:
	rm -rf $(B1_SRC).new
	mkdir -p $(B1_SRC).new $(B1_SRC)
	cp -r rtl tb model tests $(B1_SRC).new/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(B1_SRC).new < $(B1_PATCH)
	rsync -rc --delete $(B1_SRC).new/ $(B1_SRC)/
	rm -rf $(B1_SRC).new

# The patch applies without fuzz, and the patched model writes exactly the
# patched cases
b1-check: b1-source
	cd $(B1_SRC) && python3 model/check_model.py
	rm -rf build/b1/cases
	cd $(B1_SRC) && python3 model/make_cases.py $(CURDIR)/build/b1/cases
	diff -r -x README.rst build/b1/cases $(B1_SRC)/tests/cases

$(B1)/synth.stamp: b1-source FORCE
	@flow/stamp.sh $@ $(B1_RTL) $(B1_SRC)/rtl/jet_tile.v flow/synth.tcl flow/launch_flops.v

b1-synth: $(B1)/synth.v
$(B1)/synth.v: $(B1)/synth.stamp
	DESIGN=jet_finder BUILD_DIR=$(B1) RTL_FILES="$(B1_RTL)" BLACKBOX_FILES=$(B1_SRC)/rtl/jet_tile.v \
	    $(TIMER) -o $(B1)/synth.time yosys -q -l $(B1)/synth.log -c flow/synth.tcl

# ---------------------------------------------------------------------------
# B1 stages on the base top
# ---------------------------------------------------------------------------
# The start is the top's final database as make rebuilds it, and check-base
# first holds both levels to the base's committed manifest. Its netlist,
# written there, is the base that the patch is found against.
B1_BASE    := build/b1/base
B1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
B1_ENV     := $(TOP_LATE_ENV) B1_DIR=$(B1)
KIT_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
B1_JSON     = yosys -q -p "read_liberty -lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_liberty -lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_liberty -lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_verilog -lib rtl/jet_tile.v; read_verilog $(1); hierarchy -top jet_finder; write_json $(2)"

.PHONY: b1-start b1-route b1-finish

$(B1)/start.stamp: $(TOP)/final.odb $(TILE)/final.odb FORCE
	@flow/stamp.sh $@ $(TOP)/final.odb $(TILE)/final.odb $(BASE_MANIFEST)

b1-start: $(B1)/start.odb
$(B1)/start.odb: $(B1)/start.stamp
	$(MAKE) --no-print-directory check-base BASE_WORK=$(B1_BASE)
	cp $(TOP)/final.odb $@

# Patch, spare edit and route in rounds (flow/b1_route.sh)
$(B1)/route.stamp: $(B1)/start.odb $(B1)/synth.v FORCE
	@flow/stamp.sh $@ $(B1)/start.odb $(B1)/synth.v $(B1_BASE)/jet_finder/jet_finder.v $(B1_BASE)/jet_finder/jet_finder.def \
	    flow/b1_patch.py flow/b1_edit.tcl \
	    flow/b1_strip.tcl flow/b1_held_rects.py flow/b1_route.tcl flow/b1_route.sh flow/b1_splice.py flow/b1_wires.tcl \
	    flow/b1_violations.tcl

b1-route: $(B1)/routed.odb
$(B1)/routed.odb: $(B1)/route.stamp
	mkdir -p $(B1)/patch
	$(call B1_JSON,$(B1_BASE)/jet_finder/jet_finder.v,$(B1)/patch/base.json)
	$(call B1_JSON,$(B1)/synth.v,$(B1)/patch/patched.json)
	$(B1_ENV) $(TIMER) -o $(B1)/route.time flow/b1_route.sh $(B1) $(B1_LIBERTY) $(B1_BASE)/jet_finder/jet_finder.def

# Fill, netlist, GDS and extraction as the top's finish stage. Every site
# holds a cell already, so the fill step adds none.
$(B1)/finish.stamp: $(B1)/routed.odb $(TILE)/final.gds FORCE
	@flow/stamp.sh $@ $< $(TILE)/final.gds flow/top_finish.tcl flow/write_gds.py flow/scale_spef.py \
	    constraints/jet_finder.func.sdc

b1-finish: $(B1)/final.odb
$(B1)/final.odb $(B1)/final.gds &: $(B1)/finish.stamp
	$(B1_ENV) TOP_ECO_ODB=$(B1)/routed.odb TOP_REPORT_DIR=$(B1) \
	    $(TIMER) -o $(B1)/finish.time $(OPENROAD) -log $(B1)/finish.log flow/top_finish.tcl

# The GDS antenna check of the section "Antenna rules on the GDS" on B1's top
antenna-b1: $(B1)/final.gds
	flow/antenna_gds.sh $(B1)/final.gds jet_finder $(ANTENNA)/jet_finder_b1 $(ANTENNA_THREADS)

# Changed masks against the base top's GDS, and the same check on a copy of
# the base with one Metal5 box added, where it must fail
.PHONY: b1-masks b1-masks-bad-input b1-timing
b1-masks: $(B1)/final.gds
	MASK_BASE=$(TOP)/final.gds MASK_NEW=$(B1)/final.gds MASK_REPORT=$(B1)/masks.rpt MASK_TOP=jet_finder \
	    klayout -b -r flow/b1_masks.py

b1-masks-bad-input:
	mkdir -p build/b1/masks
	FIXTURE_IN=$(TOP)/final.gds FIXTURE_OUT=build/b1/masks/metal5.gds klayout -b -r flow/b1_mask_fixture.py
	! MASK_BASE=$(TOP)/final.gds MASK_NEW=build/b1/masks/metal5.gds MASK_REPORT=build/b1/masks/metal5.rpt \
	    MASK_TOP=jet_finder klayout -b -r flow/b1_masks.py > build/b1/masks/metal5.log 2>&1
	grep -q '^Metal5 .* FAIL, outside Metal1 to Metal4' build/b1/masks/metal5.rpt
	[ "$$(tail -n 1 build/b1/masks/metal5.rpt)" = "MASK CHECK FAIL" ]
	@echo "b1-masks-bad-input: the mask check failed on the added Metal5 box, as it must"

# Slack of the patch's paths predicted on placement estimates and routed,
# and every endpoint and input port of B1 against the base, one corner a
# session. Endpoints that lose slack outside the changed nets' fanout are
# traced to the coupling of their data pin's net to the changed nets.
B1_TIMING := $(B1)/timing
b1-timing: $(B1)/final.odb
	mkdir -p $(B1_TIMING)
	@status=0; \
	for corner in slow typ fast; do \
	    lib=$(TILE)/views/jet_tile_$$corner.lib; \
	    spef=$$([ $$corner = typ ] && echo final.spef || echo final_$$corner.spef); \
	    if [ $$corner != typ ]; then \
	        TIMING_ODB=$(B1)/edit.odb TIMING_SPEF= TIMING_USED=$(B1)/used_spares.txt TIMING_CORNER=$$corner \
	            TIMING_MODE=func TIMING_OUT=$(B1_TIMING)/predicted_$$corner TILE_LIB=$$lib THREADS=$(THREADS) \
	            $(OPENROAD) -log $(B1_TIMING)/predicted_$$corner.log flow/b1_timing.tcl > /dev/null || status=1; \
	    fi; \
	    for mode in func shift; do \
	        TIMING_ODB=$(B1)/final.odb TIMING_SPEF=$(B1)/$$spef TIMING_USED=$(B1)/used_spares.txt TIMING_CORNER=$$corner \
	            TIMING_MODE=$$mode TIMING_OUT=$(B1_TIMING)/b1_$${mode}_$$corner TIMING_ENDPOINTS=1 TILE_LIB=$$lib \
	            TIMING_CHANGED=$(B1)/changed_nets.txt \
	            THREADS=$(THREADS) $(OPENROAD) -log $(B1_TIMING)/b1_$${mode}_$$corner.log flow/b1_timing.tcl > /dev/null || status=1; \
	        TIMING_ODB=$(TOP)/final.odb TIMING_SPEF=$(TOP)/$$spef TIMING_USED= TIMING_CORNER=$$corner \
	            TIMING_MODE=$$mode TIMING_OUT=$(B1_TIMING)/base_$${mode}_$$corner TIMING_ENDPOINTS=1 TILE_LIB=$$lib \
	            THREADS=$(THREADS) $(OPENROAD) -log $(B1_TIMING)/base_$${mode}_$$corner.log flow/b1_timing.tcl > /dev/null || status=1; \
	    done; \
	done; \
	[ $$status = 0 ] || { echo "b1-timing: a timing session failed, see $(B1_TIMING)"; exit 1; }
	python3 flow/b1_compare.py $(B1_TIMING) $(B1)/changed_nets.txt $(B1_TIMING)/compare.txt
	python3 flow/b1_coupling.py $(TOP)/final_slow.spef $(B1)/final_slow.spef $(B1)/changed_nets.txt $(B1)/final.v \
	    $(B1_TIMING)/compare.txt $(B1_TIMING)/coupling.txt

# Every endpoint that b1-timing finds losing slack outside the changed nets'
# fanout, traced stage by stage on both databases to the load of its nets,
# the slew passed on, its clock paths and the library terms (b1_trace.py).
# It reads b1-timing's sessions and fails where they are missing. The nets
# that rose without a coupling entry get the gap to the nearest changed wire
# (b1_neighbours.py) and, from both databases extracted again with no
# coupling grounded, the share of their rise in ground capacitance
# (b1_ground.py).
B1_TRACE := $(B1)/trace
.PHONY: b1-trace
b1-trace: $(B1)/final.odb
	mkdir -p $(B1_TRACE)
	python3 flow/b1_compare.py $(B1_TIMING) $(B1)/changed_nets.txt $(B1_TRACE)/compare.txt $(B1_TRACE)/outside.txt > /dev/null
	python3 flow/b1_coupling.py $(TOP)/final_slow.spef $(B1)/final_slow.spef $(B1)/changed_nets.txt $(B1)/final.v \
	    $(B1_TRACE)/compare.txt $(B1_TRACE)/coupling.txt $(B1_TRACE)/victims.txt > /dev/null
	@status=0; \
	for corner in slow typ fast; do \
	    lib=$(TILE)/views/jet_tile_$$corner.lib; \
	    spef=$$([ $$corner = typ ] && echo final.spef || echo final_$$corner.spef); \
	    for mode in func shift; do \
	        awk -v c=$$corner -v m=$$mode '$$1 == c && $$2 == m { print $$3, $$4 }' $(B1_TRACE)/outside.txt \
	            > $(B1_TRACE)/list_$${mode}_$$corner.txt; \
	        [ -s $(B1_TRACE)/list_$${mode}_$$corner.txt ] || continue; \
	        for design in b1 base; do \
	            build=$$([ $$design = b1 ] && echo $(B1) || echo $(TOP)); \
	            TRACE_ODB=$$build/final.odb TRACE_SPEF=$$build/$$spef TRACE_CORNER=$$corner TRACE_MODE=$$mode \
	                TRACE_LIST=$(B1_TRACE)/list_$${mode}_$$corner.txt TRACE_OUT=$(B1_TRACE)/$${design}_$${mode}_$$corner.paths \
	                TILE_LIB=$$lib THREADS=$(THREADS) \
	                $(OPENROAD) -log $(B1_TRACE)/$${design}_$${mode}_$$corner.log flow/b1_trace.tcl > /dev/null || status=1; \
	        done; \
	    done; \
	done; \
	[ $$status = 0 ] || { echo "b1-trace: a trace session failed, see $(B1_TRACE)"; exit 1; }
	python3 flow/b1_trace.py --through $(B1_TRACE) $(B1_TRACE)/outside.txt $(B1_TRACE)/victims.txt
	@status=0; \
	for corner in slow typ fast; do \
	    lib=$(TILE)/views/jet_tile_$$corner.lib; \
	    spef=$$([ $$corner = typ ] && echo final.spef || echo final_$$corner.spef); \
	    for mode in func shift; do \
	        [ -s $(B1_TRACE)/through_$${mode}_$$corner.txt ] || continue; \
	        for design in b1 base; do \
	            build=$$([ $$design = b1 ] && echo $(B1) || echo $(TOP)); \
	            TRACE_ODB=$$build/final.odb TRACE_SPEF=$$build/$$spef TRACE_CORNER=$$corner TRACE_MODE=$$mode \
	                TRACE_LIST=$(B1_TRACE)/through_$${mode}_$$corner.txt \
	                TRACE_OUT=$(B1_TRACE)/$${design}_$${mode}_$$corner.through TILE_LIB=$$lib THREADS=$(THREADS) \
	                $(OPENROAD) -log $(B1_TRACE)/$${design}_$${mode}_$${corner}_through.log flow/b1_trace.tcl > /dev/null || \
	                status=1; \
	        done; \
	    done; \
	done; \
	[ $$status = 0 ] || { echo "b1-trace: a session on B1's own paths failed, see $(B1_TRACE)"; exit 1; }
	NEIGHBOUR_ODB=$(B1)/final.odb NEIGHBOUR_CHANGED=$(B1)/changed_nets.txt NEIGHBOUR_VICTIMS=$(B1_TRACE)/victims.txt \
	    NEIGHBOUR_REPORT=$(B1_TRACE)/neighbours.txt openroad -python -exit flow/b1_neighbours.py > $(B1_TRACE)/neighbours.log 2>&1 || \
	    { echo "b1-trace: b1_neighbours.py failed, see $(B1_TRACE)/neighbours.log"; exit 1; }
	python3 flow/b1_trace.py $(B1_TRACE) $(B1_TRACE)/outside.txt $(B1_TRACE)/victims.txt $(B1_TRACE)/trace.txt
	@for design in b1 base; do \
	    build=$$([ $$design = b1 ] && echo $(B1) || echo $(TOP)); \
	    ZERO_ODB=$$build/final.odb ZERO_SPEF=$(B1_TRACE)/zero_$$design.spef THREADS=$(THREADS) \
	        $(OPENROAD) -log $(B1_TRACE)/zero_$$design.log flow/b1_extract_zero.tcl > /dev/null || \
	        { echo "b1-trace: the extraction at 0 fF of $$build/final.odb failed, see $(B1_TRACE)/zero_$$design.log"; exit 1; }; \
	done
	python3 flow/b1_ground.py $(B1_TRACE)/zero_base.spef $(B1_TRACE)/zero_b1.spef $(TOP)/final.spef $(B1)/final.spef \
	    $(B1)/changed_nets.txt $(B1_TRACE)/victims.txt $(B1_TRACE)/ground.txt > /dev/null || \
	    { tail -n 5 $(B1_TRACE)/ground.txt; echo "b1-trace: see $(B1_TRACE)/ground.txt"; exit 1; }
	@tail -n 1 $(B1_TRACE)/ground.txt

# The trace must fail where B1's path to an endpoint is not the base's
# and was not timed in both designs: one input pin of the first slow path
# is renamed in a copy of B1's sessions.
.PHONY: b1-trace-bad-input
b1-trace-bad-input:
	rm -rf build/b1/trace_bad
	cp -r $(B1_TRACE) build/b1/trace_bad
	awk '!done && /\/A \(sg13g2_/ { sub(/\/A \(/, "/B ("); done = 1 } { print }' \
	    $(B1_TRACE)/b1_func_slow.paths > build/b1/trace_bad/b1_func_slow.paths
	! cmp -s $(B1_TRACE)/b1_func_slow.paths build/b1/trace_bad/b1_func_slow.paths
	! python3 flow/b1_trace.py build/b1/trace_bad build/b1/trace_bad/outside.txt build/b1/trace_bad/victims.txt \
	    build/b1/trace_bad/trace.txt > build/b1/trace_bad/trace.log 2>&1
	grep -q ' path differs$$' build/b1/trace_bad/trace.txt
	[ "$$(tail -n 1 build/b1/trace_bad/trace.txt)" = "TRACE FAIL" ]
	@echo "b1-trace-bad-input: the trace failed on the renamed pin, as it must"
	! python3 flow/b1_ground.py $(B1_TRACE)/zero_b1.spef $(B1_TRACE)/zero_base.spef $(TOP)/final.spef $(B1)/final.spef \
	    $(B1)/changed_nets.txt $(B1_TRACE)/victims.txt build/b1/trace_bad/ground.txt > /dev/null
	[ "$$(tail -n 1 build/b1/trace_bad/ground.txt)" = "GROUND FAIL" ]
	@echo "b1-trace-bad-input: the ground check failed with the two extractions swapped, as it must"

# Committed excerpt of the trace: its sums, the nets that cost the most, the
# verdict, and the neighbour report. TRACE_RUN names the run of
# the databases and the commit of the trace.
TRACE_EXCERPT := runs/revision-b1-trace.txt
.PHONY: b1-trace-excerpt
b1-trace-excerpt:
	@[ -n "$(TRACE_RUN)" ] || { echo "b1-trace-excerpt: TRACE_RUN must name the run and commit"; exit 1; }
	@{ echo "# Excerpt of make b1-trace (flow/b1_trace.py, b1_neighbours.py, b1_ground.py), generated by make b1-trace-excerpt"; \
	  echo "# $(TRACE_RUN)"; \
	  echo; \
	  sed -n '1,/^Worst 25 losses/p' $(B1_TRACE)/trace.txt | sed '$$d'; \
	  sed -n '/^Data-path nets/,$$p' $(B1_TRACE)/trace.txt; \
	  echo; \
	  cat $(B1_TRACE)/neighbours.txt; \
	  echo; \
	  cat $(B1_TRACE)/ground.txt; \
	} > $(TRACE_EXCERPT).new && grep -q '^TRACE PASS$$' $(TRACE_EXCERPT).new && grep -q '^GROUND PASS$$' $(TRACE_EXCERPT).new && \
	    mv $(TRACE_EXCERPT).new $(TRACE_EXCERPT) || \
	    { rm -f $(TRACE_EXCERPT).new; echo "b1-trace-excerpt: cannot read a passed trace in $(B1_TRACE)"; exit 1; }

function-b1: b1-source
	$(SIGNOFF) signoff/jet_finder_b1.toml --only lock,design,bench --out build/so/jet_finder_b1.function

mutants-b1: b1-source
	$(SIGNOFF) signoff/jet_finder_b1.toml --only mutants --out build/so/jet_finder_b1.mutants

coverage-b1: b1-source
	$(SIGNOFF) signoff/jet_finder_b1.toml --only coverage --out build/so/jet_finder_b1.coverage

# B1's testbench and cases on revision B's RTL must fail the decode run at its
# first step, a read of 0x2008 answered SLVERR
b1-old-rtl: b1-source
	mkdir -p build/b1/old
	sed 's#"build/b1/src/rtl/#"rtl/#' designs/jet_finder_b1.json > build/b1/old/jet_finder_b1_old.json
	sed 's#^design *= "designs/jet_finder_b1.json"#design         = "build/b1/old/jet_finder_b1_old.json"#' \
	    signoff/jet_finder_b1.toml > build/b1/old/jet_finder_b1_old.toml
	grep -q 'build/b1/old/jet_finder_b1_old.json' build/b1/old/jet_finder_b1_old.toml
	! grep -q 'build/b1/src/rtl' build/b1/old/jet_finder_b1_old.json
	grep -q '"build/b1/src/tb/jet_finder_tb.v"' build/b1/old/jet_finder_b1_old.json
	! $(SIGNOFF) build/b1/old/jet_finder_b1_old.toml --only design,bench --out build/so/jet_finder_b1.old_rtl \
	    > build/b1/old/signoff.log
	grep -q '^PASS  design' build/b1/old/signoff.log
	grep -q 'fail run/test=decode,.*BENCH FAIL, after: ERROR [0-9.]* ns: access to 0x2008 answered 10 (aborted 0), expected DECERR' \
	    build/b1/old/signoff.log
	@echo "b1-old-rtl: B1's testbench fails on revision B's RTL at the first DECERR, as it must"

# ---------------------------------------------------------------------------
# Revision B1: project checks on the B1 database
# ---------------------------------------------------------------------------
# The project's own checks of revision B1's release, run on the B1 top with
# the base's tile. B1 keeps every scan chain of the base, so the scan
# flush reads the base's chain report. A trial on the base sets
# B1=build/jet_finder, an empty used list in B1_USED and B1_PIN_REPORT
# outside the base's folder.
# No target here depends on a database file. With B1=build/jet_finder the
# ECO's own stage rules name the base's files, and a prerequisite there
# would rebuild the base top from B1's RTL.
B1_USED       ?= $(B1)/used_spares.txt
B1_CHAINS     ?= $(TOP)/scan_chains.txt
B1_PIN_REPORT ?= $(B1)/pin_offsets.rpt
B1_SPARE_OUT  ?= build/b1/spares
B1_PICTURE    ?= runs/jet_finder_b1_spares.png
B1_STEPS      := b1-fourstate b1-scan b1-flat-timing b1-tile-model b1-layout b1-pin-offsets b1-spares

.PHONY: b1-checks $(B1_STEPS) b1-spares-bad-input b1-picture

# Each step runs even when an earlier one fails, and the target fails if
# any did
b1-checks:
	@status=0; \
	for step in $(B1_STEPS); do \
	    $(MAKE) $$step || { echo "b1-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

b1-fourstate: b1-source
	$(MAKE) fourstate RTL_DIR=$(B1_SRC)/rtl FOURSTATE_OUT=build/b1/fourstate

b1-scan:
	$(MAKE) scan-top SCAN_TOP_NETLIST=$(B1)/final.v SCAN_TOP_REPORT=$(B1_CHAINS) SCAN_OUT=build/b1/scan UNSTITCHED=0

b1-flat-timing:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(B1)/final.v FLAT_TOP_SPEF=$(B1)/final_%.spef FLAT_OUT=build/b1/flat

b1-tile-model:
	$(MAKE) tile-model FLAT_OUT=build/b1/flat

# check-layout names jet_finder's limits, so B1's own are given here
b1-layout:
	TILE_ODB=$(TILE)/final.odb TOP_ODB=$(B1)/final.odb \
	    TILE_LIMITS=signoff/jet_tile.limits.toml TOP_LIMITS=signoff/jet_finder_b1.limits.toml \
	    $(OPENROAD) flow/check_layout.tcl

b1-pin-offsets:
	CHECK_ODB=$(B1)/final.odb PIN_REPORT=$(B1_PIN_REPORT) $(OPENROAD) flow/report_pin_offsets.tcl

# The tile is untouched and has no used list
b1-spares:
	mkdir -p $(B1_SPARE_OUT)
	$(SPARE_TILE_ENV) CHECK_ODB=$(TILE)/final.odb SPARE_REPORT=$(B1_SPARE_OUT)/jet_tile.rpt $(OPENROAD) flow/check_spares.tcl; \
	tile=$$?; \
	$(SPARE_TOP_ENV) CHECK_ODB=$(B1)/final.odb SPARE_USED=$(B1_USED) SPARE_REPORT=$(B1_SPARE_OUT)/jet_finder.rpt \
	    $(OPENROAD) flow/check_spares.tcl; \
	top=$$?; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ] && \
	    [ "$$(tail -n 1 $(B1_SPARE_OUT)/jet_tile.rpt)" = "SPARE CHECK PASS" ] && \
	    [ "$$(tail -n 1 $(B1_SPARE_OUT)/jet_finder.rpt)" = "SPARE CHECK PASS" ]

# The spare check must fail on a copy of the B1 top with one spare input
# rewired that the used list leaves out, for that pin alone, and pass on the
# same copy once the list names it. The copy's rewire is complete, so that
# the used gate drives a load: its inputs go onto two register outputs
# beside its group and its output onto a base register's tied reset.
B1_BAD       := $(B1_SPARE_OUT)/bad
B1_BAD_SPARE := spare_20_nand2_1_a
B1_BAD_PIN   := A
B1_BAD_EDITS := $(B1_BAD_SPARE) Y b1_fixture_nand; \
                $(B1_BAD_SPARE) A lane[2].u_calib.middle_product[1]; \
                $(B1_BAD_SPARE) B lane[2].u_calib.low_product[7]; \
                lane[2].u_calib.middle_product[0]$$_DFF_P_ RESET_B b1_fixture_nand

b1-spares-bad-input:
	mkdir -p $(B1_BAD)
	SPARE_BAD_SOURCE=$(B1)/final.odb SPARE_BAD_ODB=$(B1_BAD)/jet_finder.odb SPARE_BAD_LIST=$(B1_BAD)/rewired.txt \
	    SPARE_BAD_EDITS='$(B1_BAD_EDITS)' $(OPENROAD) -log $(B1_BAD)/edit.log flow/b1_spares_bad_input.tcl > /dev/null
	cat $(B1_USED) $(B1_BAD)/rewired.txt > $(B1_BAD)/named.txt
	awk '!($$2 == "$(B1_BAD_SPARE)" && $$4 == "$(B1_BAD_PIN)")' $(B1_BAD)/named.txt > $(B1_BAD)/unnamed.txt
	[ $$(( $$(wc -l < $(B1_BAD)/named.txt) - $$(wc -l < $(B1_BAD)/unnamed.txt) )) -eq 1 ]
	! $(SPARE_TOP_ENV) CHECK_ODB=$(B1_BAD)/jet_finder.odb SPARE_USED=$(B1_BAD)/unnamed.txt \
	    $(OPENROAD) flow/check_spares.tcl > $(B1_BAD)/unnamed.out 2>&1
	grep -q '^FAIL  held inputs .*$(B1_BAD_SPARE)/$(B1_BAD_PIN) on .*, not in the used list' $(B1_BAD)/unnamed.out
	[ "$$(grep -c '^FAIL' $(B1_BAD)/unnamed.out)" -eq 1 ]
	[ "$$(tail -n 1 $(B1_BAD)/unnamed.out)" = "SPARE CHECK FAIL" ]
	$(SPARE_TOP_ENV) CHECK_ODB=$(B1_BAD)/jet_finder.odb SPARE_USED=$(B1_BAD)/named.txt \
	    $(OPENROAD) flow/check_spares.tcl > $(B1_BAD)/named.out 2>&1
	[ "$$(tail -n 1 $(B1_BAD)/named.out)" = "SPARE CHECK PASS" ]
	@echo "b1-spares-bad-input: the check failed on the unlisted $(B1_BAD_SPARE)/$(B1_BAD_PIN) alone and passed once the list named it"

# Committed picture of the B1 top: used spares in cyan, the other groups faint
b1-picture:
	mkdir -p build/b1/picture
	PICTURE_ODB=$(B1)/final.odb PICTURE_USED=$(B1_USED) PICTURE_WORK=build/b1/picture PICTURE_WIDTH=900 \
	    PICTURE_OUT=$(B1_PICTURE) $(OPENROAD) -log build/b1/picture/picture.log flow/b1_picture.tcl

# Continuous integration: function, coverage and mutants, B1's patched
# model, cases and testbench on the copy, the flow of both levels through
# placement and scan insertion with the floorplan, supply and spare-cell
# checks, and release 1.1's commit in the history.
# The simulation half and the flow half share no file under build/, so ci
# runs them as two makes side by side; the flow half's output follows the
# simulation half's. Each half also runs alone, one target after another.
CI_SIM  := check-model cases check-lanes fourstate function-top function-tile coverage-top coverage-tile \
    mutants-top mutants-tile b1-check function-b1 b1-old-rtl
CI_FLOW := release-1.1-commit tile early-tile top-synth early-top check-sram-resets top check-floorplan \
    check-supplies pin-offsets tile-scan top-scan check-spares spares-bad-input antenna-gds-bad-input
CI_FLOW_LOG := build/ci-flow.log

.PHONY: ci ci-sim ci-flow
ci-sim: $(CI_SIM)

# The three corners' views are three sessions, written side by side.
ci-flow:
	$(MAKE) -j3 tile-views
	$(MAKE) $(CI_FLOW)

ci:
	@mkdir -p build
	@$(MAKE) ci-flow > $(CI_FLOW_LOG) 2>&1 & flow=$$!; \
	status=0; \
	$(MAKE) ci-sim || { echo "ci: ci-sim failed"; status=1; }; \
	wait $$flow || { echo "ci: ci-flow failed"; status=1; }; \
	echo "ci: output of ci-flow ($(CI_FLOW_LOG))"; \
	cat $(CI_FLOW_LOG); \
	[ $$status -eq 0 ] && echo "ci: ci-sim and ci-flow passed"; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.1, rebuilt from its own commit
# ---------------------------------------------------------------------------
# The commit is cloned from this repository's history into a folder under
# build/ and its own make signoff runs there at the thread count that built
# the release. A folder already at the commit keeps its build folder, so
# that a stopped run resumes from the stages whose inputs are unchanged.
RELEASE_1_1     := aa9828fdd1471b001e15f30905850cd4848e4138
RELEASE_1_1_DIR ?= build/release-1.1

.PHONY: release-1.1 release-1.1-source release-1.1-commit
release-1.1-commit:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || \
	    { echo "release-1.1: commit $(RELEASE_1_1) is not in this repository's history (a shallow clone?); fetch the full history"; exit 1; }
	@echo "release-1.1: commit $(RELEASE_1_1) is in the history"

release-1.1-source: release-1.1-commit
	@if [ -d $(RELEASE_1_1_DIR)/src/.git ] && \
	    [ "$$(git -C $(RELEASE_1_1_DIR)/src rev-parse HEAD)" = "$(RELEASE_1_1)" ] && \
	    [ -z "$$(git -C $(RELEASE_1_1_DIR)/src status --porcelain --untracked-files=all)" ]; then \
	    echo "release-1.1: $(RELEASE_1_1_DIR)/src is at $(RELEASE_1_1) with a clean tree"; \
	else \
	    rm -rf $(RELEASE_1_1_DIR)/src && mkdir -p $(RELEASE_1_1_DIR) && \
	    git clone --quiet --no-checkout --no-hardlinks . $(RELEASE_1_1_DIR)/src && \
	    git -C $(RELEASE_1_1_DIR)/src checkout --quiet --detach $(RELEASE_1_1) && \
	    echo "release-1.1: $(RELEASE_1_1) checked out in $(RELEASE_1_1_DIR)/src"; \
	fi

release-1.1: release-1.1-source
	$(MAKE) -C $(RELEASE_1_1_DIR)/src signoff THREADS=$(RELEASE_THREADS)

# ---------------------------------------------------------------------------
# Start DEFs of the [frozen] tables
# ---------------------------------------------------------------------------
# Die area, rows, pins and placed cells of release 1.0 at each level, and
# the top's outline and macro places for the floorplan check, written from
# the final databases that make release-1.1 rebuilds. FROZEN_SOURCE names
# the folder that holds jet_tile/final.odb and jet_finder/final.odb.
# check-frozen-starts writes them again into build/ and fails if they differ
# from the committed ones. The macro list is compared without its comment
# lines, which name the source.
FROZEN_STARTS := signoff/start
FROZEN_SOURCE ?= $(RELEASE_1_1_DIR)/src/build
FROZEN_OUT    ?= $(FROZEN_STARTS)
FROZEN_CHECK  ?= build/frozen-starts
MACRO_ODB     ?= $(FROZEN_SOURCE)/jet_finder/final.odb
MACRO_LIST    ?= $(FROZEN_STARTS)/jet_finder_macros.txt
MACRO_SOURCE  ?= final database of release 1.0 (jet_finder)

.PHONY: frozen-starts macro-positions check-frozen-starts
frozen-starts:
	@status=0; \
	for level in jet_tile jet_finder; do \
	    [ -s $(FROZEN_SOURCE)/$$level/final.odb ] || { echo "frozen-starts: $(FROZEN_SOURCE)/$$level/final.odb is missing or empty"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(FROZEN_OUT) $(FROZEN_CHECK).work
	for level in jet_tile jet_finder; do \
	    log=$(FROZEN_CHECK).work/$$level.log; \
	    START_ODB=$(FROZEN_SOURCE)/$$level/final.odb START_DEF=$(FROZEN_OUT)/$$level.def START_WORK=$(FROZEN_CHECK).work \
	        $(OPENROAD) -log $$log flow/frozen_start.tcl > /dev/null || { tail -n 5 $$log; exit 1; }; \
	    tail -n 1 $$log; \
	done

macro-positions:
	@[ -s $(MACRO_ODB) ] || { echo "macro-positions: $(MACRO_ODB) is missing or empty"; exit 1; }
	mkdir -p $(dir $(MACRO_LIST)) $(FROZEN_CHECK).work
	MACRO_ODB=$(MACRO_ODB) MACRO_LIST=$(MACRO_LIST) MACRO_SOURCE="$(MACRO_SOURCE)" \
	    $(OPENROAD) -log $(FROZEN_CHECK).work/macro_positions.log flow/macro_positions.tcl > /dev/null \
	    || { tail -n 5 $(FROZEN_CHECK).work/macro_positions.log; exit 1; }
	@tail -n 1 $(FROZEN_CHECK).work/macro_positions.log

check-frozen-starts:
	rm -rf $(FROZEN_CHECK)
	$(MAKE) --no-print-directory frozen-starts FROZEN_OUT=$(FROZEN_CHECK)
	$(MAKE) --no-print-directory macro-positions MACRO_LIST=$(FROZEN_CHECK)/jet_finder_macros.txt
	@status=0; \
	for level in jet_tile jet_finder; do \
	    committed=$(FROZEN_STARTS)/$$level.def; \
	    if [ ! -s $$committed ]; then \
	        echo "check-frozen-starts: $$level: $$committed is missing or empty"; status=1; \
	    elif diff -q $$committed $(FROZEN_CHECK)/$$level.def > /dev/null; then \
	        echo "check-frozen-starts: $$level: $$committed equals the start written from $(FROZEN_SOURCE)/$$level/final.odb"; \
	    else \
	        diff $$committed $(FROZEN_CHECK)/$$level.def | head -n 20; \
	        echo "check-frozen-starts: $$level: $$committed differs from the start written from $(FROZEN_SOURCE)/$$level/final.odb"; status=1; \
	    fi; \
	done; \
	committed=$(FROZEN_STARTS)/jet_finder_macros.txt; \
	written=$(FROZEN_CHECK)/jet_finder_macros.txt; \
	if [ ! -s $$committed ] || [ ! -s $$written ]; then \
	    echo "check-frozen-starts: $$committed or $$written is missing or empty"; status=1; \
	elif diff -q <(grep -v '^#' $$committed) <(grep -v '^#' $$written) > /dev/null; then \
	    echo "check-frozen-starts: $$committed equals the list written from $(MACRO_ODB), comments aside"; \
	else \
	    diff <(grep -v '^#' $$committed) <(grep -v '^#' $$written) | head -n 20; \
	    echo "check-frozen-starts: $$committed differs from the list written from $(MACRO_ODB)"; status=1; \
	fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Released base
# ---------------------------------------------------------------------------
# A metal-only fix on revision B starts from the databases that make
# rebuilds. Their DEF and netlist must carry the checksums of the committed
# hand-off manifest, so that the fix is drawn on the base that was released.
# BASE_TILE and BASE_TOP point the check at other builds.
BASE_MANIFEST ?= handoff/MANIFEST
BASE_TILE     ?= $(TILE)
BASE_TOP      ?= $(TOP)
BASE_WORK     ?= build/base-check
BASE_BAD      ?= $(BASE_WORK).bad

.PHONY: check-base base-bad-input
check-base:
	@[ -s $(BASE_MANIFEST) ] || { echo "check-base: $(BASE_MANIFEST) is missing or empty, so there is no released base to compare with"; exit 1; }
	@status=0; \
	for odb in $(BASE_TILE)/final.odb $(BASE_TOP)/final.odb; do \
	    [ -s $$odb ] || { echo "check-base: $$odb is missing or empty"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(BASE_WORK) && mkdir -p $(BASE_WORK)/jet_tile $(BASE_WORK)/jet_finder
	for level in jet_tile jet_finder; do \
	    build=$$([ $$level = jet_tile ] && echo $(BASE_TILE) || echo $(BASE_TOP)); \
	    log=$(BASE_WORK)/$$level.log; \
	    BASE_ODB=$$build/final.odb BASE_DEF=$(BASE_WORK)/$$level/$$level.def BASE_NETLIST=$(BASE_WORK)/$$level/$$level.v \
	        $(OPENROAD) -log $$log flow/write_base.tcl > /dev/null || { tail -n 5 $$log; exit 1; }; \
	done
	@status=0; \
	for file in jet_tile/jet_tile.def jet_tile/jet_tile.v jet_finder/jet_finder.def jet_finder/jet_finder.v; do \
	    level=$${file%%/*}; \
	    odb=$$([ $$level = jet_tile ] && echo $(BASE_TILE) || echo $(BASE_TOP))/final.odb; \
	    expected=$$(awk -v name=$$file '$$1 == name { print $$NF; exit }' $(BASE_MANIFEST)); \
	    actual=$$(sha256sum $(BASE_WORK)/$$file | cut -c 1-64); \
	    if ! [[ $$expected =~ ^[0-9a-f]{64}$$ ]]; then \
	        echo "check-base: $$level: $(BASE_MANIFEST) holds no SHA-256 of $$file"; status=1; \
	    elif [ "$$actual" != "$$expected" ]; then \
	        echo "check-base: $$level: $$file written from $$odb differs from the released base (SHA-256 $$actual, manifest $$expected)"; status=1; \
	    else \
	        echo "check-base: $$level: $$file written from $$odb matches the released base"; \
	    fi; \
	done; \
	[ $$status = 0 ] && echo "check-base: PASS" || echo "check-base: FAIL, the rebuilt base is not the one in $(BASE_MANIFEST)"; \
	exit $$status

# A copy of the tile's final database with one logic cell moved by a site,
# on which check-base must stop and name the tile's DEF
base-bad-input:
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)/jet_tile
	BAD_SOURCE=$(BASE_TILE)/final.odb BAD_ODB=$(BASE_BAD)/jet_tile/final.odb \
	    $(OPENROAD) -log $(BASE_BAD)/move.log flow/base_bad_input.tcl > /dev/null || { tail -n 5 $(BASE_BAD)/move.log; exit 1; }
	@tail -n 1 $(BASE_BAD)/move.log
	@if $(MAKE) --no-print-directory check-base BASE_TILE=$(BASE_BAD)/jet_tile BASE_WORK=$(BASE_BAD)/check > $(BASE_BAD)/check-base.log 2>&1; then \
	    grep '^check-base:' $(BASE_BAD)/check-base.log; \
	    echo "base-bad-input: FAIL, check-base passed a tile with a moved cell"; exit 1; \
	elif grep -q '^check-base: jet_tile: jet_tile/jet_tile.def written from .* differs from the released base' $(BASE_BAD)/check-base.log; then \
	    grep '^check-base:' $(BASE_BAD)/check-base.log; \
	    echo "base-bad-input: PASS, check-base stopped on the moved cell"; \
	else \
	    tail -n 5 $(BASE_BAD)/check-base.log; \
	    echo "base-bad-input: FAIL, check-base failed without naming the tile's DEF"; exit 1; \
	fi
