# Hand-off views

# Output, and the tool logs of the read-back beside it
HANDOFF_DIR ?= $(BUILD)/handoff-$(REV)
HANDOFF_LOGS ?= $(HANDOFF_DIR)-logs

# Slice: the flow variant of its views, that variant's layout, and its sign-off run
HANDOFF_SLICE_VIEWS ?= $(BUILD)/mud_slice-$(REV)/views
HANDOFF_VIEWS_VARIANT = $(shell cat $(HANDOFF_SLICE_VIEWS)/variant 2>/dev/null)
HANDOFF_SLICE_VARIANT ?= $(HANDOFF_VIEWS_VARIANT)
HANDOFF_SLICE_RESULTS = $(BUILD)/mud_slice-$(REV)/results/asap7/mud_slice
HANDOFF_SLICE_DB ?= $(HANDOFF_SLICE_RESULTS)/$(HANDOFF_SLICE_VARIANT)
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/mud_slice-$(HANDOFF_SLICE_VARIANT)

# Top: the revision's own layout, or its engineering change with TOP_VARIANT=REV_eco, and its sign-off run
HANDOFF_TOP_RESULTS = $(BUILD)/calicut_mud-$(REV)/results/asap7/calicut_mud
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_RESULTS)/$(TOP_VARIANT)
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/calicut_mud-$(TOP_VARIANT)

# Constraints: the sign-off run writes one effective.sdc a mode and corner, and the hand-off takes this corner's
HANDOFF_SDC_CORNER ?= SS

# Read-back tools
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF ?= $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Delivered files, as name=source
HANDOFF_SLICE_FILES = \
  mud_slice.gds=$(HANDOFF_SLICE_DB)/6_final.gds \
  mud_slice.synth.v=$(HANDOFF_SLICE_RESULTS)/$(REV)/1_2_yosys.v \
  mud_slice.v=$(HANDOFF_SLICE_DB)/6_final.v \
  $(foreach corner,SS TT FF,mud_slice_$(corner).spef=$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach mode,func scan_shift,mud_slice.$(mode).sdc=$(HANDOFF_SLICE_SIGNOFF)/timing/$(mode)/$(HANDOFF_SDC_CORNER)/effective.sdc) \
  mud_slice.lef=$(HANDOFF_SLICE_VIEWS)/mud_slice.lef \
  $(foreach corner,slow typical fast,mud_slice_$(corner).lib=$(HANDOFF_SLICE_VIEWS)/mud_slice_$(corner).lib)
HANDOFF_TOP_FILES = \
  calicut_mud.gds=$(HANDOFF_TOP_DB)/6_final.gds \
  calicut_mud.synth.v=$(HANDOFF_TOP_RESULTS)/$(REV)/1_2_yosys.v \
  calicut_mud.v=$(HANDOFF_TOP_DB)/6_final.v \
  $(foreach corner,SS TT FF,calicut_mud_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach mode,func scan_shift,calicut_mud.$(mode).sdc=$(HANDOFF_TOP_SIGNOFF)/timing/$(mode)/$(HANDOFF_SDC_CORNER)/effective.sdc)
HANDOFF_FILES = $(addprefix mud_slice/,$(HANDOFF_SLICE_FILES)) $(addprefix calicut_mud/,$(HANDOFF_TOP_FILES))

HANDOFF_VARIANT_SOURCE = $(if $(HANDOFF_VIEWS_VARIANT),from $(HANDOFF_SLICE_VIEWS)/variant,given as HANDOFF_SLICE_VARIANT; $(HANDOFF_SLICE_VIEWS)/variant is missing)

.PHONY: handoff
handoff:
	@echo "handoff: revision $(REV) into $(HANDOFF_DIR)"

# Check the slice's variant against its views
	@[ -n "$(HANDOFF_SLICE_VARIANT)" ] || { echo "handoff: missing input $(HANDOFF_SLICE_VIEWS)/variant"; exit 1; }
	@[ -z "$(HANDOFF_VIEWS_VARIANT)" ] || [ "$(HANDOFF_VIEWS_VARIANT)" = "$(HANDOFF_SLICE_VARIANT)" ] || \
	  { echo "handoff: the views in $(HANDOFF_SLICE_VIEWS) come from variant $(HANDOFF_VIEWS_VARIANT), not $(HANDOFF_SLICE_VARIANT)"; exit 1; }
	@echo "handoff: slice variant $(HANDOFF_SLICE_VARIANT) ($(HANDOFF_VARIANT_SOURCE))"

# Check every input before copying any
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  [ -f $${pair#*=} ] || { echo "handoff: missing input $${pair#*=} (for $${pair%%=*})"; missing=1; }; \
	done; \
	exit $$missing

# Empty the output first, which must be a hand-off folder, so that no earlier view is left in it
	@case "$(notdir $(HANDOFF_DIR))" in handoff-*) ;; *) echo "handoff: HANDOFF_DIR must be named handoff-*"; exit 1;; esac
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/mud_slice $(HANDOFF_DIR)/calicut_mud $(HANDOFF_LOGS)

# Copy the views
	@for pair in $(HANDOFF_FILES); do \
	  echo "handoff: $${pair%%=*} from $${pair#*=}"; \
	  cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; \
	  echo "$${pair%%=*} $${pair#*=}" >> $(HANDOFF_LOGS)/sources.txt; \
	done

# Read every view back
	$(HANDOFF_PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) \
	  --sources $(HANDOFF_LOGS)/sources.txt --rev $(REV) --project $(PROJECT) \
	  --platform $(HANDOFF_PLATFORM) --tech-lef $(HANDOFF_TECH_LEF) --tcl scripts/handoff_readback.tcl \
	  --variant $(HANDOFF_SLICE_VARIANT) --variant-source "$(HANDOFF_VARIANT_SOURCE)" \
	  --slice-views $(HANDOFF_SLICE_VIEWS) --slice-db $(HANDOFF_SLICE_DB) --top-db $(HANDOFF_TOP_DB) \
	  --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) --sdc-corner $(HANDOFF_SDC_CORNER)

# List, size and sum every file
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --sources $(HANDOFF_LOGS)/sources.txt \
	  --project $(PROJECT) --rev $(REV) --variant $(HANDOFF_SLICE_VARIANT) \
	  --variant-source "$(HANDOFF_VARIANT_SOURCE)" --slice-signoff $(HANDOFF_SLICE_SIGNOFF) \
	  --top-signoff $(HANDOFF_TOP_SIGNOFF) --sdc-corner $(HANDOFF_SDC_CORNER)
