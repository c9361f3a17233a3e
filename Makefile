DESIGN := duxbury_pbc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8
BUILD_DIR ?= build/flow
SIGNOFF_DIR ?= build/signoff
PYTHON ?= python3
# the clock tree: the fishbone of the physical plan, built by flow/clock_tree.tcl (through global route in
# run fish_c5, not yet routed in detail), or the tree builder's (builder; every routed layout so far)
CLOCK_TREE ?= fishbone

RTL_FILES ?= rtl/pbc_pkg.sv $(filter-out rtl/pbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_UNITS := u_intake u_vertex_window u_strip_builder u_ref_coder u_block_assembler \
  u_block_writer u_tile_writer u_axi_master u_frame_ctrl u_regs

SDC_FILES := flow/$(DESIGN)_func.sdc flow/$(DESIGN)_shift.sdc
COMMON_TCL := flow/setup.tcl
FLOORPLAN_TCL := flow/floorplan.tcl flow/plan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
GLOBAL_PLACE_TCL := flow/global_place.tcl flow/scan_stitch.tcl
PLACE_TCL := flow/place.tcl flow/clock_tree.tcl
CTS_TCL := flow/cts.tcl flow/clock_tree.tcl flow/cts_hold.tcl
SHIFT_HOLD_TCL := flow/shift_hold.tcl
SETUP_REPAIR_TCL := flow/setup_repair.tcl
GLOBAL_ROUTE_TCL := flow/route.tcl flow/route_repair.tcl flow/route_hold.tcl flow/clock_tree.tcl flow/drive.tcl
ROUTE_TCL := flow/detail_route.tcl
ECO_TCL := flow/eco_extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_route_repair.tcl flow/eco_route_dr.tcl flow/drive.tcl \
  flow/eco_fix_hold.tcl flow/eco_fix_hold_dr.tcl flow/hold_buffers.tcl flow/eco_guides.tcl
FINISH_TCL := flow/finish.tcl
VIEWS_TCL := flow/views.tcl flow/views_check.tcl

export FLOW_HOME BUILD_DIR NUM_THREADS CLOCK_TREE
export RTL_FILES SYNTH_UNITS

B := $(BUILD_DIR)
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
ODB_PYTHON := openroad -no_init -python -exit

.PHONY: eco-guides-test hold-fix-test synth synth-repeat proofs floorplan global_place place cts global_route route eco finish views picture layout-picture clock-picture congestion-picture report ci ci-flow-model ci-model ci-function ci-flow ci-early ci-checks signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
global_place: $(B)/3_1_global_place.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
global_route: $(B)/5_1_global_route.odb
route: $(B)/5_route.odb
eco: $(B)/5_2_eco.odb
finish: $(B)/6_final.odb
views: $(B)/views.done

# a stage's signature changes only with the content of its inputs; the floorplan and global placement
# read the constraints for their reports alone, so those stages do not depend on them
define signature
$(B)/stamps/$(1).sig: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo "$(3)"; cat $(2); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call signature,synth,$(RTL_FILES) flow/synth.tcl,$(SYNTH_UNITS),))
$(eval $(call signature,floorplan,$(B)/1_synth.v $(COMMON_TCL) $(FLOORPLAN_TCL),,$(B)/1_synth.v))
$(eval $(call signature,global_place,$(B)/2_floorplan.odb $(COMMON_TCL) $(GLOBAL_PLACE_TCL),,$(B)/2_floorplan.odb))
$(eval $(call signature,place,$(B)/3_1_global_place.odb $(COMMON_TCL) $(PLACE_TCL) $(SDC_FILES),tree=$(CLOCK_TREE),$(B)/3_1_global_place.odb))
$(eval $(call signature,cts,$(B)/3_place.odb $(COMMON_TCL) $(CTS_TCL) $(SDC_FILES),tree=$(CLOCK_TREE),$(B)/3_place.odb))
$(eval $(call signature,shift_hold,$(B)/4_cts.odb $(COMMON_TCL) $(SHIFT_HOLD_TCL) $(SDC_FILES),,$(B)/4_cts.odb))
$(eval $(call signature,setup_repair,$(B)/4_2_shift_hold.odb $(COMMON_TCL) $(SETUP_REPAIR_TCL) $(SDC_FILES),,$(B)/4_2_shift_hold.odb))
$(eval $(call signature,global_route,$(B)/4_3_setup.odb $(COMMON_TCL) $(GLOBAL_ROUTE_TCL) $(SDC_FILES),,$(B)/4_3_setup.odb))
$(eval $(call signature,route,$(B)/5_1_global_route.odb $(COMMON_TCL) $(ROUTE_TCL),,$(B)/5_1_global_route.odb))
$(eval $(call signature,eco,$(B)/5_route.odb $(COMMON_TCL) $(ECO_TCL) $(SDC_FILES),,$(B)/5_route.odb))
$(eval $(call signature,finish,$(B)/5_2_eco.odb $(COMMON_TCL) $(FINISH_TCL) $(SDC_FILES),,$(B)/5_2_eco.odb))
$(eval $(call signature,views,$(B)/6_final.odb $(COMMON_TCL) $(VIEWS_TCL) $(SDC_FILES),,$(B)/6_final.odb))

