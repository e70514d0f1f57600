# ==============================================================================
# flow.mk  Physical flow targets of the qru block
# ==============================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_RUN      ?= qru
FLOW_DIR       = $(FLOW_ROOT)/build/flow/$(FLOW_RUN)
FLOW_SCRIPTS   = $(FLOW_ROOT)/flow/scripts
FLOW_CORES    := 4

# Sources from design.json once the top exists, else the bring-up skeleton
FLOW_SOURCES ?= $(if $(wildcard $(FLOW_ROOT)/rtl/qru.sv), \
  $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")), \
  $(FLOW_ROOT)/build/flow/skeleton/qru.sv)

FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS_ARGS ?=

FLOW_ENV = FLOW_ROOT=$(FLOW_ROOT) FLOW_DIR=$(FLOW_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM)

# One OpenROAD session a stage: script, output stage
define flow_openroad
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && $(FLOW_ENV) /usr/bin/time -f 'elapsed %e s, peak %M kB' \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/$(1).tcl \
	  > $(FLOW_DIR)/logs/$(2).log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(2).log; false)
	tail -3 $(FLOW_DIR)/logs/$(2).log
endef

# Picture of a stage, without the power grid
define flow_image
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) FLOW_IMAGE_STAGE=$(1) \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(FLOW_DIR)/logs/$(1)_image.log 2>&1
endef

FLOW_SETTINGS = $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/load.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-selftest flow-cts flow-clean

# ------------------------------------------------------------------------------
# Synthesis, ORFS
# ------------------------------------------------------------------------------

flow-synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_SOURCES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/qru_func.sdc
	mkdir -p $(FLOW_DIR)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  QRU_ROOT=$(FLOW_ROOT) QRU_SOURCES="$(strip $(FLOW_SOURCES))" \
	  WORK_HOME=$(FLOW_DIR)/orfs RESULTS_DIR=$(FLOW_DIR)/orfs/results LOG_DIR=$(FLOW_DIR)/orfs/logs \
	  OBJECTS_DIR=$(FLOW_DIR)/orfs/objects REPORTS_DIR=$(FLOW_DIR)/orfs/reports \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ORFS_ARGS) \
	  $(FLOW_DIR)/orfs/results/1_2_yosys.v
	cp $(FLOW_DIR)/orfs/results/1_2_yosys.v $@
	grep -A3 "Chip area" $(FLOW_DIR)/orfs/reports/synth_stat.txt | head -4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

flow-floorplan: $(FLOW_DIR)/2_5_pdn.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETTINGS)
	$(call flow_openroad,floorplan,2_1_floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_SCRIPTS)/macros.tcl
	$(call flow_openroad,macros,2_2_macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(FLOW_SCRIPTS)/pins.tcl
	$(call flow_openroad,pins,2_3_pins)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb $(FLOW_SCRIPTS)/taps.tcl
	$(call flow_openroad,taps,2_4_taps)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_taps.odb $(FLOW_SCRIPTS)/pdn.tcl
	$(call flow_openroad,pdn,2_5_pdn)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

flow-place: $(FLOW_DIR)/3_4_detail_place.odb

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_5_pdn.odb $(FLOW_SCRIPTS)/scan.tcl
	$(call flow_openroad,scan,3_1_scan)

$(FLOW_DIR)/3_2_global_place.odb: $(FLOW_DIR)/3_1_scan.odb $(FLOW_SCRIPTS)/global_place.tcl
	$(call flow_openroad,global_place,3_2_global_place)
	$(call flow_image,3_2_global_place)

$(FLOW_DIR)/3_3_repair.odb: $(FLOW_DIR)/3_2_global_place.odb $(FLOW_SCRIPTS)/repair.tcl
	$(call flow_openroad,repair,3_3_repair)

$(FLOW_DIR)/3_4_detail_place.odb: $(FLOW_DIR)/3_3_repair.odb $(FLOW_SCRIPTS)/detail_place.tcl
	$(call flow_openroad,detail_place,3_4_detail_place)
	$(call flow_image,3_4_detail_place)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOW_CHECK_ODB ?= $(FLOW_DIR)/3_4_detail_place.odb

flow-check: $(FLOW_CHECK_ODB)
	cd $(FLOW_DIR) && $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/check_floorplan.tcl

# The check must refuse a spoiled copy of the placed design
flow-check-selftest: $(FLOW_CHECK_ODB)
	cd $(FLOW_DIR) && $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/spoil.tcl > $(FLOW_DIR)/logs/spoil.log 2>&1
	cd $(FLOW_DIR) && if $(FLOW_ENV) FLOW_CHECK_ODB=$(FLOW_DIR)/spoiled.odb \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/check_floorplan.tcl > $(FLOW_DIR)/logs/spoiled_check.log 2>&1; \
	  then echo "check_floorplan accepted a spoiled design"; false; fi
	grep "^FAIL\|violations" $(FLOW_DIR)/logs/spoiled_check.log

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

flow-cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_SCRIPTS)/cts.tcl
	$(call flow_openroad,cts,4_cts)

flow-clean:
	rm -rf $(FLOW_DIR)
