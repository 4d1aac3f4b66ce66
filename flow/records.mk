# The record targets read the final layouts and the sign-off's runs on them without naming
# either as a prerequisite, so that none of them starts a layout stage.
RECORDS ?= $(BUILD)/records
RECORD_SIGNOFF ?= $(BUILD)/signoff
RECORD_IMAGES ?= doc/images
RECORD_THREADS ?= 4
RECORD_CORNERS := slow typ fast
RECORD_MODES := func shift
RECORD_PATH_COUNT := 5
# the own timing that splits a path must give the sign-off's slack
RECORD_TOLERANCE_NS := 0.005

# the sign-off's folder for each corner
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

# each layout: its level, DEF, libraries by corner, and the sign-off run that read that DEF
RECORD_LAYOUTS := wdet_tap wdet_top wdet_tap_eco wdet_top_eco
record_level_wdet_tap := wdet_tap
record_level_wdet_top := wdet_top
record_level_wdet_tap_eco := wdet_tap
record_level_wdet_top_eco := wdet_top
record_def_wdet_tap = $(TAP)/final/wdet_tap.def
record_def_wdet_top = $(TOP)/final/wdet_top.def
record_def_wdet_tap_eco = $(KIT_TAP)/final/wdet_tap.def
record_def_wdet_top_eco = $(KIT_TOP)/final/wdet_top.def
record_liberty_wdet_tap = $(TAP_LIBERTY_$(1))
record_liberty_wdet_top = $(TOP_LIBERTY_$(1))
record_liberty_wdet_tap_eco = $(call kit_libraries,$(1))
record_liberty_wdet_top_eco = $(call kit_top_libraries,$(1))
record_run_wdet_tap ?= $(RECORD_SIGNOFF)/wdet_tap
record_run_wdet_top ?= $(RECORD_SIGNOFF)/wdet_top
record_run_wdet_tap_eco ?= $(RECORD_SIGNOFF)/wdet_tap_eco
record_run_wdet_top_eco ?= $(RECORD_SIGNOFF)/wdet_top_eco
# the layouts whose drops add up in a chip; the kit-update ECO's partition serves both ECO'd tops
record_group_wdet_tap := frozen
record_group_wdet_top := frozen
record_group_wdet_tap_eco := ECO
record_group_wdet_top_eco := ECO

# placed instances of each level and of the chip, beside the specification's estimates of logic cells
RECORD_ESTIMATES := wdet_tap=19000 wdet_top=14000 chip=90000

records-census:
	@mkdir -p $(RECORDS)
	@python3 scripts/layout_records.py census --lef $(CELL_LEF) --memory $(MEMORY) --partition wdet_tap \
	  --level wdet_tap:$(TAP)/final/wdet_tap.def:$(TAP)/synth/wdet_tap.v \
	  --level wdet_top:$(TOP)/final/wdet_top.def:$(TOP)/synth/wdet_top.v \
	  --level wdet_tap_eco:$(KIT_TAP)/final/wdet_tap.def:$(TAP)/synth/wdet_tap.v \
	  --level wdet_top_eco:$(KIT_TOP)/final/wdet_top.def:$(TOP)/synth/wdet_top.v \
	  --chip wdet_top=wdet_tap --chip wdet_top_eco=wdet_tap_eco $(addprefix --estimate ,$(RECORD_ESTIMATES)) \
	  --out $(RECORDS)/placed_instances.rst

# power and the static drop of each rail, as the sign-off reports them
records-power:
	@mkdir -p $(RECORDS)
	@python3 scripts/layout_records.py power --out $(RECORDS)/power_and_drop.rst \
	  $(foreach name,$(RECORD_LAYOUTS),--run $(name):$(record_run_$(name)):$(record_def_$(name)):$(record_group_$(name)))