# run-time copies of the kit's compressed Liberty
MACRO_CELLS := fakeram7_128x64 fakeram7_256x32 fakeram7_256x34
# one typical view for the memories, under a library name for each corner
KIT_LIBS := $(foreach vt,L SL R,$(foreach corner,SS FF TT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2*.lib*)))
$(B)/lib/.done:
	@mkdir -p $(@D)
	for f in $(KIT_LIBS); do \
	  case $$f in *.gz) gunzip -c $$f > $(@D)/$$(basename $$f .gz) ;; *) cp $$f $(@D)/ ;; esac; done
	for cell in $(MACRO_CELLS); do for corner in SS FF; do \
	  sed "s/^library *( *$$cell *)/library ($${cell}_$$corner)/" $(PLATFORM_DIR)/lib/NLDM/$$cell.lib > $(@D)/$${cell}_$$corner.lib; done; done
	touch $@

$(B)/1_synth.v: $(B)/stamps/synth.sig | $(B)/lib/.done
	@mkdir -p $(B)/logs $(B)/reports
	yosys -c flow/synth.tcl > $(B)/logs/1_synth.log 2>&1 || { tail -30 $(B)/logs/1_synth.log; exit 1; }

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.sig
	$(OPENROAD) flow/floorplan.tcl > $(B)/logs/2_floorplan.log 2>&1 || { tail -30 $(B)/logs/2_floorplan.log; exit 1; }

$(B)/3_1_global_place.odb: $(B)/stamps/global_place.sig
	$(OPENROAD) flow/global_place.tcl > $(B)/logs/3_1_global_place.log 2>&1 || { tail -30 $(B)/logs/3_1_global_place.log; exit 1; }

$(B)/3_place.odb: $(B)/stamps/place.sig
	$(OPENROAD) flow/place.tcl > $(B)/logs/3_place.log 2>&1 || { tail -30 $(B)/logs/3_place.log; exit 1; }

$(B)/4_cts.odb: $(B)/stamps/cts.sig
	$(OPENROAD) flow/cts.tcl > $(B)/logs/4_1_cts.log 2>&1 || { tail -30 $(B)/logs/4_1_cts.log; exit 1; }
	$(OPENROAD) flow/cts_hold.tcl > $(B)/logs/4_cts_hold.log 2>&1 || { tail -30 $(B)/logs/4_cts_hold.log; exit 1; }

$(B)/4_2_shift_hold.odb: $(B)/stamps/shift_hold.sig
	$(OPENROAD) flow/shift_hold.tcl > $(B)/logs/4_2_shift_hold.log 2>&1 || { tail -30 $(B)/logs/4_2_shift_hold.log; exit 1; }

