# Metal-only functional ECO

# The patch in eco/ECO_NAME is applied to a copy of the RTL, synthesized as
# make synth does, and built from the level's routed database into spare
# cells, in a build folder of its own.
ECO_NAME ?= irq_gap
ECO_PATCH := eco/$(ECO_NAME)/rtl.patch
ECO_BUILD ?= build/eco/$(LEVEL)
ECO_START ?= $(BUILD)
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_SKY130))
ECO_SIGNOFF_CONFIG ?= signoff/$(LEVEL)_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco_$(LEVEL)
ECO_SIGNOFF_CHECKS := frozen,equiv,routing,antenna,drc,lvs,slack,electrical,clocks,bench,gatesim
ECO_SIGNOFF_VARS ?= -D build=$(ECO_START) -D eco=$(ECO_BUILD) -D kit=$(KIT_FOLDER)
ECO_PYTHON ?= python3
ECO_SCRIPTS := scripts/eco_logic.py scripts/eco_diff.py
ECO_HELD := --constant scan_en=0 --constant scan_mode=0 --inserted 'scan_out*'
ECO_LIBERTY := --liberty $(KIT_LIB_SLOW) --macro-liberty $(KIT_MACRO_LIB)

# Run one step and keep its time
# Words: step name, command.
define eco_step
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/times
@echo "eco_metal: $(1)"
start=$$(date +%s); { $(2); } 2>&1 | tee $(ECO_BUILD)/logs/$(1).log; \
    echo $$(( $$(date +%s) - start )) > $(ECO_BUILD)/times/$(1)
endef

# Patch a copy of the RTL
$(ECO_BUILD)/rtl.hash: FORCE
	$(call stamp,$(RTL_SKY130) $(ECO_PATCH) design.json scripts/eco_design.py,$(ECO_NAME))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.hash
	rm -rf $(ECO_BUILD)/rtl
	cp -r rtl $(ECO_BUILD)/rtl
	$(call eco_step,patch,patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath $(ECO_PATCH)) \
	    && $(ECO_PYTHON) scripts/eco_design.py --design design.json --rtl $(ECO_BUILD)/rtl \
	    --patch $(ECO_PATCH) --out $@)

