# Layout stages

OPENROAD ?= openroad
LAYOUT_STAGES := floorplan scan_replace pdn global_place scan_stitch detail_place spares
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(KIT_VIEWS)
LAYOUT_KEY = $(PNR_VERSION) $(THREADS)
LAYOUT_ENV = RESULTS_DIR=$(BUILD) KIT_VIEWS=$(KIT_VIEWS) NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) PNR_HOOKS=$(PNR_HOOKS)

# Run one stage script and keep its log
define run_layout
@mkdir -p $(BUILD)/logs
@echo "layout: $(1)"
$(LAYOUT_ENV) $(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

# Floorplan, pins and scan flops
$(BUILD)/floorplan.hash: FORCE $(BUILD)/synth.v
	$(call stamp,flow/floorplan.tcl flow/pins.tcl $(wildcard flow/pins_$(LEVEL).tcl) $(LAYOUT_COMMON) $(BUILD)/synth.v,$(LAYOUT_KEY))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_layout,floorplan,floorplan)

$(BUILD)/scan_replace.hash: FORCE $(BUILD)/floorplan.odb
	$(call stamp,flow/scan_replace.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan.odb,$(LAYOUT_KEY))

$(BUILD)/scan_replace.odb: $(BUILD)/scan_replace.hash
	$(call run_layout,scan_replace,scan_replace)

# Power grid
$(BUILD)/pdn.hash: FORCE $(BUILD)/scan_replace.odb
	$(call stamp,flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/scan_replace.odb,$(LAYOUT_KEY))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run_layout,pdn,pdn)

# Global placement and scan stitching
$(BUILD)/global_place.hash: FORCE $(BUILD)/pdn.odb
	$(call stamp,flow/place.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(PNR_HOOKS) $(BUILD)/pdn.odb,$(LAYOUT_KEY))

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call run_layout,global_place,place)

$(BUILD)/scan_stitch.hash: FORCE $(BUILD)/global_place.odb
	$(call stamp,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(BUILD)/global_place.odb,$(LAYOUT_KEY))

$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.hash
	$(call run_layout,scan_stitch,scan_stitch)

# Detailed placement
$(BUILD)/detail_place.hash: FORCE $(BUILD)/scan_stitch.odb
	$(call stamp,flow/detail_place.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(BUILD)/scan_stitch.odb,$(LAYOUT_KEY))

$(BUILD)/detail_place.odb: $(BUILD)/detail_place.hash
	$(call run_layout,detail_place,detail_place)

# Spare cells
$(BUILD)/spares.hash: FORCE $(BUILD)/detail_place.odb
	$(call stamp,flow/spares.tcl $(LAYOUT_COMMON) $(BUILD)/detail_place.odb,$(LAYOUT_KEY))

$(BUILD)/spares.odb: $(BUILD)/spares.hash
	$(call run_layout,spares,spares)

.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES): %: $(BUILD)/%.odb

# Floorplan and scan check
$(BUILD)/check_floorplan.pass: $(BUILD)/spares.odb $(BUILD)/global_place.odb scripts/check_floorplan.py $(LAYOUT_COMMON)
	rm -f $@
	mkdir -p $(BUILD)/reports
	@echo "check_floorplan: level $(LEVEL), $(BUILD)"
	python3 scripts/check_floorplan.py --kit $(KIT_VIEWS) $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) \
	    --floorplan $(BUILD)/floorplan.def --global-placed $(BUILD)/global_place.def --placed $(BUILD)/spares.def \
	    --chains $(BUILD)/scan_chains.txt | tee $(BUILD)/reports/check_floorplan.rpt
	cp $(BUILD)/reports/check_floorplan.rpt $@

.PHONY: check_floorplan
check_floorplan: $(BUILD)/check_floorplan.pass

# Layout picture
$(BUILD)/layout.png: $(BUILD)/spares.odb flow/picture.tcl
	KIT_VIEWS=$(KIT_VIEWS) PICTURE_DEF=$(BUILD)/spares.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

.PHONY: picture
picture: $(BUILD)/layout.png

# Placement picture with the spare cells marked
$(BUILD)/spares.png: $(BUILD)/spares.odb scripts/spares_picture.py scripts/check_floorplan.py
	python3 scripts/spares_picture.py --def $(BUILD)/spares.def --spares $(BUILD)/spares.txt \
	    --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_MACRO_LEF) --out $@

.PHONY: spares_picture
spares_picture: $(BUILD)/spares.png
