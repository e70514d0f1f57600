# ==============================================================================
# flow.mk  Physical flow targets of the qru block
# ==============================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_RUN      ?= qru
FLOW_DIR       = $(FLOW_ROOT)/build/flow/$(FLOW_RUN)
FLOW_VIEWS    ?= $(FLOW_ROOT)/build/views
FLOW_SCRIPTS   = $(FLOW_ROOT)/flow/scripts
FLOW_CORES    := 4
SIGNOFF       ?= signoff

# Sources from design.json once the top exists, else the bring-up skeleton
FLOW_SOURCES ?= $(if $(wildcard $(FLOW_ROOT)/rtl/qru.sv), \
  $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")), \
  $(FLOW_ROOT)/build/flow/skeleton/qru.sv)

# Weak fractional drives, scan flops, clock gates and the flop without a scan
# twin, as in flow/scripts/settings.tcl with its reasons
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS_ARGS ?=

FLOW_ENV   = FLOW_ROOT=$(FLOW_ROOT) FLOW_DIR=$(FLOW_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_VIEWS=$(FLOW_VIEWS)
FLOW_TIME  = /usr/bin/time -f 'elapsed %e s, peak %M kB'
FLOW_STAMP = FLOW_ROOT=$(FLOW_ROOT) python3 $(FLOW_SCRIPTS)/stamp.py

# Every OpenROAD stage reads these, and the constraints source the port budget helper
FLOW_SETTINGS = $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_ROOT)/constraints/qru_func.sdc /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is a stamp file whose prerequisites are the stage's inputs, the
# upstream stamp among them. The recipe always runs and skips the work when the
# recorded digests equal those of the inputs now, so file dates never count.
# With FLOW_ADOPT=1 an existing output is taken as made from the present
# inputs, for a run that was made before the stamps.
# $(1) work, run only when stale; $(2) output the stamp stands for; $(3) values
define flow_stamped
	@if $(FLOW_STAMP) fresh $@ $(2) $(3) $(filter-out FORCE,$^); then echo "$(notdir $(2)): inputs unchanged"; \
	elif [ -n "$(FLOW_ADOPT)" ] && [ -f $(2) ]; then echo "$(notdir $(2)): adopted"; \
	  $(FLOW_STAMP) write $@ $(2) $(3) $(filter-out FORCE,$^); \
	else { $(1); } && $(FLOW_STAMP) write $@ $(2) $(3) $(filter-out FORCE,$^); fi
endef

# One OpenROAD session: script, log name, extra environment
flow_session = mkdir -p $(FLOW_DIR)/logs && cd $(FLOW_DIR) && $(FLOW_ENV) $(3) $(FLOW_TIME) \
  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/$(1).tcl > logs/$(2).log 2>&1 \
  || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }; tail -3 $(FLOW_DIR)/logs/$(2).log

# Picture of a stage, without the power grid
flow_image = cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) FLOW_IMAGE_STAGE=$(1) \
  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > logs/$(1)_image.log 2>&1

# A stage that turns one database into the next
flow_stage = $(call flow_stamped,$(call flow_session,$(1),$(2)),$(FLOW_DIR)/$(2).odb)

.PHONY: FORCE flow-synth flow-floorplan flow-place flow-check flow-check-selftest flow-cts flow-grt flow-route \
  flow-final flow-gds flow-drc flow-ci flow-clean views views-update power-sources

FORCE:

# ------------------------------------------------------------------------------
# Synthesis, ORFS
# ------------------------------------------------------------------------------

flow-synth: $(FLOW_DIR)/1_synth.stamp

# ORFS decides by file dates, so its work area is cleared whenever the stamp is
# stale. It is called as plain make, not $(MAKE), so that make -n runs nothing.
# The bench part of design.json does not reach synthesis, so only its source
# list is recorded, as a value.
FLOW_SOURCE_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))" 2>/dev/null)

