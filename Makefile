# Calicut-MUD build

PROJECT := $(CURDIR)
LEVEL ?= mud_slice
REV ?= base
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD ?= $(PROJECT)/build
WORK ?= $(BUILD)/$(LEVEL)-$(REV)
RESULTS = $(WORK)/results/asap7/$(LEVEL)/$(REV)
STAMPS = $(WORK)/stamps

# Revisions: the final revision is the base RTL with the patches in eco/ applied to a copy
ifeq ($(REV),base)
RTL_ROOT ?= $(PROJECT)/rtl
else
RTL_ROOT ?= $(BUILD)/rtl-$(REV)
endif

# Slice views for the top: planned abstracts until the slice is routed, then the slice's own
SLICE_VIEWS ?= planned
ifeq ($(SLICE_VIEWS),planned)
SLICE_VIEW_DIR = $(BUILD)/planned-$(REV)
else ifeq ($(SLICE_VIEWS),early)
SLICE_VIEW_DIR = $(BUILD)/mud_slice-$(REV)/views-early
else
SLICE_VIEW_DIR = $(BUILD)/mud_slice-$(REV)/views
endif

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin; SDF and ICG cells are placed only by the scan swap and the RTL.
# Synthesis maps to LVT alone, so that SLVT cells come only from timing repair and stay under a quarter of the cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

FLOW_SDC = $(WORK)/$(LEVEL).flow.sdc

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk PROJECT=$(PROJECT) RTL_ROOT=$(RTL_ROOT) FLOW_SDC_FILE=$(FLOW_SDC) \
  SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) WORK_HOME=$(WORK) FLOW_VARIANT=$(REV) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

