# =============================================================================
# checks.mk  Project checks beside sign-off
# =============================================================================

QRU_ODB     ?= build/flow/qru/final.odb
QRU_NETLIST ?= build/flow/qru/final.v
QRU_SPEF    ?= $(patsubst %.odb,%.spef,$(QRU_ODB))
QRU_LEF     ?= build/views/qru.lef
QRU_GDS     ?= build/flow/qru/final.gds
OPENROAD    ?= openroad

.PHONY: checks check-four-state check-turnaround check-scan check-clock-tree check-vt check-m7 \
  check-utilization check-turnaround-selftest check-utilization-selftest check-clock-tree-selftest \
  check-m7-selftest check-pass-through check-short-edge-gaps check-short-edge-gaps-selftest

checks: check-four-state check-turnaround check-pass-through check-scan check-clock-tree check-vt check-m7 check-utilization \
  check-short-edge-gaps

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

check-four-state:
	checks/four_state.sh

check-turnaround:
	checks/turnaround.sh

# Tone intervals after tones passed through at LANES = 4. The sign-off bench
# runs test=pass_through at LANES = 3 only.
check-pass-through:
	tb/run_bench.sh --lanes 4 --run +test=pass_through

# -----------------------------------------------------------------------------
# Netlist and layout
# -----------------------------------------------------------------------------

check-scan:
	checks/scan_flush.sh $(QRU_NETLIST)

check-clock-tree:
	QRU_ODB=$(QRU_ODB) QRU_SPEF=$(QRU_SPEF) $(OPENROAD) -no_init -no_splash -exit checks/clock_tree.tcl

check-vt:
	QRU_ODB=$(QRU_ODB) $(OPENROAD) -no_init -no_splash -exit checks/vt_mix.tcl

# The database and the abstract LEF
check-m7:
	$(OPENROAD) -python -exit checks/m7_reserved.py $(QRU_ODB) $(QRU_LEF)

check-utilization:
	QRU_ODB=$(QRU_ODB) $(OPENROAD) -no_init -no_splash -exit checks/utilization.tcl

# Gaps under 18 nm on M1 to M3 of the whole GDS, short edges included, which
# the flow's deck drops; gaps at short edges under the larger line-end values
# are printed too (checks/short_edge_gaps.py)
check-short-edge-gaps:
	python3 checks/short_edge_gaps.py $(QRU_GDS) --out build/checks/short_edge_gaps

# -----------------------------------------------------------------------------
# Checks on known-bad inputs, each of which must fail
# -----------------------------------------------------------------------------

CHECKS_BAD = build/checks/bad

check-turnaround-selftest:
	mkdir -p $(CHECKS_BAD)
	if checks/turnaround.sh --limit 10 > $(CHECKS_BAD)/turnaround_limit.log 2>&1; then \
	  echo "turnaround accepted a limit of 10 cycles"; false; fi
	grep "^turnaround max\|^FAIL" $(CHECKS_BAD)/turnaround_limit.log
	printf 'BENCH PASS\nTURNAROUND tones 1 max 25\nexit 0\n' > $(CHECKS_BAD)/run.over.log
	if checks/turnaround.sh --log $(CHECKS_BAD)/run.over.log > $(CHECKS_BAD)/turnaround_over.log 2>&1; then \
	  echo "turnaround accepted 25 cycles"; false; fi
	grep "^FAIL" $(CHECKS_BAD)/turnaround_over.log
	printf 'BENCH PASS\nexit 0\n' > $(CHECKS_BAD)/run.missing.log
	if checks/turnaround.sh --log $(CHECKS_BAD)/run.missing.log > $(CHECKS_BAD)/turnaround_missing.log 2>&1; then \
	  echo "turnaround accepted a run without a figure"; false; fi
	grep "^FAIL" $(CHECKS_BAD)/turnaround_missing.log

check-utilization-selftest:
	mkdir -p $(CHECKS_BAD)
	QRU_ODB=$(QRU_ODB) QRU_SPOILED=$(CHECKS_BAD)/utilization.odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/utilization_spoil.tcl > $(CHECKS_BAD)/utilization_spoil.log 2>&1
	if QRU_ODB=$(CHECKS_BAD)/utilization.odb $(OPENROAD) -no_init -no_splash -exit checks/utilization.tcl \
	  > $(CHECKS_BAD)/utilization.log 2>&1; then echo "utilization accepted a square core"; false; fi
	grep "^utilization\|^FAIL" $(CHECKS_BAD)/utilization.log

check-clock-tree-selftest:
	mkdir -p $(CHECKS_BAD)
	QRU_ODB=$(QRU_ODB) QRU_SPOILED=$(CHECKS_BAD)/clock_tree.odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/clock_tree_spoil.tcl > $(CHECKS_BAD)/clock_tree_spoil.log 2>&1
	if QRU_ODB=$(CHECKS_BAD)/clock_tree.odb QRU_LOGS=$(CHECKS_BAD)/clock_tree \
	  $(OPENROAD) -no_init -no_splash -exit checks/clock_tree.tcl > $(CHECKS_BAD)/clock_tree.log 2>&1; \
	  then echo "clock_tree accepted an unbalanced branch"; false; fi
	grep "^clock_tree_spoil" $(CHECKS_BAD)/clock_tree_spoil.log
	grep "^FAIL clock_tree: register skew" $(CHECKS_BAD)/clock_tree.log

# An M7 obstruction 0.2 um wide, more than the 0.192 um between reserved
# tracks, covers one of them whatever their phase
check-m7-selftest:
	mkdir -p $(CHECKS_BAD)
	sed '/^  OBS$$/a\    LAYER M7 ;\n      RECT 100.000 50.000 100.200 60.000 ;' $(QRU_LEF) > $(CHECKS_BAD)/m7_reserved.lef
	if $(OPENROAD) -python -exit checks/m7_reserved.py $(QRU_ODB) $(CHECKS_BAD)/m7_reserved.lef \
	  > $(CHECKS_BAD)/m7_reserved.log 2>&1; then echo "m7_reserved accepted a LEF that blocks a reserved track"; false; fi
	grep "^FAIL\|on the track" $(CHECKS_BAD)/m7_reserved.log

# Known layouts: two wires 18 nm apart pass; a stub's tip 15 nm from a wire's
# side, a short edge against a long one, fails. Needs no build.
check-short-edge-gaps-selftest:
	mkdir -p $(CHECKS_BAD)
	python3 checks/short_edge_gaps_spoil.py $(CHECKS_BAD)/short_edge_gaps
	python3 checks/short_edge_gaps.py $(CHECKS_BAD)/short_edge_gaps/clean.gds \
	  > $(CHECKS_BAD)/short_edge_gaps_clean.log 2>&1 \
	  || { cat $(CHECKS_BAD)/short_edge_gaps_clean.log; echo "short_edge_gaps refused two wires 18 nm apart"; false; }
	if python3 checks/short_edge_gaps.py $(CHECKS_BAD)/short_edge_gaps/bad.gds \
	  > $(CHECKS_BAD)/short_edge_gaps_bad.log 2>&1; then echo "short_edge_gaps accepted a 15 nm gap at a short edge"; false; fi
	grep "^FAIL short_edge_gaps: 1 gaps under 18 nm" $(CHECKS_BAD)/short_edge_gaps_bad.log
