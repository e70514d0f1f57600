# =============================================================================
# checks.mk  Project checks beside sign-off
# =============================================================================

QRU_ODB     ?= build/flow/qru/final.odb
QRU_NETLIST ?= build/flow/qru/final.v
OPENROAD    ?= openroad

.PHONY: checks check-four-state check-scan check-clock-tree check-vt check-m7

checks: check-four-state check-scan check-clock-tree check-vt check-m7

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

check-four-state:
	checks/four_state.sh

# -----------------------------------------------------------------------------
# Netlist and layout
# -----------------------------------------------------------------------------

check-scan:
	checks/scan_flush.sh $(QRU_NETLIST)

check-clock-tree:
	QRU_ODB=$(QRU_ODB) $(OPENROAD) -no_init -no_splash -exit checks/clock_tree.tcl

check-vt:
	QRU_ODB=$(QRU_ODB) $(OPENROAD) -no_init -no_splash -exit checks/vt_mix.tcl

check-m7:
	$(OPENROAD) -python -exit checks/m7_reserved.py $(QRU_ODB)