$(FLOW_DIR)/1_synth.stamp: $(FLOW_SOURCES) $(FLOW_ROOT)/flow/config.mk \
    $(FLOW_ROOT)/constraints/qru_func.sdc FORCE
	$(call flow_stamped,rm -rf $(FLOW_DIR)/orfs && mkdir -p $(FLOW_DIR)/orfs \
	  && make -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	    QRU_ROOT=$(FLOW_ROOT) QRU_SOURCES="$(strip $(FLOW_SOURCES))" \
	    WORK_HOME=$(FLOW_DIR)/orfs RESULTS_DIR=$(FLOW_DIR)/orfs/results LOG_DIR=$(FLOW_DIR)/orfs/logs \
	    OBJECTS_DIR=$(FLOW_DIR)/orfs/objects REPORTS_DIR=$(FLOW_DIR)/orfs/reports \
	    NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ORFS_ARGS) \
	    $(FLOW_DIR)/orfs/results/1_2_yosys.v \
	  && cp $(FLOW_DIR)/orfs/results/1_2_yosys.v $(FLOW_DIR)/1_synth.v \
	  && grep -A3 "Chip area" $(FLOW_DIR)/orfs/reports/synth_stat.txt | head -4,$(FLOW_DIR)/1_synth.v, \
	  --value '$(FLOW_DONT_USE)' --value '$(FLOW_ORFS_ARGS)' --value '$(FLOW_SOURCE_LIST)')

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

flow-floorplan: $(FLOW_DIR)/2_5_pdn.stamp

$(FLOW_DIR)/2_1_floorplan.stamp: $(FLOW_DIR)/1_synth.stamp $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,floorplan,2_1_floorplan)

$(FLOW_DIR)/2_2_macros.stamp: $(FLOW_DIR)/2_1_floorplan.stamp $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,macros,2_2_macros)

$(FLOW_DIR)/2_3_pins.stamp: $(FLOW_DIR)/2_2_macros.stamp $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,pins,2_3_pins)

$(FLOW_DIR)/2_4_taps.stamp: $(FLOW_DIR)/2_3_pins.stamp $(FLOW_SCRIPTS)/taps.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,taps,2_4_taps)

$(FLOW_DIR)/2_5_pdn.stamp: $(FLOW_DIR)/2_4_taps.stamp $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,pdn,2_5_pdn)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

flow-place: $(FLOW_DIR)/3_4_detail_place.stamp

$(FLOW_DIR)/3_1_scan.stamp: $(FLOW_DIR)/2_5_pdn.stamp $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,scan,3_1_scan)

$(FLOW_DIR)/3_2_global_place.stamp: $(FLOW_DIR)/3_1_scan.stamp $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/stall_tree.tcl \
    $(FLOW_SETTINGS) FORCE
	$(call flow_stamped,$(call flow_session,global_place,3_2_global_place) \
	  && $(call flow_image,3_2_global_place),$(FLOW_DIR)/3_2_global_place.odb)

$(FLOW_DIR)/3_3_repair.stamp: $(FLOW_DIR)/3_2_global_place.stamp $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/stall_tree.tcl \
    $(FLOW_SETTINGS) FORCE
	$(call flow_stage,repair,3_3_repair)

$(FLOW_DIR)/3_4_detail_place.stamp: $(FLOW_DIR)/3_3_repair.stamp $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stamped,$(call flow_session,detail_place,3_4_detail_place) \
	  && $(call flow_image,3_4_detail_place),$(FLOW_DIR)/3_4_detail_place.odb)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOW_CHECK_STAGE ?= 3_4_detail_place
FLOW_CHECK_ODB    = $(FLOW_DIR)/$(FLOW_CHECK_STAGE).odb

flow-check: $(FLOW_DIR)/$(FLOW_CHECK_STAGE).stamp
	cd $(FLOW_DIR) && $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/check_floorplan.tcl

# The check must refuse a spoiled copy of the placed design
flow-check-selftest: $(FLOW_DIR)/$(FLOW_CHECK_STAGE).stamp
	cd $(FLOW_DIR) && $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/spoil.tcl > $(FLOW_DIR)/logs/spoil.log 2>&1
	cd $(FLOW_DIR) && if $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_DIR)/spoiled.odb \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/check_floorplan.tcl > $(FLOW_DIR)/logs/spoiled_check.log 2>&1; \
	  then echo "check_floorplan accepted a spoiled design"; false; fi
	grep "^FAIL\|violations" $(FLOW_DIR)/logs/spoiled_check.log

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