$(B)/4_3_setup.odb: $(B)/stamps/setup_repair.sig
	$(OPENROAD) flow/setup_repair.tcl > $(B)/logs/4_3_setup.log 2>&1 || { tail -30 $(B)/logs/4_3_setup.log; exit 1; }

$(B)/5_1_global_route.odb: $(B)/stamps/global_route.sig
	$(OPENROAD) flow/route.tcl > $(B)/logs/5_1_0_global_route.log 2>&1 || { tail -30 $(B)/logs/5_1_0_global_route.log; exit 1; }
	HOLD_IN=5_1_0_global_route HOLD_OUT=5_1_1_hold_fast HOLD_MARGIN=15 \
	  $(OPENROAD) flow/route_hold.tcl > $(B)/logs/5_1_1_hold_fast.log 2>&1 || { tail -30 $(B)/logs/5_1_1_hold_fast.log; exit 1; }
	$(OPENROAD) flow/route_repair.tcl > $(B)/logs/5_1_2_repair_slow.log 2>&1 || { tail -30 $(B)/logs/5_1_2_repair_slow.log; exit 1; }
	HOLD_IN=5_1_2_repair_slow HOLD_OUT=5_1_global_route HOLD_MARGIN=10 \
	  $(OPENROAD) flow/route_hold.tcl > $(B)/logs/5_1_global_route.log 2>&1 || { tail -30 $(B)/logs/5_1_global_route.log; exit 1; }

$(B)/5_route.odb: $(B)/stamps/route.sig
	$(OPENROAD) flow/detail_route.tcl > $(B)/logs/5_route.log 2>&1 || { tail -30 $(B)/logs/5_route.log; exit 1; }

# the last setup and slew misses of the routed database: threshold swaps that keep every wire, hold checked
# at the fast corner, then sizing and buffers on the nets that still fail and delay buffers for hold, the
# block routed again with the global-route stage's slew repair on its new global routes, extracted,
# threshold swaps with their hold check on the new wires, and delay buffers routed by themselves for the
# hold misses that are left. A detailed-route attempt that stops on a pin without an access point exits 3
# and names the pin, and the next attempt reroutes its net too; a round that still fails to route is dropped
# and its miss left to sign-off.
$(B)/5_2_eco.odb: $(B)/stamps/eco.sig
	$(OPENROAD) flow/eco_extract.tcl > $(B)/logs/5_2_eco_extract.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(B)/logs/5_2_eco.log 2>&1 || { tail -30 $(B)/logs/5_2_eco.log; exit 1; }
	$(OPENROAD) flow/eco_hold.tcl > $(B)/logs/5_2_eco_hold.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_hold.log; exit 1; }
	$(OPENROAD) flow/eco_route.tcl > $(B)/logs/5_2_eco_route.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route.log; exit 1; }
	@if [ -f $(B)/5_2_eco_route_gr.odb ]; then \
	  $(OPENROAD) flow/eco_route_repair.tcl > $(B)/logs/5_2_eco_route_repair.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route_repair.log; exit 1; }; \
	  $(OPENROAD) flow/eco_route_dr.tcl > $(B)/logs/5_2_eco_route_dr.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route_dr.log; exit 1; }; \
	fi
	ECO_PASS=route $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/5_2_eco_route_extract.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route_extract.log; exit 1; }
	ECO_PASS=route $(OPENROAD) flow/eco.tcl > $(B)/logs/5_2_eco_route_swap.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route_swap.log; exit 1; }
	ECO_PASS=route $(OPENROAD) flow/eco_hold.tcl > $(B)/logs/5_2_eco_route_hold.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_route_hold.log; exit 1; }
	@round=1; \
	while :; do \
	  FIX_ROUND=$$round $(OPENROAD) flow/eco_fix_hold.tcl > $(B)/logs/5_2_eco_fix_hold_$$round.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_fix_hold_$$round.log; exit 1; }; \
	  [ -f $(B)/5_2_eco_fix_pre.odb ] || break; \
	  attempt=1; \
	  until $(OPENROAD) flow/eco_fix_hold_dr.tcl > $(B)/logs/5_2_eco_fix_dr_$${round}_$$attempt.log 2>&1; do \
	    status=$$?; \
	    if [ $$status -ne 3 ] || [ $$attempt -ge 6 ]; then \
	      tail -5 $(B)/logs/5_2_eco_fix_dr_$${round}_$$attempt.log; \
	      FIX_ROUND=$$round FIX_STOP=1 $(OPENROAD) flow/eco_fix_hold.tcl > $(B)/logs/5_2_eco_fix_stop.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_fix_stop.log; exit 1; }; \
	      tail -1 $(B)/logs/5_2_eco_fix_stop.log; exit 0; \
	    fi; \
	    attempt=$$((attempt + 1)); \
	  done; \
	  ECO_PASS=fix $(OPENROAD) flow/eco_extract.tcl > $(B)/logs/5_2_eco_fix_extract_$$round.log 2>&1 || { tail -30 $(B)/logs/5_2_eco_fix_extract_$$round.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	tail -1 $(B)/logs/5_2_eco_fix_hold_$$round.log

$(B)/6_final.odb: $(B)/stamps/finish.sig
	$(OPENROAD) flow/finish.tcl > $(B)/logs/6_finish.log 2>&1 || { tail -30 $(B)/logs/6_finish.log; exit 1; }

include flow/views.mk

# synthesis again in a second build folder, the two netlists compared byte for byte
REPEAT_DIR ?= $(B)_repeat
synth-repeat: $(B)/1_synth.v
	$(MAKE) synth BUILD_DIR=$(REPEAT_DIR)
	cmp $(B)/1_synth.v $(REPEAT_DIR)/1_synth.v

# proofs that sign-off's surviving mutants change no output at their units
proofs:
	$(PYTHON) tb/formal/run_proofs.py --build $(B)/../proofs -j 2

# worst paths and violations by unit, for any saved stage: make report REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
report:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) flow/timing_report.tcl > $(B)/logs/report_$(REPORT_STAGE).log 2>&1 || { tail -30 $(B)/logs/report_$(REPORT_STAGE).log; exit 1; }
	cat $(B)/reports/$(REPORT_STAGE)_units.rpt