# The top reads the slice as a black box, from its views
# (the final revision's copy is made by make itself, so its stamp sums the sources and the patches that make it)
RTL_FILES = $(wildcard $(if $(filter base,$(REV)),$(RTL_ROOT),rtl)/common/*.sv \
  $(if $(filter base,$(REV)),$(RTL_ROOT),rtl)/$(if $(filter mud_slice,$(LEVEL)),slice,top)/*.sv) \
  $(if $(filter base,$(REV)),,$(wildcard eco/*.patch))
FLOW_FILES = flow/common.mk flow/set_rc.tcl flow/$(LEVEL)/config.mk
LOG_CHECK = $(PYTHON) scripts/check_flow_log.py $(WORK)/logs/asap7/$(LEVEL)/$(REV)

# Content stamps: each stage depends on a list of its inputs' checksums, which is rewritten only when the content
# changes, so that a fresh checkout over a kept build folder reruns only the stages whose inputs differ. A SPEF
# file is summed without its *DATE line, since sign-off's extraction writes the same wires with a new date.
define sum_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE %.spef,$^) && \
	  $(foreach f,$(filter %.spef,$^),grep -v '^\*DATE ' $(f) | sha256sum | sed 's|-$$|$(f)|' &&) true; } \
	  | sed 's| $(BUILD)/| build/|; s| $(PROJECT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL)-$(REV): inputs of $(basename $(@F)) changed"; fi
endef

# The top's layout for the checks below: the revision's own, or its engineering change with TOP_VARIANT=REV_eco
TOP_VARIANT ?= $(REV)
TOP_NETLIST = $(BUILD)/calicut_mud-$(REV)/results/asap7/calicut_mud/$(TOP_VARIANT)/6_final.v

# Scan shift through every chain of the routed netlists, and a netlist with chain 16 cut, which must fail
scan-shift:
	tests/scan/run_scan_shift.sh --rev $(REV) --top-netlist $(TOP_NETLIST)

scan-shift-rejected:
	if tests/scan/run_scan_shift.sh --rev $(REV) --top-netlist $(TOP_NETLIST) --level calicut_mud --break 16 \
	    > $(BUILD)/scan-break.log 2>&1; then \
	  echo "run_scan_shift passed a cut chain"; exit 1; \
	fi
	grep "SCAN SHIFT FAIL: 1 chains" $(BUILD)/scan-break.log
	echo "run_scan_shift rejects a cut chain, as it must"

# Equivalence of the LLR port's output stage with the skid buffer as first committed, and the cone of llr_ready,
# then a broken copy of the stage, which must fail
SKID_SLICE_LIB = $(BUILD)/planned-$(REV)/mud_slice_slow.lib
prove-skid: $(BUILD)/planned-$(REV)/mud_slice.lef
	tests/formal/prove_skid.sh --out $(BUILD)/formal-skid --slice-lib $(SKID_SLICE_LIB)
	if tests/formal/prove_skid.sh --break --out $(BUILD)/formal-skid-broken --slice-lib $(SKID_SLICE_LIB) \
	    > $(BUILD)/formal-skid-broken.log 2>&1; then \
	  echo "prove_skid passed a broken skid buffer"; exit 1; \
	fi
	grep "prove_skid: port_common FAIL" $(BUILD)/formal-skid-broken.log
	grep "port_cone: FAIL llr_ready reaches ICGx2_ASAP7_75t_L pin ENA" $(BUILD)/formal-skid-broken.log
	echo "prove_skid rejects a broken skid buffer, as it must"

# The preamble power tree's step, under which a surviving mutant is equivalent, and the mutant moved to a bit that
# matters, which must fail
prove-power-tree:
	tests/formal/prove_power_tree.sh --out $(BUILD)/formal-power-tree
	if tests/formal/prove_power_tree.sh --break --out $(BUILD)/formal-power-tree-broken \
	    > $(BUILD)/formal-power-tree-broken.log 2>&1; then \
	  echo "prove_power_tree passed a mutant that matters"; exit 1; \
	fi
	echo "prove_power_tree rejects the mutant at bit 20, as it must"

# Flat timing of the top with its slices from signoff's netlists and parasitics, one sta session a mode and corner
flat-timing:
	FLAT_REV=$(REV) FLAT_TOP_DIR=build/signoff/calicut_mud-$(TOP_VARIANT) NUM_CORES=$(NUM_CORES) scripts/flat_timing.sh

# Damaged copies that the layout checks must reject
REJECTED = sram utilization slvt pin wire icg no-tree

.PHONY: FORCE grt scan-shift scan-shift-rejected prove-skid prove-power-tree flat-timing early-views eco eco-clean synth floorplan globalplace place cts route final abstract planned check-layout check-clock timing signoff ci ci-bench-slice ci-bench-top ci-slice ci-slice-placed ci-slice-layout ci-slice-early ci-top bad-layout-rejected bad-top-layout-rejected frozen-rejected \
  $(addprefix rejected-,$(REJECTED)) clean
synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
cts: $(STAMPS)/cts
route: $(STAMPS)/route
final: $(STAMPS)/final
abstract: $(STAMPS)/abstract

# Final revision sources
$(BUILD)/rtl-final/.done: $(wildcard rtl/*/*.sv) $(wildcard eco/*.patch)
	rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl/common rtl/slice rtl/top $(@D)/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -d $(@D) -p2 < $$patch || exit 1; done
	touch $@

# Planned slice views for the top
planned: $(BUILD)/planned-$(REV)/mud_slice.lef
$(BUILD)/planned-$(REV)/mud_slice.lef: scripts/slice_abstract.py scripts/slice_pins.py rtl/slice/mud_slice.sv
	mkdir -p $(@D)
	$(PYTHON) scripts/slice_abstract.py --rtl $(RTL_ROOT)/slice/mud_slice.sv --out $(@D)

# Flow constraints: the level's SDC with scan_en and test_mode left free
$(FLOW_SDC): constraints/$(LEVEL).sdc
	mkdir -p $(@D)
	(echo "set sdc_mode flow"; cat $<) > $@

# Synthesis
$(STAMPS)/synth.sum: FORCE $(if $(filter final,$(REV)),$(BUILD)/rtl-final/.done) $(RTL_FILES) $(FLOW_FILES) $(FLOW_SDC) \
    $(if $(filter calicut_mud,$(LEVEL)),$(SLICE_VIEW_DIR)/mud_slice.lef $(wildcard $(SLICE_VIEW_DIR)/*.lib))
	$(sum_inputs)

$(STAMPS)/synth: $(STAMPS)/synth.sum
	rm -rf $(RESULTS)/1_* $(WORK)/logs/asap7/$(LEVEL)/$(REV)/1_*
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(@D) && touch $@

# Floorplan, macros, pins, scan swap, taps and power grid
$(STAMPS)/floorplan.sum: FORCE flow/$(LEVEL)/floorplan.mk flow/fold_constants.tcl scripts/$(LEVEL)_floorplan.tcl scripts/slice_pins.py \
    flow/$(LEVEL)/pdn.tcl flow/scan_swap.tcl flow/flow_checks.tcl
	$(sum_inputs)

$(STAMPS)/floorplan: $(STAMPS)/synth $(STAMPS)/floorplan.sum
	$(PYTHON) scripts/slice_pins.py --rtl $(RTL_ROOT)/slice/mud_slice.sv --out $(RESULTS)/slice_pins.txt
	$(ORFS) do-floorplan
	$(LOG_CHECK) 2_
	touch $@

# Global placement and scan stitching, then resizing and detailed placement
PLACE_HOOKS = flow/global_place_post.tcl flow/scan_stitch.tcl flow/flow_checks.tcl
globalplace: $(STAMPS)/globalplace
$(STAMPS)/globalplace.sum: FORCE $(PLACE_HOOKS)
	$(sum_inputs)

$(STAMPS)/globalplace: $(STAMPS)/floorplan $(STAMPS)/globalplace.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(LOG_CHECK) 3_
	touch $@

$(STAMPS)/place: $(STAMPS)/globalplace
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LOG_CHECK) 3_
	touch $@

# Floorplan, scan and routing targets on a placed or routed database (ODB defaults to the detailed placement).
# STAGE=place asks for the placement targets alone; otherwise the clock at the slice boundary is checked too,
# and a database without a clock tree or routing fails. Utilization is held on PLACED_ODB: ODB itself at
# STAGE=place, else the detailed placement in ODB's folder, or for an engineering change (REV_eco) in its
# revision's folder, since the change starts from the routed database and has no placement stage of its own.
ODB ?= $(RESULTS)/3_place.odb
STAGE ?= route
PLACED_ODB ?= $(if $(filter place,$(STAGE)),$(ODB),$(patsubst %_eco/,%/,$(dir $(ODB)))3_place.odb)
check-layout:
	status=0; \
	LEVEL=$(LEVEL) REV=$(REV) STAGE=$(STAGE) ODB=$(ODB) PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/$(LEVEL)/floorplan.mk \
	  openroad -no_init -exit scripts/check_layout.tcl || status=1; \
	$(if $(filter place,$(STAGE)),,$(MAKE) --no-print-directory check-clock LEVEL=$(LEVEL) REV=$(REV) ODB=$(ODB) || status=1;) \
	exit $$status

# Clock at the slice boundary, one corner a session: the slice's insertion delay from its own database, then
# at the top the eight slice clock pins against the top's registers
# The slice whose views the top was built on, as make abstract names it, else the engineering change
BUILT_VIEW_VARIANT = $(or $(shell cat $(BUILD)/mud_slice-$(REV)/views/variant 2>/dev/null),$(VIEW_VARIANT))
SLICE_ODB ?= $(BUILD)/mud_slice-$(REV)/results/asap7/mud_slice/$(BUILT_VIEW_VARIANT)/6_final.odb
INSERTION_DIR = $(BUILD)/clock-$(REV)
check-clock: $(FLOW_SDC)
ifeq ($(LEVEL),calicut_mud)
	$(MAKE) --no-print-directory check-clock LEVEL=mud_slice REV=$(REV) ODB=$(SLICE_ODB)
endif
	mkdir -p $(INSERTION_DIR)
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner STAGE=$(STAGE) CHECK_ODB=$(abspath $(ODB)) \
	    INSERTION_FILE=$(INSERTION_DIR)/mud_slice_$$corner.txt $(if $(filter mud_slice,$(LEVEL)),MUD_NO_DRIVER=1) \
	    RUN_SCRIPT=$(PROJECT)/scripts/check_clock_boundary.tcl RUN_LOG_NAME_STEM=check_clock_$$corner run || status=1; \
	done; \
	exit $$status

# Timing at a saved stage (TIMING_STAGE: 3_place, 4_cts, 5_1_grt and so on), both corners
TIMING_STAGE ?= 3_place
timing:
	$(ORFS) TIMING_STAGE=$(TIMING_STAGE) RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) run

# Clock tree and timing repair
$(STAMPS)/cts.sum: FORCE flow/cts_pre.tcl flow/cts_post.tcl flow/clock_arrival.tcl flow/top_clock_tree.tcl \
    $(if $(filter calicut_mud,$(LEVEL)),$(SLICE_VIEW_DIR)/mud_slice_slow.insertion)
	$(sum_inputs)

$(STAMPS)/cts: $(STAMPS)/place $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(LOG_CHECK) 4_
	touch $@

# Routing
$(STAMPS)/route.sum: FORCE flow/$(LEVEL)/config.mk $(wildcard flow/$(LEVEL)/grt_pre.tcl)
	$(sum_inputs)

# The global route is its own target, so that detailed routing starts from the one that was judged. Detailed
# routing runs to the router's own end at both levels, alone on the machine. (Run top-base-r16's route was capped
# after iteration 7: it held 52 M3 faults against the grid's via pads at iterations 6 and 7, and its first
# stubborn-tile iteration took 25 GB; the pads are now 106 nm, not 496 nm.)
ROUTE_END_ITERATION ?=
grt: $(RESULTS)/5_1_grt.odb
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb
	$(ORFS) $(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(LOG_CHECK) 5_
	touch $@

# Fill, parasitics, reports and GDS
$(STAMPS)/final.sum: FORCE flow/final_pre.tcl
	$(sum_inputs)

$(STAMPS)/final: $(STAMPS)/route $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds
	touch $@

# Engineering change on the routed database (flow/eco*.tcl, settings in flow/eco.mk). It reads the level's
# 6_final.odb with sign-off's parasitics of it, and writes the flow variant REV_eco: the changes (6_0_eco.odb),
# the detailed route of the changed nets (6_1_fill.odb), ORFS's final report and GDS, and the timing of the result
# on its extracted wires. A route that leaves held nets in a violation lists them, and the next attempt, in a new
# session, routes them too. The database that it starts from is neither written nor rebuilt here, so the flow's
# own stages keep their database; build and sign off the level first.
include flow/eco.mk
ECO_VARIANT = $(REV)_eco
ECO_RESULTS = $(WORK)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_PARASITICS = $(addprefix $(ECO_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_ROUTE_CORES) ECO_SDC=$(PROJECT)/constraints/$(LEVEL).func.sdc
eco: $(STAMPS)/eco-timing
$(STAMPS)/eco.sum: FORCE flow/eco.tcl flow/eco_common.tcl flow/eco_plan.tcl flow/eco_spread.tcl \
    flow/clock_arrival.tcl flow/eco_route.tcl flow/eco.mk \
    constraints/$(LEVEL).func.sdc constraints/$(LEVEL).sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_PARASITICS)
	$(sum_inputs)

# The parasitics must be sign-off's of this very database, whose checksum its report lists
$(STAMPS)/eco: $(STAMPS)/eco.sum
	grep -q $$(sha256sum < $(RESULTS)/6_final.odb | cut -c1-64) $(ECO_SIGNOFF_DIR)/report.json || \
	  { echo "eco: $(ECO_SIGNOFF_DIR) is the sign-off of another database"; exit 1; }
	rm -rf $(ECO_RESULTS) $(addsuffix /asap7/$(LEVEL)/$(ECO_VARIANT),$(addprefix $(WORK)/,logs reports objects))
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(if $(ECO_SPREAD_TARGET),$(ECO_ORFS) CORNERS="slow typical fast" ECO_SOURCE_DB=$(RESULTS)/6_final.odb \
	  ECO_SPEF="slow $(word 1,$(ECO_PARASITICS)) typical $(word 2,$(ECO_PARASITICS)) fast $(word 3,$(ECO_PARASITICS))" \
	  RUN_SCRIPT=$(PROJECT)/flow/eco_plan.tcl RUN_LOG_NAME_STEM=6_0_eco_plan run)
	$(ECO_ORFS) CORNERS="slow typical fast" ECO_SOURCE_DB=$(RESULTS)/6_final.odb \
	  ECO_SPEF="slow $(word 1,$(ECO_PARASITICS)) typical $(word 2,$(ECO_PARASITICS)) fast $(word 3,$(ECO_PARASITICS))" \
	  RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  listed=$$(cat $(ECO_RESULTS)/6_0_eco_release.tcl 2>/dev/null | sha256sum); \
	  $(ECO_ORFS) RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt run && break; \
	  [ "$$listed" != "$$(cat $(ECO_RESULTS)/6_0_eco_release.tcl 2>/dev/null | sha256sum)" ] || exit 1; \
	  [ $$attempt -lt $(ECO_ROUTE_ATTEMPTS) ] || exit 1; \
	done
	$(if $(filter full,$(ECO_ROUTE_MODE)),,$(eco_clean))
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	touch $@

# Cleaning passes on the routed change (flow/eco_route.tcl): each checks the layout with the router's checker and
# routes the nets in its faults again, until a pass finds none. A pass that stops on a held net in a violation
# lists it for the next one.
define eco_clean
	for pass in $$(seq $(ECO_CLEAN_PASSES)); do \
	  rm -f $(ECO_RESULTS)/6_0_eco_clean.txt; \
	  listed=$$(cat $(ECO_RESULTS)/6_0_eco_clean_release.tcl 2>/dev/null | sha256sum); \
	  if ! $(ECO_ORFS) ECO_ROUTE_MODE=clean ECO_SOURCE_DB=$(RESULTS)/6_final.odb RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_clean_$$pass run; then \
	    [ "$$listed" != "$$(cat $(ECO_RESULTS)/6_0_eco_clean_release.tcl 2>/dev/null | sha256sum)" ] || exit 1; \
	  elif [ "$$(cat $(ECO_RESULTS)/6_0_eco_clean.txt)" = 0 ]; then \
	    break; \
	  fi; \
	  [ $$pass -lt $(ECO_CLEAN_PASSES) ] || { echo "eco: faults left after $(ECO_CLEAN_PASSES) cleaning passes"; exit 1; }; \
	done
endef

# The cleaning passes, final report, GDS and timing again on a change that is built, when only the cleaning
# changed; the stamps still call for the whole stage on the next make eco
eco-clean:
	$(eco_clean)
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) CORNERS="slow typical fast" RUN_SCRIPT=$(PROJECT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_2_eco_timing run

# Timing of the change on its extracted wires, at the three corners
$(STAMPS)/eco-timing.sum: FORCE flow/eco_timing.tcl flow/eco_common.tcl
	$(sum_inputs)

$(STAMPS)/eco-timing: $(STAMPS)/eco $(STAMPS)/eco-timing.sum
	$(ECO_ORFS) CORNERS="slow typical fast" RUN_SCRIPT=$(PROJECT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_2_eco_timing run
	touch $@

# Slice views, one corner a session, without the port drivers
$(STAMPS)/abstract.sum: FORCE flow/write_views.tcl flow/clock_arrival.tcl
	$(sum_inputs)

# The views come from the engineering change (VIEW_VARIANT = REV_eco), which repairs on the routed database what
# the slice's sign-off found; VIEW_VARIANT=REV writes them from the flow's own route.
VIEW_VARIANT ?= $(ECO_VARIANT)
VIEW_STAMP = $(if $(filter $(ECO_VARIANT),$(VIEW_VARIANT)),eco-timing,final)
$(STAMPS)/abstract: $(STAMPS)/$(VIEW_STAMP) $(STAMPS)/abstract.sum
	rm -rf $(WORK)/views
	mkdir -p $(WORK)/views
	for corner in slow typical fast; do \
	  $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) MUD_NO_DRIVER=1 CORNERS=$$corner VIEWS_DIR=$(WORK)/views \
	    RUN_SCRIPT=$(PROJECT)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done
	cp $(WORK)/results/asap7/$(LEVEL)/$(VIEW_VARIANT)/6_final.gds $(WORK)/views/$(LEVEL).gds
	echo $(VIEW_VARIANT) > $(WORK)/views/variant
	touch $@

# Early slice views from the global route, for a top that starts before the slice is routed; the GDS is copied
# in once the slice has one. A global route older than the clock tree is redone first, so that the views never
# come from an earlier run's database (they once did: the slice's r7 route under r8's tree).
early-views: $(STAMPS)/early-views
$(RESULTS)/5_1_grt.odb: $(STAMPS)/cts $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt
	$(LOG_CHECK) 5_1

$(STAMPS)/early-views: flow/write_views.tcl flow/clock_arrival.tcl $(RESULTS)/5_1_grt.odb
	mkdir -p $(WORK)/views-early
	for corner in slow typical fast; do \
	  $(ORFS) MUD_NO_DRIVER=1 CORNERS=$$corner VIEW_STAGE=5_1_grt VIEWS_DIR=$(WORK)/views-early \
	    RUN_SCRIPT=$(PROJECT)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_early_views_$$corner run || exit 1; \
	done
	touch $@

# Continuous integration: benches and mutants, the slice through detailed placement, early sign-off on both levels
# and the layout targets, which must also reject a slice with a misplaced SRAM. CI builds in folders of its own,
# so that a local 'make ci' leaves the flow's databases alone, and places the slice without the timing- and
# routability-driven modes, which took 8 of its 11 minutes of global placement (the clean-clone CI of a22ed2f ran
# 971 s, later ones up to 1,700 s with the flow beside them): the checks that CI runs on it judge floorplan, scan,
# pins and layers, not timing. They read the detailed placement, since global placement may leave a cell's centre
# on an SRAM, which legalization moves off (seen once without those modes).
# BUILD must lie inside the repository, because signoff takes paths from its root.
BUILD_PATH = $(patsubst $(PROJECT)/%,%,$(BUILD))
SLICE_WORK = $(BUILD)/ci/mud_slice-base
SLICE_PLACED = $(BUILD_PATH)/ci/mud_slice-base/results/asap7/mud_slice/base/3_place.odb
TOP_SYNTH = $(BUILD_PATH)/ci/calicut_mud-base/results/asap7/calicut_mud/base/1_2_yosys.v
CI_SLICE = LEVEL=mud_slice REV=base WORK=$(SLICE_WORK)
ci: ci-bench-slice ci-bench-top ci-slice ci-top

ci-bench-slice:
	signoff run signoff/mud_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-mud_slice

ci-bench-top:
	signoff run signoff/calicut_mud.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-calicut_mud

# The slice's checks run side by side once it is placed
ci-slice: ci-slice-layout ci-slice-early bad-layout-rejected

ci-slice-placed:
	$(MAKE) place $(CI_SLICE) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# A target that the placed slice misses fails CI unless signoff/pending lists it, under the key given here. CI's
# placement reads 54.1% utilization against the base's band of 50 to 54%, where the flow's placement of slice r12
# reads 52.6%. Its resize step leaves more and larger buffers (4,788 of 784 um2 against 3,554 of 323 um2 in a trial
# that had removed the synthesis buffers first). The same log with no miss listed must fail.
LISTED_LAYOUT_MISSES = utilization=ci_slice_utilization
ci-slice-layout: ci-slice-placed
	$(MAKE) check-layout $(CI_SLICE) STAGE=place ODB=$(SLICE_PLACED) > $(SLICE_WORK)/check-layout.log 2>&1; \
	  cat $(SLICE_WORK)/check-layout.log
	$(PYTHON) scripts/listed_misses.py $(SLICE_WORK)/check-layout.log signoff/pending $(LISTED_LAYOUT_MISSES)
	if grep -q "check_layout: FAIL" $(SLICE_WORK)/check-layout.log; then \
	  if $(PYTHON) scripts/listed_misses.py $(SLICE_WORK)/check-layout.log signoff/pending; then \
	    echo "listed_misses passed a log with unlisted misses"; exit 1; \
	  else echo "listed_misses rejects unlisted misses, as it must"; fi; \
	fi

ci-slice-early: ci-slice-placed
	signoff run signoff/mud_slice.toml --early $(SLICE_PLACED) --out build/signoff/ci-early-mud_slice

ci-top:
	$(MAKE) planned REV=base
	$(MAKE) synth LEVEL=calicut_mud REV=base SLICE_VIEWS=planned WORK=$(BUILD)/ci/calicut_mud-base
	signoff run signoff/calicut_mud.toml --early $(TOP_SYNTH) -D slice_views=$(BUILD_PATH)/planned-base \
	  --out build/signoff/ci-early-calicut_mud

# Everything from a clean checkout (scripts/release.sh): both revisions side by side, each with its slice first and
# then the top on the slice's own views, and a summary at the end (scripts/release_summary.py, also in
# build/release/summary.txt). A build stage that fails ends its revision; a check that fails is reported and the
# run goes on. Detailed routes take turns, on ROUTE_CORES threads, since the other revision is not routing then,
# and so do full sign-off runs, which meet at their routing checks if they start together; every other flow step
# runs on RELEASE_CORES threads and each sign-off run on SIGNOFF_CORES, so that a run repeats exactly. A run stopped
# with its session is started again the same way, and keeps the finished stages and the checks whose inputs are
# unchanged.
RELEASE_REVS ?= base final
RELEASE_CORES ?= 6
ROUTE_CORES ?= 10
SIGNOFF_CORES ?= 6
signoff:
	mkdir -p $(BUILD)/release
	status=0; \
	$(MAKE) -k -j2 $(addprefix release-,$(RELEASE_REVS)) NUM_CORES=$(RELEASE_CORES) ECO_ROUTE_CORES=$(ROUTE_CORES) \
	  || status=1; \
	$(PYTHON) scripts/release_summary.py $(BUILD) $(RELEASE_REVS) > $(BUILD)/release/summary.txt || status=1; \
	cat $(BUILD)/release/summary.txt; \
	echo "make signoff: status $$status"; \
	exit $$status

release-%:
	BUILD=$(BUILD) SIGNOFF_CORES=$(SIGNOFF_CORES) ROUTE_CORES=$(ROUTE_CORES) scripts/release.sh $*

# A damaged copy (DAMAGE, source, folder, level, revision) must fail check-layout on the named target
define reject
	DAMAGE=$(1) openroad -no_init -exit -python scripts/damage_layout.py $(2) $(3)/$(1).odb
	if $(MAKE) --no-print-directory check-layout LEVEL=$(4) REV=$(5) STAGE=place ODB=$(3)/$(1).odb > $(3)/$(1).log 2>&1; then \
	  echo "check_layout passed the damage $(1)"; exit 1; \
	fi
	grep "check_layout: FAIL $(6)" $(3)/$(1).log
	echo "check_layout rejects the damage $(1), as it must"
endef

# Damaged slices, on the placed slice of CI. The utilization damage is judged against the final revision's
# ceiling, which the undamaged slice meets.
bad-layout-rejected: $(addprefix rejected-,$(REJECTED))

rejected-sram: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,sram,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,base,macro places: .*expected MY)

rejected-utilization: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,utilization,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,final,utilization: .*over 56)

rejected-slvt: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,slvt,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,base,SLVT share: .*over 25%)

rejected-pin: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,pin,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,base,pin edges: .*out_valid is in the west half)

rejected-wire: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,wire,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,base,routed layers: .*in_valid reaches M8)

rejected-icg: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	$(call reject,icg,$(SLICE_PLACED),$(SLICE_WORK)/ci,mud_slice,base,clock gates: .*is not driven from scan_en)

rejected-no-tree: ci-slice-placed
	mkdir -p $(SLICE_WORK)/ci
	if $(MAKE) --no-print-directory check-clock $(CI_SLICE) ODB=$(SLICE_PLACED) > $(SLICE_WORK)/ci/no_tree.log 2>&1; then \
	  echo "check_clock_boundary passed a slice without a clock tree"; exit 1; \
	fi
	grep "check_clock_boundary: FAIL slice insertion delay: not run: no clock tree" $(SLICE_WORK)/ci/no_tree.log
	echo "check_clock_boundary rejects a slice without a clock tree, as it must"

# Damaged tops, on the top's detailed placement and its routed database, outside CI
TOP_RESULTS = $(BUILD)/calicut_mud-$(REV)/results/asap7/calicut_mud/$(REV)
TOP_DAMAGED = $(BUILD)/calicut_mud-$(REV)/damaged
TOP_PLACED ?= $(TOP_RESULTS)/3_place.odb
TOP_FINAL ?= $(TOP_RESULTS)/6_final.odb
bad-top-layout-rejected:
	mkdir -p $(TOP_DAMAGED)
	$(call reject,channel,$(TOP_PLACED),$(TOP_DAMAGED),calicut_mud,$(REV),channels: .*column 1 is 12.0 um)
	$(call reject,pin,$(TOP_PLACED),$(TOP_DAMAGED),calicut_mud,$(REV),pin edges: .*feed0_valid is on the east edge)
	DAMAGE=clock openroad -no_init -exit -python scripts/damage_layout.py $(TOP_FINAL) $(TOP_DAMAGED)/clock.odb
	if $(MAKE) --no-print-directory check-clock LEVEL=calicut_mud REV=$(REV) ODB=$(TOP_DAMAGED)/clock.odb > $(TOP_DAMAGED)/clock.log 2>&1; then \
	  echo "check_clock_boundary passed a slice clock pin on the clock port's net"; exit 1; \
	fi
	grep "check_clock_boundary: FAIL slice clock pins: .*earliest u_slice5" $(TOP_DAMAGED)/clock.log
	echo "check_clock_boundary rejects a slice clock pin on the clock port's net, as it must"
	DAMAGE=register-clock openroad -no_init -exit -python scripts/damage_layout.py $(TOP_FINAL) $(TOP_DAMAGED)/register-clock.odb
	if $(MAKE) --no-print-directory check-clock LEVEL=calicut_mud REV=$(REV) ODB=$(TOP_DAMAGED)/register-clock.odb \
	    > $(TOP_DAMAGED)/register-clock.log 2>&1; then \
	  echo "check_clock_boundary passed a register on the clock port's net"; exit 1; \
	fi
	grep "check_clock_boundary: FAIL top register clock spread: .*earliest u_merge_out" $(TOP_DAMAGED)/register-clock.log
	echo "check_clock_boundary rejects a register on the clock port's net, as it must"

# The final revision's [frozen] check on copies of the base's routed databases, each judged by a copy of the
# level's final configuration that points at it: a resized buffer must pass, and a pin moved along its edge, two
# pins swapped or a die cut by one site must fail. signoff refuses a start that equals the final layout, so the
# passing copy carries the resized buffer. [frozen] reads only the two layouts, so the slice's trial names the
# base's design description, which every checkout holds, and the top's reads the base slice's views, whose
# abstract has the same outline and pins.
FROZEN_DIR = $(BUILD_PATH)/final-cfg
FROZEN_SLICE_START ?= $(BUILD_PATH)/mud_slice-base/results/asap7/mud_slice/base/6_final.odb
FROZEN_TOP_START ?= $(BUILD_PATH)/calicut_mud-base/results/asap7/calicut_mud/base/6_final.odb
FROZEN_SLICE_VIEWS ?= $(BUILD_PATH)/mud_slice-base/views
define frozen_trial
	mkdir -p $(FROZEN_DIR)/$(1)
	DAMAGE=$(3) openroad -no_init -exit -python scripts/damage_layout.py $(2) $(FROZEN_DIR)/$(1)/$(3).odb
	sed -e 's|^odb = .*|odb = "$(FROZEN_DIR)/$(1)/$(3).odb"|' -e 's|^start = .*|start = "$(2)"|' \
	  -e 's|^design = "designs/mud_slice_final.json"|design = "designs/mud_slice.json"|' \
	  signoff/$(1)_final.toml > $(FROZEN_DIR)/$(1)/$(3).toml
	signoff run $(FROZEN_DIR)/$(1)/$(3).toml $(5) --only frozen -j 2 -v --out $(FROZEN_DIR)/$(1)/run-$(3) \
	  > $(FROZEN_DIR)/$(1)/$(3).log 2>&1 || true
	grep -E "^(PASS|FAIL|ERROR) +frozen|^ +(pass|fail|error) |^SIGNOFF" $(FROZEN_DIR)/$(1)/$(3).log
	grep -Eq "$(4)" $(FROZEN_DIR)/$(1)/$(3).log || { echo "frozen-rejected: $(1) $(3) lacks '$(4)'"; exit 1; }
	echo "frozen-rejected: $(1) $(3) gives '$(4)', as it must"
endef

frozen-rejected:
	$(call frozen_trial,mud_slice,$(FROZEN_SLICE_START),resize,^PASS +frozen +4 of 4 items)
	$(call frozen_trial,mud_slice,$(FROZEN_SLICE_START),pin-shift,fail pins: 1 changes: out_valid)
	$(call frozen_trial,mud_slice,$(FROZEN_SLICE_START),pin-swap,fail pin_order: [0-9]+ changes)
	$(call frozen_trial,mud_slice,$(FROZEN_SLICE_START),outline,fail outline: 1 changes: die)
	$(call frozen_trial,calicut_mud,$(FROZEN_TOP_START),resize,^PASS +frozen +4 of 4 items,-D slice_views=$(FROZEN_SLICE_VIEWS))
	$(call frozen_trial,calicut_mud,$(FROZEN_TOP_START),pin-shift,fail pins: 1 changes: feed0_valid,-D slice_views=$(FROZEN_SLICE_VIEWS))
	$(call frozen_trial,calicut_mud,$(FROZEN_TOP_START),pin-swap,fail pin_order: [0-9]+ changes,-D slice_views=$(FROZEN_SLICE_VIEWS))
	$(call frozen_trial,calicut_mud,$(FROZEN_TOP_START),outline,fail outline: 1 changes: die,-D slice_views=$(FROZEN_SLICE_VIEWS))

clean:
	rm -rf $(WORK)

# Hand-off views (flow/handoff.mk)
include flow/handoff.mk