flow-cts: $(FLOW_DIR)/4_cts.stamp

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_4_detail_place.stamp $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_balance.tcl \
    $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,cts,4_cts)

flow-grt: $(FLOW_DIR)/5_1_global_route.stamp

flow-route: $(FLOW_DIR)/5_route.stamp

$(FLOW_DIR)/5_1_global_route.stamp: $(FLOW_DIR)/4_cts.stamp $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/scan_order.tcl \
    $(FLOW_SETTINGS) FORCE
	$(call flow_stage,global_route,5_1_global_route)

$(FLOW_DIR)/5_2_detail_route.stamp: $(FLOW_DIR)/5_1_global_route.stamp $(FLOW_SCRIPTS)/route.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,route,5_2_detail_route)

# The route stage stops after iteration 1. The reroute stage takes up its
# database and routes again only the nets that its markers name, keeping the
# wires of every other net (flow/scripts/reroute.tcl, runs/018).
$(FLOW_DIR)/5_2_reroute.stamp: $(FLOW_DIR)/5_2_detail_route.stamp $(FLOW_SCRIPTS)/reroute.tcl \
    $(FLOW_SCRIPTS)/route_wired.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,reroute,5_2_reroute)

# ECO on the rerouted database with its extracted parasitics, by
# threshold-voltage swaps only, which need no route (flow/scripts/eco.tcl),
# then fill in a session of its own. With FLOW_ECO=0 the routed database is
# filled as it is, to measure the route without the ECO.
# The ECO and fill take the route stage's database (after iteration 1)
# unless FLOW_REROUTE=1 puts the reroute stage between them. The reroute
# takes about five hours to its iteration 6 (runs/018), so the route,
# reroute and sign-off do not fit in one working session, and the default
# flow leaves it out (runs/019).
FLOW_REROUTE ?= 0
FLOW_ROUTED = $(if $(filter 1,$(FLOW_REROUTE)),5_2_reroute,5_2_detail_route)
$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/$(FLOW_ROUTED).stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_apply.tcl \
    $(FLOW_SCRIPTS)/wire_check.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stamped,$(call flow_session,eco,5_3_eco_repair,FLOW_ROUTED=$(FLOW_ROUTED)) \
	  && $(call flow_session,eco_apply,5_3_eco,FLOW_ROUTED=$(FLOW_ROUTED)),$(FLOW_DIR)/5_3_eco.odb,--value $(FLOW_ROUTED))

# Slew repair by new buffers on the ECO's database, with its extraction
# (flow/scripts/eco_buffers.tcl), then a detailed route of their nets and
# two more router iterations on the whole block (flow/scripts/eco_route.tcl).
# On run 030's database (run 031, runs/031) it took sign-off's slew misses
# at SS from 225 pins to 65, but setup at SS from -1.7 to -12.3 ps and the
# router's markers from 13,057 to 13,738, in 2.6 hours, so the default flow
# leaves it out and make runs it only with FLOW_SLEW_ECO=1.
$(FLOW_DIR)/5_4_eco_buffers.stamp: $(FLOW_DIR)/5_3_eco.stamp $(FLOW_SCRIPTS)/eco_buffers.tcl \
    $(FLOW_SCRIPTS)/wire_check.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,eco_buffers,5_4_eco_buffers)

$(FLOW_DIR)/5_5_eco_route.stamp: $(FLOW_DIR)/5_4_eco_buffers.stamp $(FLOW_SCRIPTS)/eco_route.tcl \
    $(FLOW_SCRIPTS)/route_wired.tcl $(FLOW_SCRIPTS)/wire_check.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,eco_route,5_5_eco_route)

FLOW_ECO ?= 1
FLOW_SLEW_ECO ?= 0
FLOW_ECO_LAST = $(if $(filter 1,$(FLOW_SLEW_ECO)),5_5_eco_route,5_3_eco)
FLOW_FILL_FROM = $(if $(filter 1,$(FLOW_ECO)),$(FLOW_ECO_LAST),$(FLOW_ROUTED))
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/$(FLOW_FILL_FROM).stamp $(FLOW_SCRIPTS)/fill.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stamped,$(call flow_session,fill,5_route,FLOW_FILL_FROM=$(FLOW_FILL_FROM)) \
	  && $(call flow_image,5_route),$(FLOW_DIR)/5_route.odb,--value $(FLOW_FILL_FROM))

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ------------------------------------------------------------------------------