# pictures of the final layout and of its clock trees, from the final database, and the congestion map of
# the global route (the stage before the repairs' incremental routes)
layout-picture: $(B)/6_final.odb
	openroad -no_splash -python scripts/layout_picture.py --odb $(B)/6_final.odb --image runs/$(DESIGN)_layout.png

clock-picture: $(B)/6_final.odb
	openroad -no_splash -python scripts/clock_picture.py --odb $(B)/6_final.odb --image runs/$(DESIGN)_clock_tree.png

congestion-picture: $(B)/5_1_global_route.odb
	openroad -no_splash -threads 2 -python scripts/congestion_picture.py --odb $(B)/5_1_0_global_route.odb \
	  --layers M2-M7 --clock-layers M6-M7 --adjustment 0.25 --layer-adjustment M6=0.15 --image runs/$(DESIGN)_congestion.png

# the placement picture, cells coloured by region
picture: $(B)/3_place.odb
	klayout -zz -rd outlines=$(B)/reports/3_place_outlines.txt -rd image=runs/$(DESIGN)_placement.png -rd width=1600 -rd height=340 \
	  -r scripts/placement_picture.py

# the landing test: model, sign-off's function checks, the flow through global placement,
# sign-off's early check on the placed database, and the project's own checks
ci:
	$(MAKE) -j2 ci-function ci-flow-model
	$(MAKE) ci-early ci-checks

ci-flow-model: ci-model ci-flow

ci-model:
	$(PYTHON) -m pytest -q tests/

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_DIR)/function

ci-early: $(B)/3_1_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(B)/3_1_global_place.odb -j 4 --out $(SIGNOFF_DIR)/early

