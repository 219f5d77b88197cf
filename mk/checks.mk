# the project's own checks of targets that signoff does not measure, with
# their bad cases
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_BAD = $(CHECKS_OUT)/bad
FLOW_HOME ?= /opt/orfs/flow

# Final databases by default. CHECK_ESTIMATE=1 allows a trial on placed
# databases, with parasitics estimated from placement and marked as such.
CHECK_ESTIMATE ?= 0
CHECK_PART_ODB ?= $(PART_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECK_PART_SYNTH ?= $(PART_RESULTS)/1_synth.odb
CHECK_PARASITICS = $(CHECKS_OUT)/parasitics
ifeq ($(CHECK_ESTIMATE),1)
CHECK_PART_NETLIST ?= $(CHECK_PARASITICS)/ifu_part.v
CHECK_TOP_NETLIST ?= $(CHECK_PARASITICS)/ifu.v
CHECK_TRIAL = --estimate
CHECK_RULES_TRIAL = --placed
else
CHECK_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
endif

# slow Liberty, which estimation needs to time the nets
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))
CHECK_PART_LIBS = $(CHECK_CELL_LIBS) $(CHECK_LIB_DIR)/fakeregfile_64x64.lib $(CHECK_LIB_DIR)/fakeregfile_128x64.lib
CHECK_TOP_LIBS = $(CHECK_CELL_LIBS) $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_256x34.lib \
  $(PART_RESULTS)/ifu_part_slow.lib

CHECK_OPENROAD = openroad -exit -no_init -threads 2
CHECK_ODB_PYTHON = cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) openroad -python -exit
CHECK_FLAT_INPUTS = --top-netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
  --top-spef $(CHECK_PARASITICS)/ifu.spef --part-spef $(CHECK_PARASITICS)/ifu_part.spef

.PHONY: check-parasitics check-flat-timing check-clock check-slvt check-utilization check-rules \
  check-own check-own-bad

# a level's parasitics and netlist are made again only when its database changes
check-parasitics: $(CHECK_PARASITICS)/ifu_part.spef $(CHECK_PARASITICS)/ifu.spef

$(CHECK_PARASITICS)/ifu_part.spef: $(CHECK_PART_ODB)
	mkdir -p $(CHECK_PARASITICS)
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) EXTRACT_ESTIMATE=$(CHECK_ESTIMATE) \
	  EXTRACT_ODB=$(CHECK_PART_ODB) EXTRACT_OUT=$(CHECK_PARASITICS)/ifu_part EXTRACT_LIBS="$(CHECK_PART_LIBS)" \
	  $(CHECK_OPENROAD) -log $(CHECK_PARASITICS)/ifu_part.log scripts/extract_parasitics.tcl

$(CHECK_PARASITICS)/ifu.spef: $(CHECK_TOP_ODB)
	mkdir -p $(CHECK_PARASITICS)
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) EXTRACT_ESTIMATE=$(CHECK_ESTIMATE) \
	  EXTRACT_ODB=$(CHECK_TOP_ODB) EXTRACT_OUT=$(CHECK_PARASITICS)/ifu EXTRACT_LIBS="$(CHECK_TOP_LIBS)" \
	  $(CHECK_OPENROAD) -log $(CHECK_PARASITICS)/ifu.log scripts/extract_parasitics.tcl

check-flat-timing: check-parasitics
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing.py $(CHECK_FLAT_INPUTS) \
	  --out $(CHECKS_OUT)/flat_timing $(CHECK_TRIAL)

check-clock: check-parasitics
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) python3 scripts/clock_report.py $(CHECK_FLAT_INPUTS) \
	  --out $(CHECKS_OUT)/clock $(CHECK_TRIAL)