flow-final: $(FLOW_DIR)/final.stamp $(FLOW_DIR)/gds.stamp

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/5_route.stamp $(FLOW_SCRIPTS)/final.tcl $(FLOW_SETTINGS) FORCE
	$(call flow_stage,final,final)

# Streamed by the ORFS script with the platform's layer map, cells kept as
# instances. The SRAMs have no layout and stay empty cells.
FLOW_LEFS = $(addprefix $(FLOW_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)
FLOW_GDS  = $(addprefix $(FLOW_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

flow-gds: $(FLOW_DIR)/gds.stamp

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.stamp $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py FORCE
	$(call flow_stamped,cd $(FLOW_DIR) \
	  && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --lef-files $(FLOW_LEFS) \
	  && GDS_ALLOW_EMPTY='fakeram.*' $(FLOW_TIME) klayout -zz -rd design_name=qru -rd in_def=final.def \
	    -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/final_gds.log 2>&1 \
	  || { tail -20 logs/final_gds.log; exit 1; }; tail -4 logs/final_gds.log,$(FLOW_DIR)/final.gds)

# ------------------------------------------------------------------------------
# The flow's DRC deck on the whole die
# ------------------------------------------------------------------------------

# Sign-off runs the flow's KLayout deck on a draw of the die's 10 um windows
# (98 of 486), so most of the die goes unread in any one sign-off. This report
# runs the same rules on the whole die, on a copy of the GDS with the layers
# from M1 up (flow/scripts/drc_layers.py; the front-end layers lie inside the
# kit's cells only), and counts its markers by rule (reports/drc_die.txt), for
# the record; it judges nothing. The deck as shipped runs in deep mode on one
# core and had not ended after 2 h 21 min on run 033's tree-stage layout, so
# the report runs a run-time copy that is flat in 20 um tiles on
# FLOW_DRC_THREADS threads (flow/scripts/drc_tiled.py, three lines changed, no
# rule): 45 minutes and 6.9 GB on run 033's final GDS (runs/033). Every
# marker is listed in reports/drc_die_places.txt, which
# flow/scripts/drc_places.py holds against the router's markers. Gaps at
# short edges on M1 to M3, which the deck's spacing rules drop, are measured
# by make check-short-edge-gaps.
FLOW_DRC_DECK = $(FLOW_PLATFORM)/drc/asap7.lydrc
FLOW_DRC_THREADS ?= 6

flow-drc: $(FLOW_DIR)/drc.stamp

$(FLOW_DIR)/drc.stamp: $(FLOW_DIR)/gds.stamp $(FLOW_DRC_DECK) $(FLOW_SCRIPTS)/drc_layers.py \
    $(FLOW_SCRIPTS)/drc_tiled.py $(FLOW_SCRIPTS)/drc_summary.py FORCE
	$(call flow_stamped,cd $(FLOW_DIR) && mkdir -p reports \
	  && python3 $(FLOW_SCRIPTS)/drc_layers.py final.gds reports/drc_die.gds \
	  && python3 $(FLOW_SCRIPTS)/drc_tiled.py $(FLOW_DRC_DECK) reports/drc_die.lydrc --threads $(FLOW_DRC_THREADS) \
	  && $(FLOW_TIME) klayout -b -r reports/drc_die.lydrc -rd in_gds=$(FLOW_DIR)/reports/drc_die.gds \
	    -rd report_file=$(FLOW_DIR)/reports/drc_die.lyrdb > logs/drc_die.log 2>&1 \
	  && python3 $(FLOW_SCRIPTS)/drc_summary.py reports/drc_die.lyrdb \
	    --list reports/drc_die_places.txt > reports/drc_die.txt \
	  || { tail -20 logs/drc_die.log; cat reports/drc_die.txt; exit 1; }; \
	  tail -1 logs/drc_die.log; cat reports/drc_die.txt,$(FLOW_DIR)/reports/drc_die.lyrdb,--value $(FLOW_DRC_THREADS))

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# Rewrites signoff/qru.power.toml, which is committed, from the final grid
power-sources: $(FLOW_DIR)/final.stamp
	cd $(FLOW_ROOT) && openroad -python -exit -no_splash \
	  $(FLOW_SCRIPTS)/ir_sources.py $(FLOW_DIR)/final.odb

# ------------------------------------------------------------------------------
# Continuous integration: synthesis to global placement
# ------------------------------------------------------------------------------

flow-ci: $(FLOW_DIR)/3_2_global_place.stamp
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-check FLOW_CHECK_STAGE=3_2_global_place
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/qru.toml --early $(FLOW_DIR)/3_2_global_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each view is written from the final database by a script of its own. The
# kit has one extraction rule set, so every corner gets the same parasitics.
views: $(FLOW_VIEWS)/qru.lef.stamp $(addprefix $(FLOW_VIEWS)/qru_,ss.lib.stamp tt.lib.stamp ff.lib.stamp) \
    $(FLOW_VIEWS)/qru.v.stamp $(FLOW_VIEWS)/qru_func.sdc.stamp $(FLOW_VIEWS)/qru_shift.sdc.stamp $(FLOW_DIR)/gds.stamp
	cp $(FLOW_DIR)/final.gds $(FLOW_VIEWS)/qru.gds
	for corner in ss tt ff; do cp $(FLOW_DIR)/final.spef $(FLOW_VIEWS)/qru_$$corner.spef; done
	ls -l $(FLOW_VIEWS)

$(FLOW_VIEWS)/qru.lef.stamp: $(FLOW_DIR)/final.stamp $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/settings.tcl FORCE
	mkdir -p $(FLOW_VIEWS)
	$(call flow_stamped,$(call flow_session,abstract,views_lef),$(FLOW_VIEWS)/qru.lef)

$(FLOW_VIEWS)/qru.v.stamp: $(FLOW_DIR)/final.stamp $(FLOW_SCRIPTS)/netlist.tcl $(FLOW_SCRIPTS)/settings.tcl FORCE
	mkdir -p $(FLOW_VIEWS)
	$(call flow_stamped,$(call flow_session,netlist,views_netlist),$(FLOW_VIEWS)/qru.v)

# One session a corner
$(FLOW_VIEWS)/qru_%.lib.stamp: $(FLOW_DIR)/final.stamp $(FLOW_SCRIPTS)/timing_model.tcl $(FLOW_SETTINGS) FORCE
	mkdir -p $(FLOW_VIEWS)
	$(call flow_stamped,$(call flow_session,timing_model,views_$*_lib,FLOW_CORNER=$(FLOW_CORNER_$*)),$(FLOW_VIEWS)/qru_$*.lib)

FLOW_CORNER_ss = slow
FLOW_CORNER_tt = typical
FLOW_CORNER_ff = fast

# One session a mode
$(FLOW_VIEWS)/qru_%.sdc.stamp: $(FLOW_DIR)/final.stamp $(FLOW_SCRIPTS)/mode_constraints.tcl $(FLOW_SETTINGS) \
    $(FLOW_ROOT)/constraints/qru_%.sdc FORCE
	mkdir -p $(FLOW_VIEWS)
	$(call flow_stamped,$(call flow_session,mode_constraints,views_$*_sdc,FLOW_MODE=$*),$(FLOW_VIEWS)/qru_$*.sdc)

# Sign-off compares the committed views with these, and check-m7 reads the LEF
signoff: views

# The committed views are renewed only from a detail-routed final database
FLOW_COMMITTED_VIEWS = qru.lef qru_ss.lib qru_tt.lib qru_ff.lib

views-update: views
	@grep -q '5_route.stamp' $(FLOW_DIR)/final.stamp \
	  || { echo "views-update: $(FLOW_DIR)/final.odb was not made from a routed database"; exit 1; }
	mkdir -p $(FLOW_ROOT)/views
	cp $(addprefix $(FLOW_VIEWS)/,$(FLOW_COMMITTED_VIEWS)) $(FLOW_ROOT)/views/

flow-clean:
	rm -rf $(FLOW_DIR)
