# Back-end stages

BACKEND_COMMON := flow/backend.tcl $(LAYOUT_COMMON) $(PNR_HOOKS)
PNR_CPUS ?= 0-$(shell expr $(THREADS) - 1)
PNR_HOOKS ?=
SIGNOFF_PARASITICS ?= build/signoff/mdet/parasitics
PYTHON_EXE ?= python3
GDS_TECH ?= $(FLOW_HOME)/platforms/$(KIT)/$(KIT).lyt
GDS_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# The layout that the GDS and the views are made from: final, or eco
# once the ECO stage has run.
LAYOUT_FINAL ?= final

# Run one script on pinned cores and keep its log
# Words: script, log name, extra settings.
define run_backend
@mkdir -p $(BUILD)/logs
@echo "layout: $(2)"
$(LAYOUT_ENV) SDC_SHIFT=$(SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS) $(3) taskset -c $(PNR_CPUS) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log
endef

# Clock tree and repair
$(BUILD)/cts.hash: FORCE $(BUILD)/detail_place.odb
	$(call stamp,flow/cts.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/detail_place.odb,$(LAYOUT_KEY))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_backend,cts,cts)

# Global route, repair and antennas
$(BUILD)/global_route.hash: FORCE $(BUILD)/cts.odb
	$(call stamp,flow/global_route.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/cts.odb,$(LAYOUT_KEY))

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	$(call run_backend,global_route,global_route)

# Detailed route
$(BUILD)/detail_route.hash: FORCE $(BUILD)/global_route.odb
	$(call stamp,flow/detail_route.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/global_route.odb,$(LAYOUT_KEY))

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.hash
	$(call run_backend,detail_route,detail_route)

# Fill, netlists and constraints as written
$(BUILD)/finish.hash: FORCE $(BUILD)/detail_route.odb
	$(call stamp,flow/finish.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/detail_route.odb,$(LAYOUT_KEY))

$(BUILD)/final.odb: $(BUILD)/finish.hash
	$(call run_backend,finish,finish)

# Timing ECO on the routed layout
$(BUILD)/eco.hash: FORCE $(BUILD)/final.odb
	$(call stamp,flow/eco.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/final.odb $(wildcard $(SIGNOFF_PARASITICS)/*.spef),$(LAYOUT_KEY))

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call run_backend,eco,eco,SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS))

.PHONY: cts global_route detail_route route finish eco
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
route: detail_route
finish: $(BUILD)/final.odb
eco: $(BUILD)/eco.odb

# GDS
$(BUILD)/gds.hash: FORCE $(BUILD)/$(LAYOUT_FINAL).odb
	$(call stamp,scripts/gds.py $(BUILD)/$(LAYOUT_FINAL).def $(KIT_VIEWS),$(GDS_TECH) $(GDS_CELLS) $(KIT_MACRO_GDS))

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) scripts/gds.py --def $(BUILD)/$(LAYOUT_FINAL).def --tech $(GDS_TECH) \
	    --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_MACRO_LEF) \
	    --gds $(GDS_CELLS) --gds $(KIT_MACRO_GDS) --top mdet --out $@ 2>&1 | tee $(BUILD)/logs/gds.log

.PHONY: gds
gds: $(BUILD)/final.gds

# Hand-off views
# Each corner's timing view comes from a session of its own.
$(BUILD)/views.hash: FORCE $(BUILD)/$(LAYOUT_FINAL).odb
	$(call stamp,flow/views.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/$(LAYOUT_FINAL).odb,$(LAYOUT_KEY))

$(BUILD)/views/mdet.lef: $(BUILD)/views.hash
	$(call run_backend,views,views_slow,VIEWS_STAGE=$(LAYOUT_FINAL) VIEWS_CORNER=slow VIEWS_LAYOUT=1)
	$(call run_backend,views,views_typical,VIEWS_STAGE=$(LAYOUT_FINAL) VIEWS_CORNER=typical)
	$(call run_backend,views,views_fast,VIEWS_STAGE=$(LAYOUT_FINAL) VIEWS_CORNER=fast)
	$(call run_backend,views,views_shift,VIEWS_STAGE=$(LAYOUT_FINAL) VIEWS_CORNER=slow SDC_FILE=$(SDC_SHIFT))

.PHONY: views
views: $(BUILD)/views/mdet.lef

# Routed layout picture
$(BUILD)/layout_routed.png: $(BUILD)/$(LAYOUT_FINAL).odb flow/picture_routed.tcl
	KIT_VIEWS=$(KIT_VIEWS) PICTURE_DEF=$(BUILD)/$(LAYOUT_FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture_routed.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log

.PHONY: picture_routed
picture_routed: $(BUILD)/layout_routed.png
