# ---------------------------------------------------------------------------
# Makefile : jet finder flow, tests and continuous integration
# ---------------------------------------------------------------------------
SHELL    := /bin/bash
THREADS  ?= 6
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
	@flow/stamp.sh $@ $< flow/tile_floorplan.tcl constraints/jet_tile.func.sdc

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
	    flow/delay_cells.tcl flow/scale_spef.py constraints/jet_finder.func.sdc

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
pictures: $(TILE)/final.odb $(TOP)/final.odb
	convert $(TILE)/final.png -resize 500x -colors 64 runs/jet_tile_final.png
	convert $(TOP)/final.png -resize 900x -colors 64 runs/jet_finder_final.png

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
	HANDOFF_DIR=$(HANDOFF) HANDOFF_TILE=$(HANDOFF_TILE) HANDOFF_TOP=$(HANDOFF_TOP) tclsh flow/handoff_manifest.tcl
	$(MAKE) handoff-eco

# The ECO top's views, with a manifest of their own beside release 1.0's.
# The ECO keeps the top's name, so its GDS and netlist hold jet_finder.
HANDOFF_ECO ?= build/handoff_eco

.PHONY: handoff-eco
handoff-eco:
	rm -rf $(HANDOFF_ECO)
	@status=0; \
	for file in $(addprefix $(ECO)/,final.odb final.gds final.v final_slow.spef final.spef final_fast.spef); do \
	    [ -s $$file ] || { echo "handoff-eco: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF_ECO)/jet_finder_eco
	cp $(ECO)/final.gds       $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco.gds
	cp $(ECO)/final.v         $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco.v
	cp $(ECO)/final_slow.spef $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco_slow.spef
	cp $(ECO)/final.spef      $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco_typ.spef
	cp $(ECO)/final_fast.spef $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco_fast.spef
	cp constraints/jet_finder.func.sdc  $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco.func.sdc
	cp constraints/jet_finder.shift.sdc $(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco.shift.sdc
	mkdir -p build/eco
	TOP_FINAL_ODB=$(ECO)/final.odb TOP_LEF=$(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco.lef \
	    $(OPENROAD) -log build/eco/handoff_top_views.log flow/top_views.tcl > /dev/null
	CHECK_ODB=$(ECO)/final.odb PIN_REPORT=$(HANDOFF_ECO)/jet_finder_eco/jet_finder_eco_pin_offsets.rpt \
	    $(OPENROAD) flow/report_pin_offsets.tcl
	HANDOFF_DIR=$(HANDOFF_ECO) HANDOFF_LEVELS=jet_finder_eco HANDOFF_TOP=$(ECO) tclsh flow/handoff_manifest.tcl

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
# Energy-bin ECO on the released top (release 1.1)
# ---------------------------------------------------------------------------
# Release 1.0's RTL and scripts stay as they are. The ECO's RTL, model, case
# and testbench changes are a patch that eco-source applies to a copy, and
# the ECO stages start from the top's final database of release 1.0.
ECO       := build/jet_finder_eco
ECO_SRC   := build/eco/src
ECO_PATCH := eco/energy_bins.patch
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_ENV   := $(TOP_LATE_ENV) ECO_DIR=$(ECO) TOP_ECO_ODB=$(ECO)/repaired.odb TOP_REPORT_DIR=$(ECO)
# The D pins whose cones change: table_addr[2:0] of each lane and the STATUS
# read data bit
ECO_REGISTERS := $(foreach lane,0 1 2 3 4 5 6 7,$(foreach bit,0 1 2,'lane[$(lane)].u_calib.table_addr[$(bit)]$$_DFF_P_')) \
                 's_axi_rdata[1]$$_DFFE_PP_'

.PHONY: eco-source eco-check eco-synth eco-cones eco-edit eco-repair eco-finish eco eco-bad-input eco-old-cases function-eco eco-checks eco-picture eco-prediction

# The copy is replaced only when its content changes, so that a sign-off run
# that reads it is never left without it.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests $(ECO_SRC).new/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC).new < $(ECO_PATCH)
	if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	    rm -rf $(ECO_SRC).new; \
	else \
	    rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	fi

# The patch applies without fuzz, and the patched model writes exactly the
# patched cases
eco-check: eco-source
	cd $(ECO_SRC) && python3 model/check_model.py
	rm -rf build/eco/cases
	cd $(ECO_SRC) && python3 model/make_cases.py $(CURDIR)/build/eco/cases
	diff -r -x README.rst build/eco/cases $(ECO_SRC)/tests/cases

$(ECO)/synth.stamp: eco-source FORCE
	@flow/stamp.sh $@ $(ECO_RTL) $(ECO_SRC)/rtl/jet_tile.v flow/synth.tcl flow/launch_flops.v

$(ECO)/cones.stamp: $(ECO)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/eco_cones.py

$(ECO)/edit.stamp: $(ECO)/cones.tcl $(TOP)/final.odb FORCE
	@flow/stamp.sh $@ $(ECO)/cones.tcl $(TOP)/final.odb flow/eco_edit.tcl flow/detail_route.tcl

$(ECO)/repair.stamp: $(ECO)/edit.odb FORCE
	@flow/stamp.sh $@ $< $(ECO)/edit_nets.txt flow/extract.tcl flow/eco_repair.tcl flow/eco_timing.tcl flow/detail_route.tcl \
	    flow/scale_spef.py constraints/jet_finder.func.sdc

$(ECO)/finish.stamp: $(ECO)/repaired.odb $(TILE)/final.gds FORCE
	@flow/stamp.sh $@ $< $(TILE)/final.gds flow/top_finish.tcl flow/eco_routed.tcl flow/write_gds.py flow/scale_spef.py \
	    constraints/jet_finder.func.sdc

eco-synth: $(ECO)/synth.v
$(ECO)/synth.v: $(ECO)/synth.stamp
	DESIGN=jet_finder BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" BLACKBOX_FILES=$(ECO_SRC)/rtl/jet_tile.v \
	    $(TIMER) -o $(ECO)/synth.time yosys -q -l $(ECO)/synth.log -c flow/synth.tcl

# Cones of the changed registers in the patched netlist
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
eco-cones: $(ECO)/cones.tcl
$(ECO)/cones.tcl: $(ECO)/cones.stamp
	yosys -q -l $(ECO)/cones.log -p "read_liberty -lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_liberty -lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_liberty -lib $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_verilog -lib $(ECO_SRC)/rtl/jet_tile.v; read_verilog $(ECO)/synth.v; hierarchy -top jet_finder; write_json $(ECO)/synth.json"
	python3 flow/eco_cones.py $(ECO)/synth.json $@ $(ECO_REGISTERS)

# Copy, sweep, place and route on release 1.0's final database
eco-edit: $(ECO)/edit.odb
$(ECO)/edit.odb: $(ECO)/edit.stamp
	$(ECO_ENV) ECO_START_ODB=$(TOP)/final.odb ECO_CONES=$(ECO)/cones.tcl \
	    $(TIMER) -o $(ECO)/edit.time $(OPENROAD) -log $(ECO)/edit.log flow/eco_edit.tcl

# One round of extraction and repair, then the routes of its changes
eco-repair: $(ECO)/repaired.odb
$(ECO)/repaired.odb: $(ECO)/repair.stamp
	EXTRACT_ODB=$(ECO)/edit.odb EXTRACT_SPEF=$(ECO)/edit THREADS=$(THREADS) \
	    $(OPENROAD) -log $(ECO)/extract.log flow/extract.tcl
	$(ECO_ENV) $(TIMER) -o $(ECO)/repair.time $(OPENROAD) -log $(ECO)/repair.log flow/eco_repair.tcl

# Fill, views and GDS as the top's finish stage, then the routed slack
eco-finish: $(ECO)/final.odb
$(ECO)/final.odb $(ECO)/final.gds &: $(ECO)/finish.stamp
	$(ECO_ENV) $(TIMER) -o $(ECO)/finish.time $(OPENROAD) -log $(ECO)/finish.log flow/top_finish.tcl
	$(ECO_ENV) $(OPENROAD) -log $(ECO)/routed.log flow/eco_routed.tcl

# The first round of the top's timing ECO timed against its own routed
# result, on the databases of release 1.0 (design review, finding F2)
eco-prediction:
	mkdir -p build/eco/prediction
	ECO_DESIGN=jet_finder ECO_BUILD_DIR=build/eco/prediction ECO_IN_ODB=$(TOP)/routed.odb ECO_SPEF=$(TOP)/eco_1 \
	    ROUTED_SPEF=$(TOP)/eco_2 THREADS=$(THREADS) TILE_SLOW_LIB=$(CURDIR)/$(TILE)/views/jet_tile_slow.lib \
	    TILE_FAST_LIB=$(CURDIR)/$(TILE)/views/jet_tile_fast.lib \
	    $(OPENROAD) -log build/eco/prediction/prediction.log flow/eco_prediction.tcl

# Committed picture of the ECO top, new cells in red and removed ones in cyan
eco-picture: $(ECO)/final.odb
	ECO_DIR=$(ECO) ECO_START_ODB=$(TOP)/final.odb ECO_PICTURE=runs/jet_finder_eco_changes.png \
	    $(OPENROAD) -log $(ECO)/picture.log flow/eco_picture.tcl

# The committed except list of the ECO's configuration equals the edit's
eco: $(ECO)/final.odb
	diff $(ECO)/removed.toml signoff/jet_finder_eco.removed.toml

# The ECO's bench fails on release 1.0's cases, which shows that it reads
# the patched cases of the copy
eco-old-cases: eco-source
	mkdir -p build/eco/old
	sed 's#+cases=build/eco/src/tests/cases#+cases=tests/cases#; s#"build/eco/src/tests/cases"#"tests/cases"#' \
	    designs/jet_finder_eco.json > build/eco/old/jet_finder_eco_old.json
	sed 's#^design *= "designs/jet_finder_eco.json"#design         = "build/eco/old/jet_finder_eco_old.json"#' \
	    signoff/jet_finder_eco.toml > build/eco/old/jet_finder_eco_old.toml
	grep -q 'build/eco/old/jet_finder_eco_old.json' build/eco/old/jet_finder_eco_old.toml
	! grep -q 'build/eco/src/tests/cases' build/eco/old/jet_finder_eco_old.json
	! $(SIGNOFF) build/eco/old/jet_finder_eco_old.toml --only design,bench --out build/so/jet_finder_eco.old_cases \
	    > build/eco/old/signoff.log
	grep -q '^PASS  design' build/eco/old/signoff.log
	grep -q 'fail run/.*BENCH FAIL, after: ERROR cycle [0-9]*: word [0-9]* .* expected [0-9a-f]* seen' build/eco/old/signoff.log
	@echo "eco-old-cases: the ECO's bench fails on release 1.0's cases, as it must"

# The edit stops before it changes anything when a cone names a register
# that the database does not hold
eco-bad-input: $(TOP)/placed.odb
	mkdir -p build/eco/bad
	printf '%s\n' 'set eco_cones [list [dict create group lane0 outputs {{{lane[0].u_calib.no_such_register} D n1}} inputs {} cells {}]]' \
	    > build/eco/bad/cones.tcl
	! $(ECO_ENV) ECO_DIR=build/eco/bad ECO_START_ODB=$(TOP)/placed.odb ECO_CONES=build/eco/bad/cones.tcl \
	    $(OPENROAD) flow/eco_edit.tcl > build/eco/bad/edit.out 2>&1
	grep -q 'eco_edit: instance lane\[0\].u_calib.no_such_register is not in the database' build/eco/bad/edit.out
	@echo "eco-bad-input: the edit stopped on the missing register, as it must"

function-eco: eco-source
	$(SIGNOFF) signoff/jet_finder_eco.toml --only lock,design,bench --out build/so/jet_finder_eco.function

# The project's checks on the ECO's database
eco-checks:
	@[ -d $(ECO_SRC)/rtl ] || { echo "eco-checks: no copy at $(ECO_SRC), run make eco-source"; exit 1; }
	@status=0; \
	$(MAKE) fourstate RTL_DIR=$(ECO_SRC)/rtl FOURSTATE_OUT=build/fourstate_eco || status=1; \
	$(MAKE) scan-top UNSTITCHED=0 SCAN_TOP_NETLIST=$(ECO)/final.v SCAN_OUT=build/scan_eco || status=1; \
	$(MAKE) flat-timing FLAT_OUT=build/flat_eco FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TOP_SPEF='$(ECO)/final_%.spef' || status=1; \
	$(MAKE) tile-model FLAT_OUT=build/flat_eco || status=1; \
	$(MAKE) check-layout LAYOUT_TOP_ODB=$(ECO)/final.odb || status=1; \
	$(MAKE) pin-offsets PIN_ODB=$(ECO)/final.odb PIN_REPORT=$(ECO)/pin_offsets.rpt || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Full sign-off of both levels
# ---------------------------------------------------------------------------
# Every level to GDS and the energy-bin ECO, then the sign-off command on
# each configuration and the project's own checks, on the ECO's database
# too. Each step runs even when an earlier one fails, and the target fails
# if any did. The top is built in a second pass, once the tile's final
# database exists, so that its views come from the routed tile.
SIGNOFF_STEPS := fourstate scan-tile scan-top flat-timing tile-model check-layout pin-offsets

signoff:
	$(MAKE) tile-finish
	$(MAKE) tile-views top-finish
	$(MAKE) eco
	$(MAKE) power-sources handoff
	@status=0; \
	$(SIGNOFF) signoff/jet_tile.toml --out build/so/jet_tile.full || status=1; \
	$(SIGNOFF) signoff/jet_finder.toml --out build/so/jet_finder.full || status=1; \
	$(SIGNOFF) signoff/jet_finder_eco.toml --out build/so/jet_finder_eco.full || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step PIN_ODB=$(TOP)/final.odb UNSTITCHED=0 || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	$(MAKE) eco-checks || { echo "signoff: eco-checks failed"; status=1; }; \
	exit $$status

ci: check-model cases check-lanes fourstate function-top function-tile coverage-top coverage-tile mutants-top mutants-tile tile early-tile top-synth early-top check-sram-resets top check-floorplan check-supplies pin-offsets \
    eco-check function-eco eco-old-cases eco-bad-input
