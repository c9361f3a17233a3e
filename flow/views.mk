# hand-off views of the final layout
VIEW_MODELS := func_SS func_TT func_FF shift_SS shift_FF
VIEW_SPEF_CORNERS := SS TT FF
VIEW_LIBS := $(foreach model,$(VIEW_MODELS),$(B)/views/$(DESIGN)_$(model).lib)
VIEW_SDCS := $(foreach model,$(VIEW_MODELS),$(B)/views/$(DESIGN)_$(model).sdc)
VIEW_FILES := $(VIEW_LIBS) $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_SPEF_CORNERS),$(B)/views/$(DESIGN)_$(corner).spef) \
  $(B)/views/physical.done $(B)/views/$(DESIGN).gds

.PHONY: model-check

# the memories have one typical view, under a library name for each corner
$(foreach cell,$(MACRO_CELLS),$(B)/lib/$(cell)_TT.lib): | $(B)/lib/.done
	sed "s/^library *( *$(notdir $(@:_TT.lib=)) *)/library ($(notdir $(@:.lib=)))/" $(PLATFORM_DIR)/lib/NLDM/$(notdir $(@:_TT.lib=)).lib > $@

# finish.tcl extracts the slow corner beside the final database and copies it to the fast one; the typical
# corner is extracted here
$(B)/6_final_SS.spef $(B)/6_final_FF.spef: $(B)/6_final.odb ;

$(B)/6_final_TT.spef: $(B)/stamps/views.sig
	VIEW_TASK=extract VIEW_CORNER=TT $(OPENROAD) flow/views.tcl > $(B)/logs/7_extract_TT.log 2>&1 || { tail -30 $(B)/logs/7_extract_TT.log; exit 1; }

$(B)/views/$(DESIGN)_%.spef: $(B)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# the constraints of each model's mode and corner, then read in OpenSTA with the views and the kit's Liberty alone
define view_constraints
$(B)/views/$(DESIGN)_$(1)_$(2).sdc: $(B)/stamps/views.sig $(B)/views/$(DESIGN)_$(2).spef $(B)/views/physical.done
	VIEW_TASK=constraints VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/views.tcl > $(B)/logs/7_constraints_$(1)_$(2).log 2>&1 || { tail -30 $(B)/logs/7_constraints_$(1)_$(2).log; exit 1; }
	CHECK_CORNER=$(2) CHECK_SDC=$$@ CHECK_NETLIST=$(B)/views/$(DESIGN).v CHECK_SPEF=$(B)/views/$(DESIGN)_$(2).spef \
	  CHECK_CELL_LIBRARIES=$(B)/lib CHECK_MEMORY_LIBRARIES="$(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)" \
	  CHECK_EXPECTED=$(B)/reports/$(DESIGN)_$(1)_$(2)_ports.tsv \
	  sta -no_init -no_splash -exit -threads $(NUM_THREADS) flow/views_check.tcl > $(B)/logs/7_constraints_check_$(1)_$(2).log 2>&1 || { tail -30 $(B)/logs/7_constraints_check_$(1)_$(2).log; exit 1; }
	tail -3 $(B)/logs/7_constraints_check_$(1)_$(2).log
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_constraints,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

# one session for each model, with that corner alone loaded: with several, every model gets the slow clock-to-output
define view_model
$(B)/views/$(DESIGN)_$(1)_$(2).lib: $(B)/stamps/views.sig $(B)/6_final_$(2).spef \
  $(foreach cell,$(MACRO_CELLS),$(B)/lib/$(cell)_$(2).lib)
	VIEW_TASK=model VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/views.tcl > $(B)/logs/7_model_$(1)_$(2).log 2>&1 || { tail -30 $(B)/logs/7_model_$(1)_$(2).log; exit 1; }
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

$(B)/views/physical.done: $(B)/stamps/views.sig
	VIEW_TASK=physical $(OPENROAD) flow/views.tcl > $(B)/logs/7_physical.log 2>&1 || { tail -30 $(B)/logs/7_physical.log; exit 1; }
	touch $@

# the cells' layouts under the routed DEF; the memories have no layout in the kit
$(B)/views/$(DESIGN).gds: $(B)/views/physical.done
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(B)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) --reference-dir $(B)
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/6_final.def \
	  -rd in_files="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(B)/6_final.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/7_gds.log 2>&1 || { tail -30 $(B)/logs/7_gds.log; exit 1; }
	cp $(B)/6_final.gds $@

$(B)/views.done: $(VIEW_FILES)
	touch $@

# each model against the flat timing of the extracted layout, port by port
MODEL_CHECK_DIR ?= $(B)/model_check
MODEL_CHECK_JOBS ?= 1
model-check: $(B)/views.done
	$(PYTHON) scripts/model_check.py --build $(B) --out $(MODEL_CHECK_DIR) --jobs $(MODEL_CHECK_JOBS) $(VIEW_MODELS)