check-slvt:
	$(CHECK_ODB_PYTHON) scripts/slvt_share.py --part-odb $(CHECK_PART_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --report $(CHECKS_OUT)/slvt_share.rpt

check-utilization:
	$(CHECK_ODB_PYTHON) scripts/check_floorplan.py --odb $(CHECK_PART_ODB) --synth-odb $(CHECK_PART_SYNTH) \
	  --only utilization

# RULES_RUN names the runs on the reports' first line, for the hand-off copies
RULES_RUN ?=
RULES_RUN_ARG = $(if $(RULES_RUN),--run "$(RULES_RUN)")

check-rules:
	$(CHECK_ODB_PYTHON) scripts/rule_report.py --odb $(CHECK_PART_ODB) --level partition \
	  --top-odb $(CHECK_TOP_ODB) --report $(CHECKS_OUT)/rules_ifu_part.rpt $(CHECK_RULES_TRIAL) $(RULES_RUN_ARG); \
	part=$$?; \
	$(CHECK_ODB_PYTHON) scripts/rule_report.py --odb $(CHECK_TOP_ODB) --level top \
	  --report $(CHECKS_OUT)/rules_ifu.rpt $(CHECK_RULES_TRIAL) $(RULES_RUN_ARG); \
	top=$$?; \
	test $$part -eq 0 -a $$top -eq 0

# every check, each run to its end whatever the others give
check-own:
	@status=0; \
	for target in check-flat-timing check-clock check-slvt check-utilization check-rules; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Bad cases: each must fail, and on the target that it breaks. The last two
# time the flat chip, so they need the levels' databases.
CHECK_BAD_PYTHON = cd $(CHECKS_ROOT) && python3
CHECK_BAD_RULES = $(CHECK_ODB_PYTHON) scripts/rule_report.py --odb $(CHECKS_BAD)/rules.odb --level top

define expect_failure
	@if $(1) > $(CHECKS_BAD)/$(2).log 2>&1; then \
	  echo "$(2): passed a bad input"; exit 1; \
	elif ! grep -q '$(3)' $(CHECKS_BAD)/$(2).log; then \
	  echo "$(2): failed, but not with '$(3)'"; cat $(CHECKS_BAD)/$(2).log; exit 1; \
	else \
	  echo "$(2): fails as it must: $$(grep -m1 '$(3)' $(CHECKS_BAD)/$(2).log)"; \
	fi
endef

check-own-bad:
	mkdir -p $(CHECKS_BAD)
	$(CHECK_ODB_PYTHON) tests/checks/make_bad_cases.py --out $(CHECKS_BAD) > $(CHECKS_BAD)/make_bad_cases.log 2>&1
	$(call expect_failure,$(CHECK_BAD_PYTHON) scripts/flat_timing.py --top-netlist $(CHECKS_BAD)/flat/ifu.v \
	  --part-netlist $(CHECKS_BAD)/flat/ifu_part.v --top-spef $(CHECKS_BAD)/flat/ifu.spef \
	  --part-spef $(CHECKS_BAD)/flat/ifu_part.spef --out $(CHECKS_BAD)/flat/out,flat_estimated,are estimated; no sign-off)
	$(call expect_failure,$(CHECK_BAD_PYTHON) scripts/clock_report.py --sinks tests/checks/clock_skewed.sinks \
	  --out $(CHECKS_BAD)/clock,clock_skewed,FAIL  skew)
	$(call expect_failure,$(CHECK_ODB_PYTHON) scripts/slvt_share.py --part-odb $(CHECKS_BAD)/slvt_part.odb \
	  --top-odb $(CHECKS_BAD)/slvt_top.odb,slvt,FAIL  ifu_part: SLVT)
	$(call expect_failure,$(CHECK_ODB_PYTHON) scripts/check_floorplan.py --odb $(CHECKS_BAD)/utilization_floorplan.odb \
	  --synth-odb $(CHECKS_BAD)/utilization_synth.odb --only utilization,utilization,FAIL  utilization)
	$(call expect_failure,$(CHECK_BAD_RULES),rules_reserved,FAIL  reserved M7 segments)
	$(call expect_failure,$(CHECK_BAD_RULES),rules_trunk,FAIL  trunk segments off)
	$(call expect_failure,$(CHECK_BAD_RULES),rules_padding,FAIL  listed cells unpadded)
	$(MAKE) --no-print-directory check-parasitics
	$(CHECK_BAD_PYTHON) tests/checks/scale_parasitics.py $(CHECK_PARASITICS)/ifu_part.spef \
	  $(CHECKS_BAD)/scaled/ifu_part.spef --factor 20
	$(call expect_failure,$(CHECK_BAD_PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --part-netlist $(CHECK_PART_NETLIST) --top-spef $(CHECK_PARASITICS)/ifu.spef \
	  --part-spef $(CHECKS_BAD)/scaled/ifu_part.spef --out $(CHECKS_BAD)/scaled/out --modes func --corners slow \
	  --estimate,flat_scaled,FAIL  func slow: setup WNS)
	mkdir -p $(CHECKS_BAD)/unlisted
	grep -v u_ring_reset_sync $(CHECKS_ROOT)/scripts/flat_timing_unconstrained.txt > $(CHECKS_BAD)/unlisted/allowed.txt
	$(call expect_failure,$(CHECK_BAD_PYTHON) scripts/flat_timing.py $(CHECK_FLAT_INPUTS) \
	  --allow $(CHECKS_BAD)/unlisted/allowed.txt --out $(CHECKS_BAD)/unlisted/out --modes func --corners slow \
	  $(CHECK_TRIAL),flat_unlisted,FAIL  func slow: 1 unconstrained endpoint not allowed)

# RTL restructures that keep the design's behaviour are proven equal to the
# module as it stood before them. The bad case drops one term of the wave's
# resume condition and must leave pairs unproven.
EQUIV_OUT = $(CHECKS_OUT)/equiv
EQUIV_WAVE_FILES = rtl/ifu_pkg.sv rtl/ifu_part_rr_arbiter.sv tests/equiv/icg_model.sv rtl/ifu_clock_gate.sv \
  tests/equiv/ifu_wave_state_reference.sv

.PHONY: check-restructure check-restructure-bad
check-restructure:
	mkdir -p $(EQUIV_OUT)
	cd $(CHECKS_ROOT) && scripts/equiv_restructure.sh ifu_wave_state_reference ifu_wave_state \
	  $(EQUIV_OUT)/ifu_wave_state.log $(EQUIV_WAVE_FILES) rtl/ifu_wave_state.sv

check-restructure-bad:
	mkdir -p $(CHECKS_BAD)/equiv
	sed 's/ & ~marked\[w\] &/ \&/' $(CHECKS_ROOT)/rtl/ifu_wave_state.sv > $(CHECKS_BAD)/equiv/ifu_wave_state.sv
	! grep -q '~marked\[w\] &' $(CHECKS_BAD)/equiv/ifu_wave_state.sv
	$(call expect_failure,cd $(CHECKS_ROOT) && scripts/equiv_restructure.sh ifu_wave_state_reference ifu_wave_state \
	  $(CHECKS_BAD)/equiv/ifu_wave_state.log $(EQUIV_WAVE_FILES) $(CHECKS_BAD)/equiv/ifu_wave_state.sv,equiv_resume,unproven)