# Synthesize the patched RTL as make synth does
$(ECO_BUILD)/synth.hash: FORCE $(ECO_BUILD)/design.json
	$(call stamp,$(RTL_SKY130) $(ECO_PATCH) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) $(KIT_MACRO_LIB) $(KIT_MACRO_LEF),$(SYNTH_VERSION) $(RTL_DEFINES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	rm -rf $(ECO_BUILD)/synth_stages
	printf '%s\n' $(ECO_RTL) > $(ECO_BUILD)/synth.files
	$(call eco_step,synth,$(SYNTH) $(SYNTH_SCRIPT) $(KIT_VIEWS) $(ECO_BUILD)/synth.files $(SDC_FUNC) $(SIGNOFF_HOME) $(ECO_BUILD))
	cp $(ECO_BUILD)/logs/synth.log $(ECO_BUILD)/synth.log

# Find the changed registers and write the patch module
$(ECO_BUILD)/diff.hash: FORCE $(ECO_BUILD)/synth.v $(ECO_START)/final.odb
	$(call stamp,$(ECO_SCRIPTS) $(ECO_BUILD)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def $(KIT_LIB_SLOW) $(KIT_MACRO_LIB),$(ECO_HELD))

$(ECO_BUILD)/patch.v: $(ECO_BUILD)/diff.hash
	$(call eco_step,diff,$(ECO_PYTHON) scripts/eco_diff.py $(ECO_LIBERTY) $(ECO_HELD) \
	    --old $(ECO_START)/final.v --new $(ECO_BUILD)/synth.v --def $(ECO_START)/final.def \
	    --json $(ECO_BUILD)/patch.json --verilog $@ --report $(ECO_BUILD)/diff.rpt)

# Map the patch onto the spare masters
$(ECO_BUILD)/map.hash: FORCE $(ECO_BUILD)/patch.v
	$(call stamp,tools/eco_map.tcl $(ECO_BUILD)/patch.v $(ECO_START)/spares.txt $(KIT_VIEWS),$(SYNTH_VERSION))

$(ECO_BUILD)/patch_mapped.v: $(ECO_BUILD)/map.hash
	awk '!/^#/ && $$1 !~ /_tie$$/ { sub(/^$(KIT_LIB_PREFIX)/, "", $$2); print $$2 }' $(ECO_START)/spares.txt \
	    | sort -u > $(ECO_BUILD)/spare_masters.txt
	test -s $(ECO_BUILD)/spare_masters.txt || { echo "eco_metal: no spare masters in $(ECO_START)/spares.txt"; exit 1; }
	$(call eco_step,map,$(SYNTH) tools/eco_map.tcl $(KIT_VIEWS) $(ECO_BUILD)/patch.v eco_patch \
	    "$$(tr '\n' ' ' < $(ECO_BUILD)/spare_masters.txt)" $(ECO_BUILD))

# Choose the spares and write the edits
$(ECO_BUILD)/spares.hash: FORCE $(ECO_BUILD)/patch_mapped.v
	$(call stamp,$(ECO_SCRIPTS) scripts/eco_spares.py $(ECO_BUILD)/patch.json $(ECO_BUILD)/patch_mapped.v $(ECO_START)/spares.txt $(ECO_START)/final.slow.spef $(ECO_BUILD)/synth.v,$(ECO_HELD))

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/spares.hash
	$(call eco_step,spares,$(ECO_PYTHON) scripts/eco_spares.py $(ECO_LIBERTY) $(ECO_HELD) \
	    --patch $(ECO_BUILD)/patch.json --mapped $(ECO_BUILD)/patch_mapped.v --spares $(ECO_START)/spares.txt \
	    --old $(ECO_START)/final.v --new $(ECO_BUILD)/synth.v --def $(ECO_START)/final.def \
	    --spef $(ECO_START)/final.slow.spef --edits $@ --report $(ECO_BUILD)/spares_used.rpt)

# Connect the spares and route the changed nets
$(ECO_BUILD)/eco_metal.hash: FORCE $(ECO_BUILD)/eco_edits.tcl
	$(call stamp,flow/eco_metal.tcl $(BACKEND_COMMON) $(SDC_FILES) $(ECO_BUILD)/eco_edits.tcl $(ECO_START)/final.odb $(ECO_START)/final.slow.spef $(ECO_START)/final.fast.spef,$(LAYOUT_KEY))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_metal.hash
	$(call eco_step,eco_metal,$(LAYOUT_ENV) RESULTS_DIR=$(ECO_BUILD) SDC_SHIFT=$(SDC_SHIFT) ECO_START=$(ECO_START) \
	    ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl taskset -c $(PNR_CPUS) $(PNR_RUN) flow/eco_metal.tcl)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

# GDS of the ECO layout
$(ECO_BUILD)/gds.hash: FORCE $(ECO_BUILD)/final.odb
	$(call stamp,scripts/gds.py $(ECO_BUILD)/final.def $(KIT_VIEWS),$(GDS_TECH) $(GDS_CELLS) $(KIT_MACRO_GDS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.hash
	$(call eco_step,gds,$(PYTHON_EXE) scripts/gds.py --def $(ECO_BUILD)/final.def --tech $(GDS_TECH) \
	    --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_MACRO_LEF) \
	    --gds $(GDS_CELLS) --gds $(KIT_MACRO_GDS) --top mdet --out $@)

# Cells and the masks up to li1 against the start
$(ECO_BUILD)/masks.pass: $(ECO_BUILD)/final.gds $(ECO_START)/final.gds scripts/eco_masks.py
	rm -f $@
	$(call eco_step,masks,$(PYTHON_EXE) scripts/eco_masks.py --start $(ECO_START)/final.gds --changed $(ECO_BUILD)/final.gds)
	cp $(ECO_BUILD)/logs/masks.log $@

# Directed test of the change on the patched RTL
$(ECO_BUILD)/test.pass: $(ECO_BUILD)/design.json $(wildcard eco/$(ECO_NAME)/test/*)
	rm -f $@
	$(call eco_step,test,UNIT_WORK=$(ECO_BUILD)/test sh eco/$(ECO_NAME)/test/run.sh $(ECO_BUILD)/rtl)
	cp $(ECO_BUILD)/logs/test.log $@

# Report of the ECO
$(ECO_BUILD)/eco_metal.rpt: $(ECO_BUILD)/final.gds $(ECO_BUILD)/masks.pass $(ECO_BUILD)/test.pass scripts/eco_report.py
	$(ECO_PYTHON) scripts/eco_report.py --build $(ECO_BUILD) --out $@

# Hand-off views of the change
# The released levels' views step runs on the changed layout, one corner
# a session, and the DEF that sign-off judges goes with the views.
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEWS_FILES = $(VIEWS_FILES) mdet.def

# One views session on the changed layout
# Words: step, mode, corner role, extra settings.
define eco_views_session
$(call eco_step,views_$(1)_$(2)_$(3),$(LAYOUT_ENV) RESULTS_DIR=$(ECO_BUILD) SDC_SHIFT=$(SDC_SHIFT) VIEWS_STAGE=final VIEWS_STEP=$(1) VIEWS_CORNER=$(3) SDC_FILE=$(if $(filter shift,$(2)),$(SDC_SHIFT),$(SDC_FUNC)) $(4) taskset -c $(PNR_CPUS) $(PNR_RUN) flow/views.tcl)
endef

$(ECO_BUILD)/views.hash: FORCE $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	$(call stamp,flow/views.tcl $(BACKEND_COMMON) $(sort $(SDC_FILES) $(SDC_FUNC) $(SDC_SHIFT)) $(SIGNOFF_HOME)/sdc.tcl $(KIT_MACRO_LIB) $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds,$(LAYOUT_KEY) $(ECO_VIEWS_FILES))

$(ECO_VIEWS_DIR)/manifest.txt: $(ECO_BUILD)/views.hash
	rm -rf $(ECO_VIEWS_DIR) $(ECO_BUILD)/views_work $(ECO_BUILD)/times/views_*
	$(call eco_views_session,constraints,func,slow,VIEWS_EXTRACT=1 VIEWS_LAYOUT=1)
	$(call eco_views_session,constraints,func,typical,VIEWS_EXTRACT=1)
	$(call eco_views_session,constraints,func,fast,VIEWS_EXTRACT=1)
	$(call eco_views_session,constraints,shift,slow)
	$(call eco_views_session,constraints,shift,typical)
	$(call eco_views_session,constraints,shift,fast)
	$(call eco_views_session,model,func,slow)
	$(call eco_views_session,model,func,typical)
	$(call eco_views_session,model,func,fast)
	$(call eco_views_session,model,shift,slow)
	$(call eco_views_session,model,shift,typical)
	$(call eco_views_session,model,shift,fast)
	cp $(ECO_BUILD)/final.gds $(ECO_VIEWS_DIR)/mdet.gds
	cp $(ECO_BUILD)/final.def $(ECO_VIEWS_DIR)/mdet.def
	@echo "eco_metal: checking $(words $(ECO_VIEWS_FILES)) views in $(ECO_VIEWS_DIR)"
	@cd $(ECO_VIEWS_DIR) && failed=0 && for view in $(ECO_VIEWS_FILES); do \
	    case $$view in \
	        *.lib) marker='timing_type : setup_rising' ;; \
	        *.lef) marker='^ *PIN ' ;; \
	        *.v) marker='^module ' ;; \
	        *.def) marker='^COMPONENTS ' ;; \
	        *.spef) marker='^[*]D_NET ' ;; \
	        *.sdc) marker='^create_clock ' ;; \
	        *) marker='' ;; \
	    esac; \
	    if [ ! -s $$view ]; then \
	        echo "eco_metal: FAIL view $$view is missing or empty"; failed=$$((failed + 1)); \
	    elif [ -n "$$marker" ] && ! grep -q -m 1 "$$marker" $$view; then \
	        echo "eco_metal: FAIL view $$view has no line matching '$$marker'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "eco_metal: $$failed of $(words $(ECO_VIEWS_FILES)) views failed"; exit 1; fi
	cd $(ECO_VIEWS_DIR) && stat -c '%s %n' $(ECO_VIEWS_FILES) > $(abspath $@).new
	mv $@.new $@
	@echo "eco_metal: $(words $(ECO_VIEWS_FILES)) views written to $(ECO_VIEWS_DIR)"

.PHONY: eco_metal eco_metal_layout eco_metal_views eco_metal_bench eco_test
eco_test: $(ECO_BUILD)/test.pass
eco_metal_layout: $(ECO_BUILD)/eco_metal.rpt
eco_metal_views: $(ECO_VIEWS_DIR)/manifest.txt

# Sign-off of the ECO layout
# The report is written again with the sign-off's time and verdict and the
# views, also when sign-off fails.
eco_metal: eco_metal_layout eco_metal_views
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/times
	start=$$(date +%s); status=0; \
	    $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) -j $(THREADS) --only $(ECO_SIGNOFF_CHECKS) \
	    --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_BUILD)/logs/signoff.log || status=1; \
	    echo $$(( $$(date +%s) - start )) > $(ECO_BUILD)/times/signoff; \
	    $(ECO_PYTHON) scripts/eco_report.py --build $(ECO_BUILD) --signoff $(ECO_SIGNOFF_OUT) \
	    --views $(ECO_VIEWS_DIR) --out $(ECO_BUILD)/eco_metal.rpt || status=1; \
	    exit $$status

# Bench runs on the patched RTL and netlists alone
eco_metal_bench: eco_metal_layout
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) --only bench,gatesim --out $(ECO_SIGNOFF_OUT)_bench
