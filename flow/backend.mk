# Back-end stages

BACKEND_COMMON := flow/backend.tcl $(LAYOUT_COMMON) $(PNR_HOOKS)
PNR_CPUS ?= 0-$(shell expr $(THREADS) - 1)
PNR_HOOKS ?=
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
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
$(BUILD)/cts.hash: FORCE $(BUILD)/spares.odb
	$(call stamp,flow/cts.tcl $(BACKEND_COMMON) $(SDC_FILES) $(BUILD)/spares.odb,$(LAYOUT_KEY))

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
# Each corner has sessions of its own. The first session of a corner
# extracts it, the constraints sessions write each mode's SDC as signed
# off, and the model sessions write the timing views from those files.
VIEWS_DIR = $(BUILD)/views
VIEWS_CORNERS = $(foreach lib,$(KIT_LIB_SLOW) $(KIT_LIB_TYPICAL) $(KIT_LIB_FAST),$(patsubst $(KIT_LIB_PREFIX)%,%,$(basename $(notdir $(lib)))))
VIEWS_FILES = mdet.gds mdet.lef mdet.v mdet_power.v \
    $(foreach corner,$(VIEWS_CORNERS),mdet_$(corner).spef $(foreach mode,func shift,mdet_$(mode)_$(corner).sdc mdet_$(mode)_$(corner).lib))

# One views session
# Words: step, mode, corner role, extra settings.
define views_session
$(call run_backend,views,views_$(1)_$(2)_$(3),VIEWS_STAGE=$(LAYOUT_FINAL) VIEWS_STEP=$(1) VIEWS_CORNER=$(3) SDC_FILE=$(if $(filter shift,$(2)),$(SDC_SHIFT),$(SDC_FUNC)) $(4))
endef

$(BUILD)/views.hash: FORCE $(BUILD)/$(LAYOUT_FINAL).odb $(BUILD)/final.gds
	$(call stamp,flow/views.tcl $(BACKEND_COMMON) $(sort $(SDC_FILES) $(SDC_FUNC) $(SDC_SHIFT)) $(SIGNOFF_HOME)/sdc.tcl $(KIT_MACRO_LIB) $(BUILD)/$(LAYOUT_FINAL).odb $(BUILD)/final.gds,$(LAYOUT_KEY) $(VIEWS_FILES))

$(VIEWS_DIR)/manifest.txt: $(BUILD)/views.hash
	rm -rf $(VIEWS_DIR) $(BUILD)/views_work
	$(call views_session,constraints,func,slow,VIEWS_EXTRACT=1 VIEWS_LAYOUT=1)
	$(call views_session,constraints,func,typical,VIEWS_EXTRACT=1)
	$(call views_session,constraints,func,fast,VIEWS_EXTRACT=1)
	$(call views_session,constraints,shift,slow)
	$(call views_session,constraints,shift,typical)
	$(call views_session,constraints,shift,fast)
	$(call views_session,model,func,slow)
	$(call views_session,model,func,typical)
	$(call views_session,model,func,fast)
	$(call views_session,model,shift,slow)
	$(call views_session,model,shift,typical)
	$(call views_session,model,shift,fast)
	cp $(BUILD)/final.gds $(VIEWS_DIR)/mdet.gds
	@echo "views: checking $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && failed=0 && for view in $(VIEWS_FILES); do \
	    case $$view in \
	        *.lib) marker='timing_type : setup_rising' ;; \
	        *.lef) marker='^ *PIN ' ;; \
	        *.v) marker='^module ' ;; \
	        *.spef) marker='^[*]D_NET ' ;; \
	        *.sdc) marker='^create_clock ' ;; \
	        *) marker='' ;; \
	    esac; \
	    if [ ! -s $$view ]; then \
	        echo "views: FAIL $$view is missing or empty"; failed=$$((failed + 1)); \
	    elif [ -n "$$marker" ] && ! grep -q -m 1 "$$marker" $$view; then \
	        echo "views: FAIL $$view has no line matching '$$marker'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "views: $$failed of $(words $(VIEWS_FILES)) views failed"; exit 1; fi
	cd $(VIEWS_DIR) && stat -c '%s %n' $(VIEWS_FILES) > $(abspath $@).new
	mv $@.new $@
	@echo "views: $(words $(VIEWS_FILES)) views written to $(VIEWS_DIR)"

.PHONY: views handoff
views: $(VIEWS_DIR)/manifest.txt
handoff: views

# Routed layout picture
$(BUILD)/layout_routed.png: $(BUILD)/$(LAYOUT_FINAL).odb flow/picture_routed.tcl
	KIT_VIEWS=$(KIT_VIEWS) PICTURE_DEF=$(BUILD)/$(LAYOUT_FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture_routed.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log

.PHONY: picture_routed
picture_routed: $(BUILD)/layout_routed.png

# Congestion map of the global route, with the nets across the band's mouth
$(BUILD)/global_route.guide: $(BUILD)/global_route.odb flow/guides.tcl
	$(LAYOUT_ENV) $(PNR_RUN) flow/guides.tcl 2>&1 | tee $(BUILD)/logs/guides.log

$(BUILD)/congestion.png: $(BUILD)/global_route.guide scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $< --def $(BUILD)/global_route.def --tech-lef $(KIT_TECH_LEF) \
	    --mouth $$(awk '/^mouth_um / {print $$2, $$3, $$4}' $(BUILD)/reports/floorplan.rpt) --png $@ \
	    | tee $(BUILD)/reports/congestion.rpt

.PHONY: congestion_map
congestion_map: $(BUILD)/congestion.png