ci-checks:
	$(PYTHON) scripts/reset_xsim.py
	$(PYTHON) scripts/scan_shift_sim.py tests/scan_shift/scan_shift_sample.v
	tests/unit/run_block_writer.sh $(B)/../unit_block_writer
	tests/eco_guides/run.sh $(B)/../eco_guides
	tests/hold_fix/run.sh $(B)/../hold_fix

# the routed ECOs' guide check (flow/eco_guides.tcl) on a small routed block: a new net without guides gets
# guides over its pins' gcells and is routed, as does a net with a pin outside its old guides, and a net over
# 20 um that needs such guides stops the check
eco-guides-test:
	tests/eco_guides/run.sh $(B)/../eco_guides

# the ECO's delay buffers for the hold misses on routed wires (flow/hold_buffers.tcl) on a small routed block
hold-fix-test:
	tests/hold_fix/run.sh $(B)/../hold_fix

# through global placement, with the checks that stop a landing
ci-flow: $(B)/3_1_global_place.odb
	$(OPENROAD) flow/ci_checks.tcl > $(B)/logs/ci_checks.log 2>&1 || { tail -30 $(B)/logs/ci_checks.log; exit 1; }
	$(PYTHON) scripts/check_logs.py $(B)/logs/2_floorplan.log $(B)/logs/3_1_global_place.log $(B)/logs/ci_checks.log
	$(ODB_PYTHON) scripts/check_floorplan.py --build $(B) --odb $(B)/3_1_global_place.odb --global-placement

# the whole sign-off and, beside it, the project's own checks on the final layout and netlist, each with
# its own log; every one runs, and the target fails if any failed. They run side by side because the scan
# shift alone takes about half an hour in Icarus and sign-off about 45 minutes.
CHECKS_DIR ?= build/checks
PROJECT_CHECKS := placed final slvt clock_report scan_shift reset_xsim
signoff: views
	@status=0; mkdir -p $(CHECKS_DIR); \
	$(ODB_PYTHON) scripts/check_floorplan.py --build $(B) --odb $(B)/3_place.odb > $(CHECKS_DIR)/placed.log 2>&1 & placed=$$!; \
	$(ODB_PYTHON) scripts/check_floorplan.py --build $(B) --odb $(B)/6_final.odb --regions-released > $(CHECKS_DIR)/final.log 2>&1 & final=$$!; \
	$(ODB_PYTHON) scripts/slvt_share.py $(B)/6_final.odb > $(CHECKS_DIR)/slvt.log 2>&1 & slvt=$$!; \
	$(PYTHON) scripts/clock_report.py $(B)/6_final.odb --flow-build $(B) --build $(CHECKS_DIR)/clock_report \
	  --spef SS=$(B)/views/$(DESIGN)_SS.spef --spef FF=$(B)/views/$(DESIGN)_FF.spef --threads 1 \
	  --summary $(CHECKS_DIR)/clock_report_summary.txt > $(CHECKS_DIR)/clock_report.log 2>&1 & clock_report=$$!; \
	$(PYTHON) scripts/scan_shift_sim.py $(B)/views/$(DESIGN).v --build $(CHECKS_DIR)/scan_shift --name final > $(CHECKS_DIR)/scan_shift.log 2>&1 & scan_shift=$$!; \
	$(PYTHON) scripts/reset_xsim.py --netlist $(B)/views/$(DESIGN).v --build $(CHECKS_DIR)/reset_xsim --name final > $(CHECKS_DIR)/reset_xsim.log 2>&1 & reset_xsim=$$!; \
	signoff run signoff/$(DESIGN).toml -D flow=$(B) -j $(NUM_THREADS) --record --out $(SIGNOFF_DIR)/$(DESIGN) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  eval pid=\$$$$check; \
	  if wait $$pid; then result=pass; else result=FAIL; status=1; fi; \
	  echo "== $$check: $$result"; cat $(CHECKS_DIR)/$$check.log; \
	done; \
	exit $$status

clean:
	rm -rf $(B)