# One session for each layout, corner and mode, on the database and wires that the sign-off timed:
# $(call timing_record_environment,LAYOUT,CORNER,MODE). They run in OpenROAD, whose timer is the
# sign-off's, because the router's own timer placed port budgets up to 0.11 ns away from it.
timing_record_environment = RECORD_NAME=$(1)_$(2)_$(3) RECORD_DB=$(record_run_$(1))/layout/final.odb \
	RECORD_LIBERTY='$(call record_liberty_$(1),$(2))' RECORD_SPEF=$(record_run_$(1))/parasitics/$(signoff_corner_$(2)).spef \
	RECORD_SDC=constraints/$(record_level_$(1)).$(3).sdc RECORD_SIGNOFF_TABLE=$(record_run_$(1))/timing/$(3)/$(signoff_corner_$(2))/sta.tsv \
	RECORD_MEMORIES=$(if $(filter func,$(3)),1,0) RECORD_MEMORY=$(MEMORY) RECORD_PATHS=$(RECORD_PATH_COUNT) \
	RECORD_TOLERANCE_NS=$(RECORD_TOLERANCE_NS) RECORD_OUT=$(RECORDS)/timing/$(1)/$(3)_$(2).tsv

define timing_record_rule
$(RECORDS)/timing/$(1)/$(3)_$(2).tsv: FORCE
	@mkdir -p $$(@D)
	@$(call timing_record_environment,$(1),$(2),$(3)) openroad -no_init -no_splash -threads $(RECORD_THREADS) \
	  -exit scripts/timing_records.tcl > $$(@:.tsv=.log) 2>&1 || { tail -n 5 $$(@:.tsv=.log); exit 1; }
	@grep -h '^timing records' $$(@:.tsv=.log)
endef
$(foreach name,$(RECORD_LAYOUTS),$(foreach corner,$(RECORD_CORNERS),$(foreach mode,$(RECORD_MODES),\
$(eval $(call timing_record_rule,$(name),$(corner),$(mode))))))

RECORD_TIMING_TABLES := $(foreach name,$(RECORD_LAYOUTS),$(foreach corner,$(RECORD_CORNERS),$(foreach mode,$(RECORD_MODES),\
	$(RECORDS)/timing/$(name)/$(mode)_$(corner).tsv)))

# the sessions take half a minute each and run side by side under make -j
records-timing: $(RECORD_TIMING_TABLES)
	@python3 scripts/layout_records.py timing --out-dir $(RECORDS) --corners $(RECORD_CORNERS) --modes $(RECORD_MODES) \
	  $(foreach name,$(RECORD_LAYOUTS),--layout $(name):$(RECORDS)/timing/$(name):$(record_run_$(name)):$(record_def_$(name)))

# the partition whole, with its routing on Metal4 and Metal5, and a column of the top's south strip
# at a scale where its rows, the west fifo memory and single pins stand apart
detail_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_VIEW=$(3) PICTURE_WIDTH=1600 \
	PICTURE_MEMORY=$(MEMORY) PICTURE_MEMORY_MARGIN_UM=30 PICTURE_CROP_UM=140 PICTURE_PIN_MARGIN_UM=8 PICTURE_RESOLUTION=0.1 \
	openroad -no_init -no_splash -exit scripts/layout_detail_picture.tcl > $(2:.png=.log) 2>&1 || { tail -n 5 $(2:.png=.log); exit 1; }

records-pictures:
	@mkdir -p $(RECORD_IMAGES) $(RECORDS)
	@$(TAP_ENV) $(call detail_picture,$(TAP)/final/wdet_tap.def,$(RECORDS)/wdet_tap_layout.png,partition)
	@$(TOP_ENV) $(call detail_picture,$(TOP)/final/wdet_top.def,$(RECORDS)/wdet_top_strip.png,strip)
	@grep -h '^picture' $(RECORDS)/wdet_top_strip.log
	@convert $(RECORDS)/wdet_tap_layout.png -colors 16 PNG8:$(RECORD_IMAGES)/wdet_tap_layout.png
	@convert $(RECORDS)/wdet_top_strip.png -colors 16 PNG8:$(RECORD_IMAGES)/wdet_top_strip.png

# the tables go to runs/ beside the other records
RECORD_DOCS ?= runs/layouts

records: records-census records-power records-timing records-pictures
	@mkdir -p $(RECORD_DOCS)
	@cp $(RECORDS)/placed_instances.rst $(RECORDS)/power_and_drop.rst $(RECORDS)/memory_clocks.rst \
	  $(RECORDS)/worst_paths_*.rst $(RECORD_DOCS)/

.PHONY: records records-census records-power records-timing records-pictures
